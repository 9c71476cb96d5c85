# Flow configurations, one for each outline
# Every stage sources flow/settings.tcl, which takes the configuration that FLOW_CONFIG names (the base,
# ebtrack, when it is unset) from this table and sets each of its settings as a variable. A stage queries
# one by name with `setting NAME`, and make with `tclsh flow/configs.tcl CONFIG NAME`. A setting that one
# configuration gives must be given by both, so that no stage falls back on the other outline's value.
#
# build_dir            the configuration's build folder
# signoff_config       its sign-off configuration
# power_file           the feed points of its static drop analysis, written by scripts/power_sources.tcl
# target_utilization   cells at scan size and macros over the core, as the plan counts them
# core_size            the core's width and height in um; empty to size it by target_utilization and
#                      aspect_ratio, rounded to rows and sites
# basis_place          north_edge: the basis RAM on the core's north edge between the north banks, or
#                      under_north_row: below the north row at the top of the spine, where the north banks
#                      stand too close together for it
# pin_pitch_side       pitch of the west and east pins in um
# pin_pitch_south      pitch of the south pins in um
# spare_grid_pitch     pitch of the spare grid in um
# spare_ready_side     where the ready cluster stands: around the ready registers, or east of them
# spare_ready_gap      on the east side, the gap in um between the easternmost ready register and the cluster
# spare_cluster_reach  how far in um a cluster's cells may stand from the mean place of its registers
# place_density        global placement's target density
# detail_padding       free sites kept on each side of a cell in detailed placement
# centre_gap           the gap in um between the two centre rows: a halo when they stand back to back
# neck_rows            keep, or remove the rows of the spine beside the centre rows
# routing_reserve      the share of each layer's tracks that global routing leaves free
# tie_fanout           loads on each tie cell that the repair adds, or 0 for a tie at every load
# neck_keepout         1 to keep global placement out of the spine between the centre rows
# legal_displacement   detailed_placement's -max_displacement words, or none for its own window
# acc_region           a box (x0 y0 x1 y1, um) that holds the accumulator file at placement, or none

set flow_configs [dict create \
  ebtrack {
    build_dir build/ebtrack
    signoff_config signoff/ebtrack.toml
    power_file signoff/ebtrack.power.toml
    target_utilization 0.50
    core_size {2044.32 1572.48}
    basis_place north_edge
    pin_pitch_side 2.52
    pin_pitch_south 3.84
    spare_grid_pitch 170.0
    spare_ready_side around
    spare_ready_gap 0.0
    spare_cluster_reach 60.0
    place_density 0.60
    detail_padding 1
    centre_gap 20.0
    neck_rows keep
    routing_reserve {Metal2 0.60 Metal3 0.5 Metal4 0.10 Metal5 0.10}
    tie_fanout 0
    neck_keepout 0
    legal_displacement {}
    acc_region {}
  } \
  ebtrack_compact {
    build_dir build/compact
    signoff_config signoff/ebtrack_compact.toml
    power_file signoff/ebtrack_compact.power.toml
    target_utilization 0.65
    core_size {}
    basis_place under_north_row
    pin_pitch_side 2.52
    pin_pitch_south 3.84
    spare_grid_pitch 120.0
    spare_ready_side east
    spare_ready_gap 8.0
    spare_cluster_reach 120.0
    place_density 0.75
    detail_padding 0
    centre_gap 20.0
    neck_rows keep
    routing_reserve {Metal2 0.25 Metal3 0.5 Metal4 0.0 Metal5 0.10}
    tie_fanout 8
    neck_keepout 0
    legal_displacement {-max_displacement {1000 200}}
    acc_region {}
  }]

proc flow_config_name {} {
  return [expr {[info exists ::env(FLOW_CONFIG)] && $::env(FLOW_CONFIG) ne "" ? $::env(FLOW_CONFIG) : "ebtrack"}]
}

proc flow_config {{name ""}} {
  if {$name eq ""} { set name [flow_config_name] }
  if {![dict exists $::flow_configs $name]} {
    error "Settings: no flow configuration $name, only [join [dict keys $::flow_configs] {, }]"
  }
  return [dict get $::flow_configs $name]
}

proc setting {key {name ""}} {
  set config [flow_config $name]
  if {![dict exists $config $key]} {
    error "Settings: the configuration [expr {$name eq "" ? [flow_config_name] : $name}] has no setting $key"
  }
  return [dict get $config $key]
}

# Every configuration gives the same settings.
set keys [lsort [dict keys [dict get $flow_configs ebtrack]]]
dict for {name config} $flow_configs {
  if {[lsort [dict keys $config]] ne $keys} {
    error "Settings: the configuration $name gives other settings than ebtrack"
  }
}
unset keys

# From make: tclsh flow/configs.tcl CONFIG NAME
if {[info exists argv0] && [file tail $argv0] eq "configs.tcl" && [info script] eq $argv0} {
  if {[llength $argv] != 2} {
    puts stderr "usage: tclsh flow/configs.tcl CONFIG SETTING"
    exit 2
  }
  puts [setting [lindex $argv 1] [lindex $argv 0]]
}
