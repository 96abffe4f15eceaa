set level $::env(LEVEL)
set build_dir [expr {[info exists ::env(BUILD_DIR)] ? $::env(BUILD_DIR) : "build/$level"}]
set thread_count [expr {[info exists ::env(NUM_THREADS)] ? $::env(NUM_THREADS) : 4}]
set sdc_file [expr {[info exists ::env(SDC_FILE)] ? $::env(SDC_FILE) : "constraints/${level}_func.sdc"}]
set approved_file [expr {[info exists ::env(APPROVED_CELLS)] ? $::env(APPROVED_CELLS) : "build/cells/approved.txt"}]

# kit views
set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set tech_lef $platform_dir/lef/sg13g2_tech.lef
set cell_lef $platform_dir/lef/sg13g2_stdcell.lef
set cell_libs [dict create \
  slow $platform_dir/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  fast $platform_dir/lib/sg13g2_stdcell_fast_1p32V_m40C.lib]

# macros
set scan_buffer_master RM_IHPSG13_1P_256x64_c2_bm_bist
set barrel_bank_master RM_IHPSG13_2P_256x32_c2_bm_bist
set sram_masters [list $scan_buffer_master $barrel_bank_master]
set macro_lefs {}
set macro_libs [dict create slow {} fast {}]
foreach master $sram_masters {
  lappend macro_lefs $sram_dir/lef/$master.lef
  dict lappend macro_libs slow $sram_dir/lib/${master}_slow_1p08V_125C.lib
  dict lappend macro_libs fast $sram_dir/lib/${master}_fast_1p32V_m55C.lib
}
if {$level eq "eoc_top"} {
  # the top's placement reads views of the placed partition, its later stages those of the routed one
  set abstract_dir [expr {[info exists ::env(ABSTRACT_DIR)] ? $::env(ABSTRACT_DIR) : "build/eoc_partition/abstract"}]
  lappend macro_lefs $abstract_dir/eoc_partition.lef
  dict lappend macro_libs slow $abstract_dir/eoc_partition_slow.lib
  dict lappend macro_libs fast $abstract_dir/eoc_partition_fast.lib
}

# routing layers
set signal_top_layer [expr {$level eq "eoc_top" ? "TopMetal1" : "Metal5"}]
set supply_top_layer [expr {$level eq "eoc_top" ? "TopMetal2" : "TopMetal1"}]

# approved cells
set channel [open $approved_file r]
set approved_cells [split [string trim [read $channel]] "\n"]
close $channel
if {[llength $approved_cells] == 0} {
  error "no approved cell in $approved_file"
}

# yosys reads only the settings above
if {[info commands ord::get_db_block] eq ""} {
  return
}

set_thread_count $thread_count

proc read_lefs {} {
  read_lef $::tech_lef
  read_lef $::cell_lef
  foreach lef $::macro_lefs {
    read_lef $lef
  }
}

proc read_libraries {} {
  define_corners slow fast
  foreach corner {slow fast} {
    read_liberty -corner $corner [dict get $::cell_libs $corner]
    foreach lib [dict get $::macro_libs $corner] {
      read_liberty -corner $corner $lib
    }
  }
}

proc apply_dont_use {} {
  set refused {}
  foreach lib_cell [get_lib_cells sg13g2_*] {
    set name [get_name $lib_cell]
    if {$name ni $::approved_cells && $name ni $refused} {
      lappend refused $name
    }
  }
  set_dont_use $refused
  return [llength $refused]
}

proc set_routing_and_rc {} {
  source $::platform_dir/setRC.tcl
  set_routing_layers -signal Metal2-$::signal_top_layer -clock Metal2-$::signal_top_layer
  set_global_routing_layer_adjustment Metal2-$::signal_top_layer 0.3
}

proc load_stage {stage} {
  read_libraries
  read_db $::build_dir/$stage.odb
  read_sdc $::sdc_file
  set_routing_and_rc
  puts "dont_use: [apply_dont_use] cells outside [file tail $::approved_file]"
}

proc write_stage {stage} {
  write_db $::build_dir/$stage.odb
}

proc ns {seconds} {
  return [format "%.3f" [expr {$seconds * 1e9}]]
}

proc report_slack {label} {
  set slow [sta::find_scene slow]
  set fast [sta::find_scene fast]
  puts [format "%-24s setup WNS %s ns, TNS %s ns (slow); hold WNS %s ns, TNS %s ns (fast)" $label \
    [ns [sta::worst_slack_scene $slow max]] [ns [sta::total_negative_slack_scene_cmd $slow max]] \
    [ns [sta::worst_slack_scene $fast min]] [ns [sta::total_negative_slack_scene_cmd $fast min]]]
}

# port budgets refer to the built tree, so the SDC is read again whenever the parasitics change
proc constrain_tree {} {
  set ::clock_tree_built 1
  read_sdc $::sdc_file
  set_propagated_clock [all_clocks]
}
