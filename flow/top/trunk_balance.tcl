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
# The registers keep the offset that the tree stage gave them. Balanced to the partitions' views once
# more here (run 34), the registers moved 0.40 ns later at the slow corner, and so did the port
# budgets that count from them, and the north column inputs through the strip buffers then missed
# setup at the partitions by 0.24 ns after the reroute, with hold at the receive buffers 0.07 ns off
# its estimate. The offset is reported.
trunk_report "trunk balanced" $state
puts "trunk balance: $trunk_stage_count delay stages"
