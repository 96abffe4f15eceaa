source flow/common.tcl

set ::clock_tree_built 1
load_stage 7_groute
set block [ord::get_db_block]
set started [clock seconds]
if {![grt::have_routes]} {
  error "7_groute.odb holds no global route"
}

# filler cells, placed before routing
# Decap cells are left out, because they break M1.b on this kit.
set fillers [lsearch -all -inline $approved_cells sg13g2_fill_*]
filler_placement $fillers
check_placement -verbose
global_connect

# detailed route
set route_arguments [list -output_drc $build_dir/8_route_drc.rpt -verbose 1]
detailed_route {*}$route_arguments
puts "router markers after the first route: [drt::detailed_route_num_drvs]"

# antennas
# The fillers make way for each round's diodes and are put back before the nets are routed again.
set diode sg13g2_antennanp
set antenna_rounds 0
set antenna_nets [check_antennas -report_file $build_dir/8_route_antennas.rpt]
puts "antenna violations after the first route: $antenna_nets nets"
while {$antenna_nets > 0 && $antenna_rounds < 3} {
  incr antenna_rounds
  remove_fillers
  repair_antennas $diode -iterations 1
  filler_placement $fillers
  check_placement -verbose
  global_connect
  detailed_route {*}$route_arguments
  set antenna_nets [check_antennas -report_file $build_dir/8_route_antennas.rpt]
  puts "antenna violations after round $antenna_rounds: $antenna_nets nets"
}

# result
set markers [drt::detailed_route_num_drvs]
set diodes 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $diode} {
    incr diodes
  }
}
puts "routed: $markers router markers, $antenna_nets antenna nets after $antenna_rounds repair rounds, $diodes diodes"
report_design_area
puts "elapsed [expr {[clock seconds] - $started}] s"

if {![design_is_routed] || $markers > 0 || $antenna_nets > 0} {
  write_db $build_dir/8_route_failed.odb
  error "routing left $markers markers and $antenna_nets antenna nets, see $build_dir/8_route_failed.odb"
}
write_stage 8_route
