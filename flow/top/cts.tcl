source flow/common.tcl

load_stage 5_place
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set started [clock seconds]

proc count_insts {patterns} {
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    foreach pattern $patterns {
      if {[string match $pattern [$inst getName]]} {
        incr count
        break
      }
    }
  }
  return $count
}

# rise arrival of clk at a pin, {slow seconds fast seconds}, midway between early and late
proc clock_arrival_at {name} {
  sta::worst_slack_cmd max
  set times [::clock_arrival::at_vertex [lindex [[sta::find_pin $name] vertices] 0] rise]
  if {![dict exists $times clk]} {
    error "clk does not reach $name"
  }
  return [dict get $times clk]
}

proc arrival_range {arrivals corner} {
  set values [lsort -real [lmap {pin corners} $arrivals {dict get $corners $corner}]]
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  return [list [llength $values] [lindex $values 0] $mean [lindex $values end]]
}

proc register_arrivals {} {
  return [dict get [::clock_arrival::latencies [::clock_arrival::macros]] clk]
}

proc partition_arrivals {} {
  set arrivals {}
  foreach entry $::partition_pins {
    set name [[lindex $entry 0] getName /]
    dict set arrivals $name [clock_arrival_at $name]
  }
  return $arrivals
}

# partition insertion delay from its Liberty view
# The view's min_clock_tree_path is the partition's early SRAM clock pins, so the registers are
# represented by max_clock_tree_path, the latest register under the late derate.
proc clock_tree_insertion {lib} {
  set channel [open $lib r]
  set text [read $channel]
  close $channel
  if {![regexp {time_unit\s*:\s*"1ns"} $text]} {
    error "$lib does not give its times in ns"
  }
  set start [string first {pin("clk")} $text]
  if {$start < 0} {
    error "no clk pin in $lib"
  }
  set pattern {timing_type\s*:\s*max_clock_tree_path;\s*cell_rise\(scalar\)\s*\{\s*values\("([^"]+)"\)}
  if {![regexp -start $start $pattern $text -> value]} {
    error "no scalar max_clock_tree_path on clk in $lib"
  }
  return [expr {$value * 1e-9}]
}

set insertion {}
foreach corner {slow fast} {
  set lib [lsearch -inline [dict get $macro_libs $corner] *eoc_partition_$corner.lib]
  dict set insertion $corner [clock_tree_insertion $lib]
  puts "partition insertion delay $corner: [ns [dict get $insertion $corner]] ns from [file tail $lib]"
}

# registers that launch into each SRAM clock pin's inputs
set register_clock_pins {}
dict for {pin corners} [register_arrivals] {
  dict set register_clock_pins [get_full_name $pin] 1
}
set sram_launch {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $sram_masters} continue
  foreach port {A B} {
    set inputs {}
    foreach iterm [$inst getITerms] {
      set name [[$iterm getMTerm] getName]
      if {[string match ${port}_* $name] && $name ne "${port}_CLK" && [$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend inputs [sta::find_pin [$iterm getName /]]
      }
    }
    set registers {}
    foreach path [find_timing_paths -to $inputs -path_delay min -group_path_count 2000 -endpoint_path_count 20 \
        -unique_paths_to_endpoint] {
      foreach pin [[$path path] pins] {
        if {[dict exists $register_clock_pins [get_full_name $pin]]} {
          lappend registers [get_full_name $pin]
          break
        }
      }
    }
    dict set sram_launch [$inst getName]/${port}_CLK [lsort -unique $registers]
  }
}

# macro clock pins off the net
# The tree builder would put the partitions and SRAMs on one macro tree with the clock gates.
# The partitions get a trunk of their own, and the SRAMs are hung on the register tree afterwards.
set partition_pins {}
set sram_clock_pins {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master eq "eoc_partition"} {
    set iterm [$inst findITerm clk]
    lappend partition_pins [list $iterm [[$iterm getNet] getName]]
  } elseif {$master in $sram_masters} {
    foreach name {A_CLK B_CLK} {
      set iterm [$inst findITerm $name]
      lappend sram_clock_pins [list $iterm [[$iterm getNet] getName]]
    }
  }
}
foreach entry [concat $partition_pins $sram_clock_pins] {
  lassign $entry iterm net
  if {$net ne "clk"} {
    error "[$iterm getName /] is on $net, not on clk"
  }
  [lindex $entry 0] disconnect
}
puts "clock pins disconnected: [llength $partition_pins] partition, [llength $sram_clock_pins] SRAM"
if {[llength $partition_pins] != 4 || [llength $sram_clock_pins] != 4} {
  error "expected 4 partition and 4 SRAM clock pins"
}

# register tree
# Liberty's fanout limit of 8 binds the clock buffers too, hence the cluster sizes. The clock gates
# are the tool's macro sinks, and at its default diameter it put gates up to 4,960 um apart on one
# leaf net, so that their clock pins spread over 0.75 ns.
set clock_buffers [lsearch -all -inline $approved_cells sg13g2_buf_*]
clock_tree_synthesis -buf_list $clock_buffers -root_buf sg13g2_buf_16 \
  -sink_clustering_enable -sink_clustering_size 8 -sink_clustering_max_diameter 60 \
  -macro_clustering_size 8 -macro_clustering_max_diameter 60 \
  -distance_between_buffers 100 -apply_ndr none -repair_clock_nets
set_propagated_clock [all_clocks]

# long leaf wires
# The tree builder hangs sparse sinks on the nearest branch point of its tree, and in the band's thin
# logic that left leaf wires of up to 1,270 um: a sg13g2_buf_16 drove four registers 1,256 um away at a
# 0.50 ns slew (slow corner, placement estimate), and sign-off counted 24 clock pins over the slew limit
# in run 18. Sinks of one leaf net within 150 um of each other form a group, and each group that lies
# more than 250 um from the driver gets a sg13g2_buf_8 at its middle sink. On a copy of the placed top
# this took the worst register clock slew from 0.50 to 0.19 ns at the slow corner, with 57 buffers.
#
# Every buffer of the clock network is a driver here, not only the tree builder's clkbuf_* cells: in
# run 40 its delaybuf_* cells and the wire buffers of -repair_clock_nets drove leaf buffers 1,200 um
# away, and sign-off found 375.6 and 356.8 fF on two of those nets against 300 fF.
proc clock_network_buffers {} {
  set block [ord::get_db_block]
  set seen [dict create]
  set drivers [dict create]
  set pending {}
  foreach name {clk pclk} {
    set net [$block findNet $name]
    if {$net ne "NULL"} {
      lappend pending $net
    }
  }
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if {[dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match sg13g2_buf_* $master]} {
        dict set drivers [$inst getName] $inst
        set output [[$inst findITerm X] getNet]
      } elseif {[string match sg13g2_*lgcp_* $master] && [[$iterm getMTerm] getName] eq "CLK"} {
        set output [[$inst findITerm GCLK] getNet]
      } else {
        continue
      }
      if {$output ne "NULL"} {
        lappend pending $output
      }
    }
  }
  foreach inst [$block getInsts] {
    if {[string match clkbuf_* [$inst getName]]} {
      dict set drivers [$inst getName] $inst
    }
  }
  return [dict values $drivers]
}

proc buffer_far_leaves {limit_um cluster_um hop_um} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set limit [expr {$limit_um * $dbu}]
  set reach [expr {$cluster_um * $dbu}]
  set hop [expr {$hop_um * $dbu}]
  set added 0
  set drivers [clock_network_buffers]
  puts "clock network buffers: [llength $drivers]"
  foreach inst $drivers {
    set net [[$inst findITerm X] getNet]
    if {$net eq "NULL" || [$net isDoNotTouch]} continue
    lassign [[$inst findITerm X] getAvgXY] ok x0 y0
    set sinks {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lassign [$iterm getAvgXY] ok x y
        lappend sinks [list $iterm $x $y]
      }
    }
    while {[llength $sinks] > 0} {
      lassign [lindex $sinks 0] seed sx sy
      set cluster {}
      set rest {}
      foreach sink $sinks {
        lassign $sink iterm x y
        if {abs($x - $sx) + abs($y - $sy) <= $reach} {
          lappend cluster $sink
        } else {
          lappend rest $sink
        }
      }
      set sinks $rest
      set far 0
      set cx 0.0
      set cy 0.0
      foreach sink $cluster {
        lassign $sink iterm x y
        set far [expr {max($far, abs($x - $x0) + abs($y - $y0))}]
        set cx [expr {$cx + double($x) / [llength $cluster]}]
        set cy [expr {$cy + double($y) / [llength $cluster]}]
      }
      if {$far <= $limit} continue
      # the buffer goes to the sink nearest the cluster's centre, where there are rows
      set best ""
      set best_distance 1e30
      foreach sink $cluster {
        lassign $sink iterm x y
        set distance [expr {abs($x - $cx) + abs($y - $cy)}]
        if {$distance < $best_distance} {
          set best_distance $distance
          set best [list $x $y]
        }
      }
      set pins [lmap sink $cluster {sta::find_pin [[lindex $sink 0] getName /]}]
      set group_buffer [insert_buffer -buffer_cell sg13g2_buf_8 -load_pins $pins -buffer_name clkleaf \
        -net_name clknet_leaf_far -location [list [expr {double([lindex $best 0]) / $dbu}] [expr {double([lindex $best 1]) / $dbu}]]]
      incr added
      # repeaters at most hop_um apart between the driver and the group's buffer, since one wire of
      # 1,256 um extracted 0.33 pF against the 0.30 pF limit
      lassign $best bx by
      set length [expr {abs($bx - $x0) + abs($by - $y0)}]
      set hops [expr {int(ceil(double($length) / $hop))}]
      set group_input [sta::find_pin "[get_full_name $group_buffer]/A"]
      for {set index 1} {$index < $hops} {incr index} {
        set rx [expr {$x0 + ($bx - $x0) * $index / double($hops)}]
        set ry [expr {$y0 + ($by - $y0) * $index / double($hops)}]
        insert_buffer -buffer_cell sg13g2_buf_8 -load_pins [list $group_input] -buffer_name clkleaf \
          -net_name clknet_leaf_far -location [list [expr {$rx / $dbu}] [expr {$ry / $dbu}]]
        incr added
      }
      puts [format "leaf buffer: %d of the sinks of %s, up to %.0f um from it, %d repeaters" [llength $cluster] \
        [$inst getName] [expr {double($far) / $dbu}] [expr {$hops - 1}]]
    }
  }
  return $added
}

# The tree builder leaves its buffers unlegalized, and a buffer placed outside the rows (one at
# y = -122 um with a 12-row band) gave the far-leaf insertion a position off the rows (RSZ-0086), so
# the tree is legalized first.
detailed_placement
estimate_parasitics -placement
puts "clock leaf buffers: [buffer_far_leaves 250 150 500]"

# register tree balance
# The far-leaf repeaters came after the tree builder's balance and spread the registers from 0.82 to
# 1.06 ns (slow, run 42). Delay stages at the highest node of each early subtree (register_balance.tcl)
# took a copy of run 40's placement to 0.43 ns (slow) and 0.36 ns (fast), and hold buffers from 940 to 561
# (run 44). A sg13g2_buf_2 stage there takes about 0.13 ns at the slow corner. The second round, after
# legalization, adds the stages that the first one's estimate missed.
source flow/top/register_balance.tcl
estimate_parasitics -placement
balance_register_tree sg13g2_buf_2 slow 0.13e-9
detailed_placement
estimate_parasitics -placement
balance_register_tree sg13g2_buf_2 slow 0.13e-9
detailed_placement
estimate_parasitics -placement
balance_early_registers sg13g2_buf_2 slow 0.13e-9
detailed_placement
estimate_parasitics -placement
balance_early_registers sg13g2_buf_2 slow 0.13e-9
detailed_placement
estimate_parasitics -placement
lassign [arrival_range [register_arrivals] slow] count low mean high
puts [format "register tree balanced: %d sinks, min %s, mean %s, max %s ns (slow, before the trunk)" $count [ns $low] [ns $mean] [ns $high]]

# trunk geometry
set rows [$block getRows]
set site_width [[[lindex $rows 0] getSite] getWidth]
set clock_port [[$block findBTerm clk] getBBox]
set port_x [expr {([$clock_port xMin] + [$clock_port xMax]) / 2}]
set partition_y [[[[lindex $partition_pins 0 0] getInst] getBBox] yMin]
set head_y {}
set trunk_y {}
foreach row $rows {
  set box [$row getBBox]
  if {[$box xMin] <= $port_x && [$box xMax] >= $port_x && ($head_y eq "" || [$box yMin] < $head_y)} {
    set head_y [$box yMin]
  }
  if {[$box yMax] <= $partition_y && ($trunk_y eq "" || [$box yMin] > $trunk_y)} {
    set trunk_y [$box yMin]
  }
}

set partition_x {}
foreach entry $partition_pins {
  lassign [[lindex $entry 0] getAvgXY] ok x y
  lappend partition_x [list $x [lindex $entry 0]]
}
set partition_x [lsort -integer -index 0 $partition_x]
set centre_x [expr {[tcl::mathop::+ {*}[lmap entry $partition_x {lindex $entry 0}]] / 4}]

proc clock_buffer {name cell x y input} {
  set master [$::db findMaster $cell]
  set inst [odb::dbInst_create $::block $master $name]
  $inst setLocation [expr {(($x - [$master getWidth] / 2) / $::site_width) * $::site_width}] $y
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $input
  set output [odb::dbNet_create $::block clknet_[string range $name 4 end]]
  $output setSigType CLOCK
  [$inst findITerm X] connect $output
  lappend ::trunk_insts $inst
  return $inst
}

proc output_net {inst} {
  return [[$inst findITerm X] getNet]
}

# repeaters from one point towards another, the last one driving the wire that ends there
proc repeat {name x0 y0 x1 y1 input} {
  set count [expr {max(1, int(ceil((abs($x1 - $x0) + abs($y1 - $y0)) / double($::repeater_distance))))}]
  set net $input
  for {set index 0} {$index < $count} {incr index} {
    set x [expr {$x0 + ($x1 - $x0) * $index / $count}]
    set y [expr {$y0 + ($y1 - $y0) * $index / $count}]
    set net [output_net [clock_buffer ${name}_$index $::repeater_cell $x $y $net]]
  }
  return $net
}

# trunk to the partitions
# An H-tree from the centre of the four clk pins: each half runs to the middle of its pair and each
# branch to its pin, where a buffer of its own drives the pin. With sg13g2_buf_16 repeaters 650 um
# apart the trunk's delay was mostly wire, which the placement estimate gives the same at both
# corners, so a trunk balanced with the registers at the slow corner reached the partitions 0.26 ns
# late at the fast corner. Repeaters at most 300 um apart scale with the corner as the register
# tree does.
set repeater_cell sg13g2_buf_8
set repeater_distance [expr {300 * $dbu}]
set trunk_insts {}
set clock_net [$block findNet clk]
set tree_roots [lmap iterm [$clock_net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
set register_head [clock_buffer clk_register_head $repeater_cell $port_x $head_y $clock_net]
foreach iterm $tree_roots {
  $iterm disconnect
  $iterm connect [output_net $register_head]
}

set trunk [repeat clk_trunk $port_x $head_y $centre_x $trunk_y $clock_net]
set trunk_head [$block findInst clk_trunk_0]
foreach side {west east} pair [list [lrange $partition_x 0 1] [lrange $partition_x 2 3]] {
  set middle_x [expr {([lindex $pair 0 0] + [lindex $pair 1 0]) / 2}]
  set half [repeat clk_trunk_$side $centre_x $trunk_y $middle_x $trunk_y $trunk]
  foreach entry $pair {
    lassign $entry pin_x iterm
    set name clk_trunk_[[$iterm getInst] getName]
    set branch [repeat $name $middle_x $trunk_y $pin_x $trunk_y $half]
    $iterm connect [output_net [clock_buffer ${name}_pin $repeater_cell $pin_x $trunk_y $branch]]
  }
}
puts "trunk: [count_insts clk_trunk_*] buffers, centre at [format %.2f [expr {double($centre_x) / $dbu}]] um, row at [format %.2f [expr {double($trunk_y) / $dbu}]] um"

detailed_placement
estimate_parasitics -placement

# tap for each SRAM clock pin
# Hold at the output buffer inputs was missed by 0.25 ns at the fast corner with ideal clocks
# (A_DIN from the formatter's stage registers). Each clock pin takes the nearest net of the
# ungated register tree whose driver arrives 0.30 to 0.50 ns (fast corner) before the registers
# that launch into its inputs, since a long tap wire adds its own delay.
set register_times {}
dict for {pin corners} [register_arrivals] {
  dict set register_times [get_full_name $pin] $corners
}

set ungated {}
set pending [list [output_net $register_head]]
while {[llength $pending]} {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  lappend ungated $net
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [string match sg13g2_buf_* [[[$iterm getInst] getMaster] getName]]
        && [output_net [$iterm getInst]] ne "NULL"} {
      lappend pending [output_net [$iterm getInst]]
    }
  }
}

set candidates {}
foreach net $ungated {
  set loads [llength [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? 1 : [continue]}}]]
  if {$loads >= 7} continue
  set driver [lindex [lmap iterm [$net getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}] 0]
  lassign [$driver getAvgXY] ok x y
  lappend candidates [list $net $x $y [clock_arrival_at [$driver getName /]] $loads]
}

set early_min 0.30e-9
set early_max 0.50e-9
set early_target 0.35e-9
foreach entry $sram_clock_pins {
  set iterm [lindex $entry 0]
  set name [$iterm getName /]
  set launch {}
  foreach corner {slow fast} {
    set values [lmap pin [dict get $sram_launch $name] {dict get $register_times $pin $corner}]
    if {![llength $values]} {
      error "no register launches into the inputs of $name"
    }
    dict set launch $corner [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  }
  lassign [$iterm getAvgXY] ok pin_x pin_y
  set best ""
  set best_cost 1e30
  foreach candidate $candidates {
    lassign $candidate net x y arrival loads
    set early [expr {[dict get $launch fast] - [dict get $arrival fast]}]
    if {$loads >= 8 || $early < $early_min || $early > $early_max} continue
    set distance [expr {(abs($x - $pin_x) + abs($y - $pin_y)) / double($dbu)}]
    set cost [expr {$distance + 200.0 * abs($early - $early_target) * 1e9 + 20.0 * $loads}]
    if {$cost < $best_cost} {
      set best_cost $cost
      set best $candidate
    }
  }
  if {$best eq ""} {
    error "no ungated clock net arrives [ns $early_min] to [ns $early_max] ns before the registers at $name"
  }
  lassign $best net x y arrival loads
  $iterm connect $net
  set index [lsearch -exact -index 0 $candidates $net]
  lset candidates $index 4 [expr {$loads + 1}]
  puts [format "%s -> %s (driver %.0f um away, %s ns early at the driver, fast)" $name [$net getName] \
    [expr {(abs($x - $pin_x) + abs($y - $pin_y)) / double($dbu)}] \
    [ns [expr {[dict get $launch fast] - [dict get $arrival fast]}]]]
}
estimate_parasitics -placement

# balance
# The top's registers must see the edge that the partitions' registers see, that is the clk pin
# plus the insertion delay of the partition's view. sg13g2_buf_2 stages go in front of the trunk
# head or of the register head, one at a time, until the mean of the slow and fast gaps is within
# half a stage. Balanced at the slow corner alone, the top's registers came 0.20 ns after the
# partitions' at the fast corner, where the partitions' outputs through the dont_touch strip buffers
# (ts_tag_o) then missed hold against the port budgets that follow the top's registers; with the
# mean, that gap is split between the corners. Legalizing the stages moved the balance by 0.1 ns,
# so it is done again after legalization.
proc clock_gap {} {
  set gaps {}
  foreach corner {slow fast} {
    set registers [lindex [arrival_range [register_arrivals] $corner] 2]
    set partitions [expr {[lindex [arrival_range [partition_arrivals] $corner] 2] + [dict get $::insertion $corner]}]
    dict set gaps $corner [expr {$registers - $partitions}]
  }
  return $gaps
}

proc balance {} {
  global trunk_head register_head delay_count
  set gaps [clock_gap]
  set gap [expr {([dict get $gaps slow] + [dict get $gaps fast]) / 2}]
  set stage 0.075e-9
  while {abs($gap) > $stage / 2} {
    if {[incr delay_count] > 40} {
      error "trunk and registers still [ns $gap] ns apart after 40 delay stages"
    }
    set head [expr {$gap > 0 ? $trunk_head : $register_head}]
    set input [[$head findITerm A] getNet]
    lassign [[$head findITerm A] getAvgXY] ok x y
    [$head findITerm A] disconnect
    set inst [clock_buffer clk_delay_$delay_count sg13g2_buf_2 $x [lindex [$head getLocation] 1] $input]
    [$head findITerm A] connect [output_net $inst]
    if {$head eq $trunk_head} {
      set trunk_head $inst
    } else {
      set register_head $inst
    }
    estimate_parasitics -placement
    set gaps [clock_gap]
    set next [expr {([dict get $gaps slow] + [dict get $gaps fast]) / 2}]
    set stage [expr {max(abs($next - $gap), 0.01e-9)}]
    set gap $next
  }
  puts "balance: $delay_count delay stages, registers [ns [dict get $gaps slow]] ns (slow) and [ns [dict get $gaps fast]] ns (fast) after the partitions' registers"
}

set delay_count 0
balance
detailed_placement
estimate_parasitics -placement
balance
detailed_placement

# kept out of repair
global_connect
foreach inst $trunk_insts {
  $inst setDoNotTouch 1
  [output_net $inst] setDoNotTouch 1
}
estimate_parasitics -placement

# constraints against the built tree
constrain_tree
estimate_parasitics -placement
report_slack "tree built"

# timing repair
set hold_margin [expr {[info exists ::env(HOLD_SLACK_MARGIN)] ? $::env(HOLD_SLACK_MARGIN) : 0.03}]
set before_repair [llength [$block getInsts]]
repair_design
repair_timing -setup -verbose
report_slack "setup repaired"
repair_timing -hold -hold_margin $hold_margin -verbose
report_slack "hold repaired"
puts "cells added by repair: [expr {[llength [$block getInsts]] - $before_repair}]"

detailed_placement
optimize_mirroring
check_placement -verbose
global_connect

# report
# The SDC is read again so that the port budgets refer to the register nearest the mean arrival of
# the repaired tree.
constrain_tree
estimate_parasitics -placement
report_slack "placed"
report_checks -path_delay max -scenes slow -group_path_count 5 -format end
report_checks -path_delay min -scenes fast -group_path_count 5 -format end
report_check_types -max_slew -max_capacitance -max_fanout -violators

set register_times {}
set arrivals [register_arrivals]
dict for {pin corners} $arrivals {
  dict set register_times [get_full_name $pin] $corners
}
set partitions [partition_arrivals]
foreach corner {slow fast} {
  lassign [arrival_range $arrivals $corner] count low mean high
  puts [format "register arrival %s: %d sinks, min %s, mean %s, max %s, spread %s ns" $corner \
    $count [ns $low] [ns $mean] [ns $high] [ns [expr {$high - $low}]]]
  lassign [arrival_range $partitions $corner] count low partition_mean high
  puts [format "partition clk arrival %s: %d pins, min %s, mean %s, max %s, spread %s ns; with insertion %s ns, registers %s ns apart" \
    $corner $count [ns $low] [ns $partition_mean] [ns $high] [ns [expr {$high - $low}]] \
    [ns [expr {$partition_mean + [dict get $insertion $corner]}]] \
    [ns [expr {$mean - $partition_mean - [dict get $insertion $corner]}]]]
}
dict for {name corners} $partitions {
  puts [format "partition clk %s: %s ns slow, %s ns fast" $name [ns [dict get $corners slow]] [ns [dict get $corners fast]]]
}
foreach entry $sram_clock_pins {
  set name [[lindex $entry 0] getName /]
  set arrival [clock_arrival_at $name]
  set early {}
  foreach corner {slow fast} {
    set values [lmap pin [dict get $sram_launch $name] {dict get $register_times $pin $corner}]
    lappend early [ns [expr {[tcl::mathop::+ {*}$values] / [llength $values] - [dict get $arrival $corner]}]]
  }
  puts [format "sram clock %s: arrival %s ns slow, %s ns fast; %s and %s ns before its %d launch registers" $name \
    [ns [dict get $arrival slow]] [ns [dict get $arrival fast]] {*}$early [llength [dict get $sram_launch $name]]]
}
lassign [arrival_range [dict get [::clock_arrival::latencies [::clock_arrival::macros]] pclk] slow] count low mean high
puts [format "pclk register arrival slow: %d sinks, min %s, mean %s, max %s ns" $count [ns $low] [ns $mean] [ns $high]]

puts "clock buffers: [count_insts {clkbuf_* clkleaf* clkskew* delaybuf_* clk_trunk_* clk_register_head clk_delay_*}] (trunk and balance [count_insts {clk_trunk_* clk_register_head clk_delay_*}]), dummy loads: [count_insts clkload*], hold buffers: [count_insts {hold[0-9]*}]"
puts "elapsed [expr {[clock seconds] - $started}] s"

write_stage 6_cts
