# Parasitic extraction and routed timing, in a session that writes no database
# Extraction drops the router's patches from the database it works on, so it never shares a session with
# routing or a database write.
source flow/settings.tcl
source flow/libraries.tcl
source flow/checks.tcl
read_db $::env(EXTRACT_DB)

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $::env(EXTRACT_SPEF)
read_timing constraints/ebtrack_func.sdc $::env(EXTRACT_SPEF)
unset_case_analysis [get_ports scan_en]

foreach corner {slow fast} {
  puts "\n==== Setup and hold, $corner corner"
  report_checks -path_delay max -corner $corner -digits 3 -format end
  report_checks -path_delay min -corner $corner -digits 3 -format end
}
report_tns -digits 3
report_check_types -max_slew -max_capacitance -max_fanout -violators
