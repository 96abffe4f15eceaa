source flow/common.tcl
source flow/parasitics.tcl

set ::clock_tree_built 1
set stage [expr {[info exists ::env(ROUTE_STAGE)] ? $::env(ROUTE_STAGE) : "8_route"}]
load_stage $stage
set started [clock seconds]

# the database is not written back, because extraction drops the router's patches
write_parasitics $build_dir/$stage

foreach corner {slow fast} {
  read_spef -corner $corner $build_dir/${stage}_$corner.spef
}
constrain_tree
report_slack "extracted $stage"
report_checks -path_delay max -scenes slow -group_path_count 5 -format end
report_checks -path_delay min -scenes fast -group_path_count 5 -format end
puts "elapsed [expr {[clock seconds] - $started}] s"
