# Delay stages in the top's register tree after the far-leaf repeaters
#
# The far-leaf repeaters are added after the tree builder has balanced its tree, and each adds about
# 0.1 ns on its branch, so the registers behind most of them arrive last (runs/fourth_pass.rst). Each
# node of the tree (a clock buffer or clock gate) has the latest register arrival of its subtree. From
# the root down, a node whose subtree, with the stages already put above it, ends earlier than the latest
# register of the whole tree by a stage or more gets that many stages in front of its clock input, so a
# whole early subtree is delayed by one chain at its highest node.

proc register_tree_parent {inst} {
  set master [[$inst getMaster] getName]
  set input [expr {[string match *lgcp* $master] ? [$inst findITerm CLK] : [$inst findITerm A]}]
  if {$input eq "NULL" || [$input getNet] eq "NULL"} {
    return [list "" ""]
  }
  foreach iterm [[$input getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      return [list [$iterm getInst] $input]
    }
  }
  return [list "" $input]
}

proc is_clock_node {inst} {
  set master [[$inst getMaster] getName]
  return [expr {[string match sg13g2_buf_* $master] || [string match sg13g2_*lgcp_* $master]}]
}

# corner: the corner whose arrivals are balanced; stage: the stage's delay there, in seconds
proc balance_register_tree {cell corner stage} {
  set block [ord::get_db_block]
  set arrivals [dict get [::clock_arrival::latencies [::clock_arrival::macros]] clk]
  set latest [dict create]
  set children [dict create]
  set roots [dict create]
  set target 0.0
  set count 0
  dict for {pin corners} $arrivals {
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "NULL"} continue
    set inst [$iterm getInst]
    if {[is_clock_node $inst]} continue
    set arrival [dict get $corners $corner]
    set target [expr {max($target, $arrival)}]
    incr count
    set net [$iterm getNet]
    set node ""
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        set node [$other getInst]
      }
    }
    set child ""
    while {$node ne "" && [is_clock_node $node]} {
      set name [$node getName]
      if {![dict exists $latest $name] || [dict get $latest $name] < $arrival} {
        dict set latest $name $arrival
      }
      if {$child ne ""} {
        dict set children $name $child 1
      }
      set child $name
      set node [lindex [register_tree_parent $node] 0]
    }
    if {$child ne ""} {
      dict set roots $child 1
    }
  }
  set added 0
  set pending [lmap name [dict keys $roots] {list $name 0.0}]
  while {[llength $pending]} {
    lassign [lindex $pending 0] name above
    set pending [lrange $pending 1 end]
    set inst [$block findInst $name]
    set room [expr {$target - [dict get $latest $name] - $above}]
    set stages [expr {int(floor($room / $stage))}]
    if {$stages > 0} {
      set input [lindex [register_tree_parent $inst] 1]
      set pin [sta::find_pin [$input getName /]]
      lassign [$input getAvgXY] ok x y
      set dbu [$block getDbUnitsPerMicron]
      for {set index 0} {$index < $stages} {incr index} {
        insert_buffer -buffer_cell $cell -load_pins [list $pin] -buffer_name clkskew -net_name clknet_skew \
          -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
        incr added
      }
      set above [expr {$above + $stages * $stage}]
    }
    if {[dict exists $children $name]} {
      foreach child [dict keys [dict get $children $name]] {
        lappend pending [list $child $above]
      }
    }
  }
  puts [format "register tree balance: %d registers, latest %s ns (%s), %d stages of %s" $count [ns $target] $corner \
    $added $cell]
  return $added
}

# Registers that stay early after the subtree stages share their leaf net with later registers, so no
# node above them can be delayed alone. Run 61's tree kept them up to 0.76 ns early (min 4.083, max
# 4.845 ns, slow), and a path from a late register of one receive buffer to an early one of another
# missed setup by 0.60 ns on the extracted layout, 1.13 ns of it clock skew. Each group of registers on
# one leaf net that needs the same number of stages gets a chain of them in front of its clock pins,
# at the group's centre.
proc balance_early_registers {cell corner stage} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set arrivals [dict get [::clock_arrival::latencies [::clock_arrival::macros]] clk]
  set target 0.0
  set sinks {}
  dict for {pin corners} $arrivals {
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "NULL" || [is_clock_node [$iterm getInst]]} continue
    set arrival [dict get $corners $corner]
    set target [expr {max($target, $arrival)}]
    lappend sinks [list $iterm $arrival]
  }
  set groups [dict create]
  foreach sink $sinks {
    lassign $sink iterm arrival
    set stages [expr {int(floor(($target - $arrival) / $stage))}]
    if {$stages < 1} continue
    dict lappend groups [list [[$iterm getNet] getName] $stages] $iterm
  }
  set added 0
  set registers 0
  dict for {key iterms} $groups {
    set stages [lindex $key 1]
    set sum_x 0.0
    set sum_y 0.0
    foreach iterm $iterms {
      lassign [$iterm getAvgXY] ok x y
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
    }
    set location [list [expr {$sum_x / [llength $iterms] / $dbu}] [expr {$sum_y / [llength $iterms] / $dbu}]]
    set pins [lmap iterm $iterms {sta::find_pin [$iterm getName /]}]
    for {set index 0} {$index < $stages} {incr index} {
      set buffer [insert_buffer -buffer_cell $cell -load_pins $pins -buffer_name clkskew -net_name clknet_skew \
        -location $location]
      set pins [list [sta::find_pin "[get_full_name $buffer]/A"]]
      incr added
    }
    incr registers [llength $iterms]
  }
  puts [format "early registers: %d of %d, latest %s ns (%s), %d stages of %s in %d groups" $registers \
    [llength $sinks] [ns $target] $corner $added $cell [dict size $groups]]
  return $added
}
