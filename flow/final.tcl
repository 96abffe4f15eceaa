source flow/common.tcl
source flow/parasitics.tcl

# the routed database, or its timing ECO
set ::clock_tree_built 1
set route_stage [expr {[info exists ::env(ROUTE_STAGE)] ? $::env(ROUTE_STAGE) : "8_route"}]
load_stage $route_stage
set block [ord::get_db_block]
set started [clock seconds]

# database, DEF and netlist go out before extraction, which drops the router's patches
global_connect
write_stage 9_final
write_def $build_dir/9_final.def
set fillers [lsearch -all -inline $approved_cells sg13g2_fill_*]
write_verilog -remove_cells $fillers $build_dir/9_final.v

# parasitics
write_parasitics $build_dir/9_final

# timing
foreach corner {slow fast} {
  read_spef -corner $corner $build_dir/9_final_$corner.spef
}
constrain_tree
report_slack "extracted"
report_checks -path_delay max -scenes slow -group_path_count 5 -format end
report_checks -path_delay min -scenes fast -group_path_count 5 -format end
report_checks -path_delay max -scenes slow -group_path_count 3
report_checks -path_delay min -scenes fast -group_path_count 3
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area

# cell audit
set audit_arguments [list -approved $approved_file]
foreach master $sram_masters {
  lappend audit_arguments -macro $master
}
if {$level eq "eoc_top"} {
  lappend audit_arguments -macro eoc_partition
}
puts [exec tclsh scripts/audit_cells.tcl {*}$audit_arguments $build_dir/9_final.odb]
puts "elapsed [expr {[clock seconds] - $started}] s"
