source flow/common.tcl

set view $::env(HANDOFF_VIEW)
set source [expr {[info exists ::env(HANDOFF_SOURCE)] ? $::env(HANDOFF_SOURCE) : "9_final"}]
set level_dir $::env(HANDOFF_LEVEL_DIR)
set work_dir $::env(HANDOFF_WORK_DIR)
file mkdir $level_dir $work_dir
set corners {slow typ fast}

# typical corner, which the flow itself never times
dict set cell_libs typ $platform_dir/lib/sg13g2_stdcell_typ_1p20V_25C.lib
dict set macro_libs typ [lmap master $sram_masters {string cat $sram_dir/lib/ ${master}_typ_1p20V_25C.lib}]
if {$level eq "eoc_top"} {
  dict lappend macro_libs typ $abstract_dir/eoc_partition_typ.lib
}

proc read_corners {names} {
  define_corners {*}$names
  foreach corner $names {
    read_liberty -corner $corner [dict get $::cell_libs $corner]
    foreach lib [dict get $::macro_libs $corner] {
      read_liberty -corner $corner $lib
    }
  }
}

# A placed database has no extraction, so its parasitics are estimated. Every later source must
# have one SPEF a corner.
proc read_parasitics {names} {
  if {$::source in {5_place 6_cts}} {
    estimate_parasitics -placement
    return
  }
  foreach corner $names {
    read_spef -corner $corner $::build_dir/${::source}_$corner.spef
  }
}

proc clock_table {} {
  set table {}
  foreach clock [lsort [lmap clock [all_clocks] {get_name $clock}]] {
    set object [get_clocks $clock]
    lappend table [list $clock [get_property $object period] [lsort [lmap pin [get_property $object sources] {get_full_name $pin}]] \
      [expr {[$object is_propagated] ? "propagated" : "ideal"}]]
  }
  return $table
}

# write_sdc splits a delay by edge or merges both edges into one line, so the delays are counted
# by port, clock, edge and min or max
proc port_delay_count {sdc} {
  set delays [dict create input {} output {}]
  set channel [open $sdc r]
  while {[gets $channel line] >= 0} {
    if {![regexp {^set_(input|output)_delay } $line -> direction]} {
      continue
    }
    if {![regexp {\[get_ports \{([^\}]+)\}\]$} $line -> port]} {
      error "unparsed port delay in $sdc: $line"
    }
    set clock [expr {[regexp {\[get_clocks \{([^\}]+)\}\]} $line -> name] ? $name : ""}]
    set edges [expr {[regexp { -rise } $line] ? "rise" : [regexp { -fall } $line] ? "fall" : {rise fall}}]
    set sides [expr {[regexp { -min } $line] ? "min" : [regexp { -max } $line] ? "max" : {min max}}]
    foreach edge $edges {
      foreach side $sides {
        dict set delays $direction [list $port $clock $edge $side] 1
      }
    }
  }
  close $channel
  return [list [dict size [dict get $delays input]] [dict size [dict get $delays output]]]
}

proc slack_table {} {
  set table {}
  foreach corner $::corners {
    set scene [sta::find_scene $corner]
    lappend table [list $corner [ns [sta::worst_slack_scene $scene max]] [ns [sta::worst_slack_scene $scene min]]]
  }
  return $table
}

# netlists, without and with supply pins
if {$view eq "netlist"} {
  read_db $build_dir/$source.odb
  set fillers [lsearch -all -inline $approved_cells sg13g2_fill_*]
  write_verilog -remove_cells $fillers $level_dir/$level.v
  write_verilog -include_pwr_gnd -remove_cells $fillers $level_dir/${level}_pg.v
  exit
}

# Liberty view of one corner
# Each corner has a session of its own, because write_timing_model writes the slow clock to output
# into every view when several corners are loaded. set_driving_cell on a clock port is left out of
# the SDC copy that the view is written from, since the model would add that cell to every arc.
if {$view eq "liberty"} {
  set corner $::env(HANDOFF_CORNER)
  read_corners $corner
  read_db $build_dir/$source.odb

  set channel [open $sdc_file r]
  set constraints [read $channel]
  close $channel
  set clock_ports {}
  foreach {match ports} [regexp -all -inline {create_clock[^\n]*\[get_ports\s+\{?([^\]\}]+)\}?\]} $constraints] {
    lappend clock_ports {*}$ports
  }
  if {$clock_ports eq {}} {
    error "no clock port found in $sdc_file"
  }
  set kept {}
  foreach line [split $constraints "\n"] {
    if {[string match *set_driving_cell* $line]} {
      set ports [regexp -all -inline {[A-Za-z_][A-Za-z0-9_]*} [lindex [regexp -inline {\[get_ports\s+([^\]]+)\]} $line] 1]]
      if {[llength [lmap port $ports {expr {$port in $clock_ports ? $port : [continue]}}]] > 0} {
        puts "dropped for the view: $line"
        continue
      }
    }
    lappend kept $line
  }
  set view_sdc $work_dir/${level}_$corner.sdc
  set channel [open $view_sdc w]
  puts $channel [join $kept "\n"]
  close $channel
  read_sdc $view_sdc
  set_routing_and_rc

  read_parasitics $corner
  if {$source in {5_place 6_cts}} {
    set_ideal_network [get_ports $clock_ports]
  } else {
    set_propagated_clock [all_clocks]
  }
  set_clock_latency -source 0 [all_clocks]
  write_timing_model -library_name ${level}_$corner -cell_name $level $level_dir/${level}_$corner.lib
  exit
}

# SDC of one mode
# The committed SDC counts port delays from the mean clock arrival, which it measures on the built
# tree, so it is read after the parasitics and with SIGNOFF_MODE set, as sign-off reads it. All three
# corners are loaded, so that the register it refers the delays to is the one nearest the mean at each.
if {$view eq "sdc"} {
  set mode $::env(HANDOFF_MODE)
  read_corners $corners
  read_db $build_dir/$source.odb
  set_routing_and_rc
  read_parasitics $corners
  set ::env(SIGNOFF_MODE) $mode
  set ::clock_tree_built 1
  read_sdc constraints/${level}_$mode.sdc
  set_propagated_clock [all_clocks]
  set sdc $level_dir/${level}_$mode.sdc
  write_sdc -no_timestamp $sdc

  # A port load set after the SPEF is timed wrongly until the SPEF is read again.
  read_parasitics $corners
  set summary [dict create clocks [clock_table] port_delays [port_delay_count $sdc] slacks [slack_table]]
  dict for {key value} $summary {
    puts "$key: $value"
  }
  set channel [open $work_dir/${level}_${mode}_sdc.txt w]
  puts $channel $summary
  close $channel
  exit
}

# read-back in a fresh session
# Any error or warning while reading fails, and the clocks, the port delays and the worst slacks must
# equal those of the session that wrote the SDC.
if {$view eq "readback"} {
  set mode $::env(HANDOFF_MODE)
  read_corners $corners
  read_db $build_dir/$source.odb
  set_routing_and_rc
  set sdc $level_dir/${level}_$mode.sdc
  tee -variable messages [list read_sdc $sdc]
  set messages [regexp -all -inline -line {^.*(?:Warning|Error|WARNING|ERROR).*$} $messages]
  if {$messages ne {}} {
    error "reading $sdc gave [llength $messages] messages, the first: [lindex $messages 0]"
  }
  read_parasitics $corners
  set written [dict create clocks [clock_table] slacks [slack_table]]
  set again $work_dir/${level}_${mode}_readback.sdc
  write_sdc -no_timestamp $again
  dict set written port_delays [port_delay_count $again]

  set channel [open $work_dir/${level}_${mode}_sdc.txt r]
  set expected [read $channel]
  close $channel
  set failures {}
  foreach key {clocks port_delays} {
    if {[dict get $written $key] ne [dict get $expected $key]} {
      lappend failures "$key [dict get $written $key], written from [dict get $expected $key]"
    }
  }
  foreach row [dict get $written slacks] reference [dict get $expected slacks] {
    foreach value [lrange $row 1 end] expected_value [lrange $reference 1 end] {
      if {abs($value - $expected_value) > 0.0015} {
        lappend failures "worst slack [lindex $row 0] $value ns, written from $expected_value ns"
      }
    }
  }
  if {$failures ne {}} {
    error "$sdc does not read back: [join $failures {; }]"
  }
  puts "read back: clocks [dict get $written clocks], port delays [dict get $written port_delays], slacks [dict get $written slacks]"
  lassign [dict get $written port_delays] inputs outputs
  set channel [open $work_dir/${level}_${mode}_readback.pass w]
  puts $channel "reads back with the same clocks ([join [lmap row [dict get $written clocks] {lindex $row 0}] {, }]),\
    $inputs input and $outputs output delays (by port, clock, edge and min or max) and the same worst slacks at\
    [join $corners {, }]"
  close $channel
  exit
}

# top LEF view, every occupied layer blocked
# The top's core starts at the die's west and east edges, so the Metal1 rails end there and the grid
# generator makes their ends VDD and VSS pins beside the TopMetal2 ones. Those rail ends are allowed
# here, and nothing else below TopMetal2.
if {$view eq "lef"} {
  read_db $build_dir/$source.odb
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set dbu [$block getDbUnitsPerMicron]
  set lef $level_dir/$level.lef
  write_abstract_lef -bloat_occupied_layers $lef
  set channel [open $lef r]
  set pin ""
  set supply 0
  set layer ""
  set counts [dict create]
  set failures {}
  while {[gets $channel line] >= 0} {
    if {[regexp {^\s*PIN\s+(\S+)} $line -> name]} {
      set pin $name
      set supply 0
    } elseif {$pin ne "" && [regexp {^\s*END\s+(\S+)} $line -> name] && $name eq $pin} {
      set pin ""
    } elseif {$pin ne "" && [regexp {^\s*USE\s+(POWER|GROUND)} $line]} {
      set supply 1
    } elseif {$pin ne "" && $supply && [regexp {^\s*LAYER\s+(\S+)} $line -> layer]} {
    } elseif {$pin ne "" && $supply && [regexp {^\s*RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)} $line -> x0 y0 x1 y1]} {
      dict incr counts "$pin $layer"
      if {$layer eq $supply_top_layer} continue
      set at_edge [expr {abs($x0 * $dbu - [$die xMin]) < 1 || abs($x1 * $dbu - [$die xMax]) < 1}]
      if {$layer ne "Metal1" || !$at_edge} {
        lappend failures "$pin on $layer at $x0 $y0 $x1 $y1"
      }
    }
  }
  close $channel
  puts "supply pin shapes: $counts"
  if {$failures ne {}} {
    error "supply pins of $lef outside $supply_top_layer and the Metal1 rail ends: [lrange $failures 0 4]"
  }
  foreach net {VDD VSS} {
    if {![dict exists $counts "$net $supply_top_layer"]} {
      error "no $net pin on $supply_top_layer in $lef"
    }
  }
  exit
}

error "HANDOFF_VIEW is $view, not netlist, liberty, sdc, readback or lef"
