# Port order on each edge, the order handed to chip integration

proc bus {name low high} {
  set bits {}
  for {set bit $low} {$bit <= $high} {incr bit} {
    lappend bits "$name\[$bit\]"
  }
  return $bits
}

# West edge, north to south, at the height of band N
set west_pins [concat \
  snap_valid snap_sos snap_ready \
  [bus snap_data 0 79]]

# East edge, north to south, at the height of band S
set east_pins [concat \
  wgt_valid \
  [bus wgt_beam 0 1] \
  [bus wgt_elem 0 4] \
  [bus wgt_data 0 23]]

# South edge, west to east, within the spine
set south_pins [concat \
  ring_in_valid [bus ring_in_data 0 15] \
  ring_clk ring_rst_n {scan_in[8]} {scan_out[8]} \
  clk rst_n scan_mode scan_en \
  [bus scan_in 0 7] [bus scan_out 0 7] \
  ring_out_valid [bus ring_out_data 0 15]]

# The pin pitches are settings of the configuration (flow/configs.tcl).
