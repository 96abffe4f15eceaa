source flow/common.tcl

set ::clock_tree_built 1
load_stage 8_route
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set started [clock seconds]

# database, DEF and netlist go out before extraction, which drops the router's patches
global_connect
write_stage 9_final
write_def $build_dir/9_final.def
set fillers [lsearch -all -inline $approved_cells sg13g2_fill_*]
write_verilog -remove_cells $fillers $build_dir/9_final.v

# via resistance
# setRC.tcl set 2 ohms a cut in the database, and the technology LEF gives 20, which sign-off uses.
set lef_db [odb::dbDatabase_create]
odb::read_lef $lef_db $tech_lef
foreach layer [[$lef_db getTech] getLayers] {
  if {[$layer getType] eq "CUT"} {
    [$tech findLayer [$layer getName]] setResistance [$layer getResistance]
  }
}
odb::dbDatabase_destroy $lef_db

# parasitics
# The kit's rules are nominal only. The corner files scale every capacitance by the spread of its
# other rule sets, 1.12 at the slow corner and 0.88 at the fast one. Each adjust_rc scales the
# values as extracted, not the last adjusted ones.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/9_final_typ.spef
adjust_rc -cc_factor 1.12 -gndc_factor 1.12
write_spef $build_dir/9_final_slow.spef
adjust_rc -cc_factor 0.88 -gndc_factor 0.88
write_spef $build_dir/9_final_fast.spef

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
