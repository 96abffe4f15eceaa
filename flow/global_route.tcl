source flow/common.tcl

set ::clock_tree_built 1
load_stage 6_cts
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set started [clock seconds]

# tracks on the cell grid where the floorplan made none
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  if {[$block findTrackGrid [$tech findLayer $layer]] eq "NULL"} {
    make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
  }
}

# corner RC
# setRC.tcl gives Metal5 half the capacitance that the kit's rules extract, and wires three to five
# times their resistance, so long nets on Metal5 came out up to 0.3 ns slower after extraction than
# estimated. The values below were fitted to the extraction of the routed partition over 22,000
# nets, vias included. The slow corner takes 12% more capacitance and the fast corner 12% less, as
# sign-off extracts them.
foreach {layer resistance capacitance} {
  Metal2 0.44e-3 1.46e-4
  Metal3 0.44e-3 1.66e-4
  Metal4 0.44e-3 1.24e-4
  Metal5 0.44e-3 1.58e-4
} {
  foreach {corner scale} {slow 1.12 fast 0.88} {
    set_layer_rc -corner $corner -layer $layer -resistance $resistance -capacitance [expr {$capacitance * $scale}]
  }
}
foreach via {Via1 Via2 Via3 Via4} {
  set_layer_rc -via $via -resistance 20e-3
}

# layer adjustments
# Metal2 and Metal3 are held back hardest in the partition, because a crowded Metal2 slows detailed
# routing most. The top's logic sits in one cluster around the output buffer, where those settings
# left 34 gcells overflowing by one track, so the top keeps more of both layers. With 0.3 on Metal3 the
# top's last incremental route still stopped (GRT-0232) on 8 gcells one horizontal track over, all above
# the output buffer banks at the centre, so the top keeps 0.2 there.
if {$level eq "eoc_top"} {
  set_global_routing_layer_adjustment Metal2 0.4
  set_global_routing_layer_adjustment Metal3 0.2
} else {
  set_global_routing_layer_adjustment Metal2 0.65
  set_global_routing_layer_adjustment Metal3 0.5
}
set_global_routing_layer_adjustment Metal4-$signal_top_layer 0.15

set diode sg13g2_antennanp
if {$diode ni $approved_cells} {
  error "$diode is not in [file tail $approved_file]"
}

if {$level eq "eoc_top"} {
  source flow/top/partition_diodes.tcl
}

# global route
pin_access
global_route -congestion_report_file $build_dir/7_groute_congestion.rpt -verbose
estimate_parasitics -global_routing
constrain_tree
estimate_parasitics -global_routing
report_slack "global route"

# timing repair on route parasitics
# Long Metal5 nets and the SRAM read data nets extracted up to half again the estimated capacitance,
# hence the capacitance margin and the wire length limit. The slew margin is 30, with which a copy of
# an earlier routed partition gained 17 ps of setup and 9 ps of hold at sign-off over a margin of 20. Legalization moves cells next to the new
# buffers, and the incremental route can then take a long net down to Metal2 and Metal3, so timing
# is repaired a second time on the rerouted nets.
set hold_margin [expr {[info exists ::env(HOLD_SLACK_MARGIN)] ? $::env(HOLD_SLACK_MARGIN) : 0.03}]
set setup_margin [expr {[info exists ::env(SETUP_SLACK_MARGIN)] ? $::env(SETUP_SLACK_MARGIN) : 0.05}]
set before_repair [llength [$block getInsts]]
set max_wire_length [expr {[info exists ::env(MAX_WIRE_LENGTH)] ? $::env(MAX_WIRE_LENGTH) : 1000}]
set repair_args [list -slew_margin 30 -cap_margin 30 -max_wire_length $max_wire_length]
repair_design {*}$repair_args
foreach round {1 2} {
  repair_timing -setup -setup_margin $setup_margin -verbose
  repair_timing -hold -hold_margin $hold_margin -verbose
  global_route -start_incremental
  detailed_placement
  global_route -end_incremental -congestion_report_file $build_dir/7_groute_congestion.rpt
  estimate_parasitics -global_routing
  report_slack "repair round $round"
}

# last electrical repair
# The incremental routes of the repair rounds took some long top nets around congestion, past their
# capacitance limit, so the electrical and hold repair runs once more. Antennas are left to the
# detailed route stage: after repair_antennas here, the resizer stopped on stale parasitics (EST-0104).
repair_design {*}$repair_args
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $build_dir/7_groute_congestion.rpt
puts "cells added by repair: [expr {[llength [$block getInsts]] - $before_repair}]"
puts "antenna violations for the detailed route stage: [check_antennas]"

# report
estimate_parasitics -global_routing
constrain_tree
estimate_parasitics -global_routing
report_slack "routed globally"
report_checks -path_delay max -scenes slow -group_path_count 5 -format end
report_checks -path_delay min -scenes fast -group_path_count 5 -format end
report_checks -path_delay max -scenes slow -group_path_count 3
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area
puts "elapsed [expr {[clock seconds] - $started}] s"

write_stage 7_groute
