# Spare cells
# Counts by master for the two clusters, and the grid's groups, as the plan derives them. The grid's pitch,
# the ready cluster's side and the clusters' reach are settings of the configuration (flow/configs.tcl).
set spare_clusters [dict create \
  ready {sg13g2_inv_1 32 sg13g2_nand2_1 48 sg13g2_nor2_1 28 sg13g2_a21oi_1 26 sg13g2_o21ai_1 20
         sg13g2_mux2_1 4 sg13g2_xor2_1 6 sg13g2_buf_2 8 sg13g2_dlygate4sd3_1 8 sg13g2_sdfrbpq_1 12} \
  regs {sg13g2_inv_1 6 sg13g2_nand2_1 28 sg13g2_nor2_1 6 sg13g2_a21oi_1 12 sg13g2_o21ai_1 4
        sg13g2_mux2_1 2 sg13g2_xor2_1 2 sg13g2_buf_2 4 sg13g2_dlygate4sd3_1 4 sg13g2_sdfrbpq_1 2}]
set spare_grid_group {sg13g2_inv_1 sg13g2_nand2_1 sg13g2_nor2_1 sg13g2_a21oi_1 sg13g2_o21ai_1}
set spare_grid_alternate {{sg13g2_sdfrbpq_1 sg13g2_buf_2} {sg13g2_mux2_1 sg13g2_dlygate4sd3_1}}
set spare_node_reach 30.0
