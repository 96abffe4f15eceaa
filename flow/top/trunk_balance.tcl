# trunk balance on the extracted wires
# The tree stage balances the trunk on placement estimates. After routing, one branch reached its
# partition's clk pin 0.13 ns before the others (run 24, slow), which the flat timing showed as setup
# misses at that partition's column inputs. Each branch now gets sg13g2_buf_2 stages in front of its
# pin buffer until it is within half a stage of the latest branch.

proc trunk_arrival {name} {
  sta::worst_slack_cmd max
  set times [::clock_arrival::at_vertex [lindex [[sta::find_pin $name] vertices] 0] rise]
  if {![dict exists $times clk]} {
    error "clk does not reach $name"
  }
  return [dict get $times clk]
}

proc trunk_insertion {lib} {
  set channel [open $lib r]
  set text [read $channel]
  close $channel
  set start [string first {pin("clk")} $text]
  set pattern {timing_type\s*:\s*max_clock_tree_path;\s*cell_rise\(scalar\)\s*\{\s*values\("([^"]+)"\)}
  if {$start < 0 || ![regexp -start $start $pattern $text -> value]} {
    error "no scalar max_clock_tree_path on clk in $lib"
  }
  return [expr {$value * 1e-9}]
}

proc trunk_mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

# slow and fast arrival of every partition clk pin, and the top's register mean
proc trunk_state {} {
  set state [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq "eoc_partition"} {
      dict set state partitions [$inst getName] [trunk_arrival [$inst getName]/clk]
    }
  }
  set registers [dict get [::clock_arrival::latencies [::clock_arrival::macros]] clk]
  foreach corner {slow fast} {
    dict set state registers $corner [trunk_mean [lmap {pin corners} $registers {dict get $corners $corner}]]
  }
  return $state
}

proc trunk_report {label state} {
  foreach corner {slow fast} {
    set values [lmap {name corners} [dict get $state partitions] {dict get $corners $corner}]
    set partition_mean [trunk_mean $values]
    puts [format "%s %s: partition clk %s, spread %s ns; registers %s ns after the partitions' registers" \
      $label $corner [join [lmap value $values {ns $value}] " "] \
      [ns [expr {[tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values]}]] \
      [ns [expr {[dict get $state registers $corner] - $partition_mean - [dict get $::trunk_insertions $corner]}]]]
  }
}

# one delay stage in front of a trunk buffer, placed where the buffer stands
proc trunk_delay_stage {buffer} {
  set block [ord::get_db_block]
  set input [$buffer findITerm A]
  set net [$input getNet]
  $net setDoNotTouch 0
  $buffer setDoNotTouch 0
  set master [[ord::get_db] findMaster sg13g2_buf_2]
  set inst [odb::dbInst_create $block $master clk_rebalance_[incr ::trunk_stage_count]]
  $inst setLocation {*}[$buffer getLocation]
  $inst setPlacementStatus PLACED
  $input disconnect
  [$inst findITerm A] connect $net
  set output [odb::dbNet_create $block clknet_rebalance_$::trunk_stage_count]
  [$inst findITerm X] connect $output

  # global_connect skips dont_touch cells, so the stage is joined to its supplies here
  foreach supply {VDD VSS} {
    [$inst findITerm $supply] connect [$block findNet $supply]
  }
  $input connect $output
  foreach object [list $net $output] {
    $object setDoNotTouch 1
  }
  $inst setDoNotTouch 1
  $buffer setDoNotTouch 1
  return $inst
}

set trunk_insertions [dict create]
foreach corner {slow fast} {
  set lib [lsearch -inline [dict get $macro_libs $corner] *eoc_partition_$corner.lib]
  dict set trunk_insertions $corner [trunk_insertion $lib]
}
set trunk_stage_count 0
set state [trunk_state]
trunk_report "trunk before" $state

# branches to the latest one
# The target is the latest branch before any stage goes in. A moving target let the branches overtake
# each other by a stage at a time and delayed all four by 0.37 ns in twelve passes.
set step 0.075e-9
proc branch_arrivals {state} {
  set late [dict create]
  dict for {name corners} [dict get $state partitions] {
    dict set late $name [expr {([dict get $corners slow] + [dict get $corners fast]) / 2}]
  }
  return $late
}
set latest [tcl::mathfunc::max {*}[dict values [branch_arrivals $state]]]
for {set pass 0} {$pass < 6} {incr pass} {
  set added 0
  dict for {name arrival} [branch_arrivals $state] {
    if {$latest - $arrival <= $step / 2} continue
    set driver [[[[ord::get_db_block] findInst $name] findITerm clk] getNet]
    set buffer ""
    foreach iterm [$driver getITerms] {
      if {[$iterm isOutputSignal]} {
        set buffer [$iterm getInst]
      }
    }
    if {$buffer eq "" || ![string match clk_trunk_* [$buffer getName]]} {
      error "the clk pin of $name is not driven by a trunk buffer"
    }
    trunk_delay_stage $buffer
    incr added
  }
  if {$added == 0} break
  restore_parasitics
  set state [trunk_state]
}
trunk_report "trunk branches" $state

# registers against the partitions
# The north column inputs run from ports whose budget counts from the top's registers, through the
# dont_touch strip buffers, into partition inputs, so the offset between the top's registers and the
# partitions sets both their setup and their hold slack, and nothing else on them can be repaired.
# Balanced to the partitions' views (run 34), the registers moved 0.40 ns later at the slow corner and
# those inputs missed setup by 0.24 ns; left 0.45 ns early (run 35), they missed hold at the slow corner
# by 0.04 ns. Stages go in front of the register head, or of the trunk head, one at a time while the
# worst of setup (slow) and hold (slow and fast) at those inputs improves, and the last stage is taken
# out again when it did not.
proc column_input_slack {} {
  set pins {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne "eoc_partition"} continue
    foreach iterm [$inst getITerms] {
      if {[string match {col_data_i*} [[$iterm getMTerm] getName]] || [string match {col_fast_or_i*} [[$iterm getMTerm] getName]]} {
        lappend pins [sta::find_pin [$iterm getName /]]
      }
    }
  }
  set slacks {}
  foreach {delay scene} {max slow min slow min fast} {
    set path [lindex [find_timing_paths -to $pins -path_delay $delay -scenes $scene -group_path_count 1] 0]
    if {$path eq ""} {
      error "no $delay path at the $scene corner ends at a partition column input"
    }
    lappend slacks [$path slack]
  }
  return $slacks
}

# the stage's loads and nets are dont_touch, which holds only against the repair commands
proc trunk_remove_stage {inst} {
  set input [[$inst findITerm A] getNet]
  set output [[$inst findITerm X] getNet]
  set loads [lmap iterm [$output getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
  foreach object [list $inst $input $output] {
    $object setDoNotTouch 0
  }
  foreach iterm $loads {
    set load [$iterm getInst]
    $load setDoNotTouch 0
    $iterm disconnect
    $iterm connect $input
    $load setDoNotTouch 1
  }
  [$inst findITerm A] disconnect
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output
  $input setDoNotTouch 1
}

set register_head [[ord::get_db_block] findInst clk_register_head]
set trunk_head [[ord::get_db_block] findInst clk_trunk_0]
if {$register_head eq "NULL" || $trunk_head eq "NULL"} {
  error "no clk_register_head or clk_trunk_0 in the database"
}
set slacks [column_input_slack]
set worst [tcl::mathfunc::min {*}$slacks]
puts "column inputs: setup [ns [lindex $slacks 0]] ns (slow), hold [ns [lindex $slacks 1]] ns (slow), [ns [lindex $slacks 2]] ns (fast)"
set head [expr {[lindex $slacks 0] <= min([lindex $slacks 1], [lindex $slacks 2]) ? $trunk_head : $register_head}]
for {set pass 0} {$pass < 4} {incr pass} {
  set stage [trunk_delay_stage $head]
  restore_parasitics
  set slacks [column_input_slack]
  set next [tcl::mathfunc::min {*}$slacks]
  puts "column inputs with a stage before [$head getName]: setup [ns [lindex $slacks 0]] ns (slow), hold [ns [lindex $slacks 1]] ns (slow), [ns [lindex $slacks 2]] ns (fast)"
  if {$next <= $worst} {
    trunk_remove_stage $stage
    incr trunk_stage_count -1
    restore_parasitics
    break
  }
  set worst $next
  set head $stage
}
set state [trunk_state]
trunk_report "trunk balanced" $state
puts "trunk balance: $trunk_stage_count delay stages"
