source flow/common.tcl

load_stage 5_place
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set started [clock seconds]

proc count_masters {pattern master} {
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match $pattern [$inst getName]] && [string match $master [[$inst getMaster] getName]]} {
      incr count
    }
  }
  return $count
}

# rise arrival of the clock at a pin, {slow seconds fast seconds}, midway between early and late
proc clock_arrival_at {pin} {
  set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
  if {![dict exists $times clk]} {
    return {}
  }
  return [dict get $times clk]
}

# SRAM clock pins off the tree
# The tree builder would give the macros a tree of their own, balanced to the registers. They are
# hung on the register tree afterwards at a level that clocks them early.
set sram_clock_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $sram_masters} continue
  foreach name {A_CLK B_CLK} {
    set iterm [$inst findITerm $name]
    if {$iterm eq "NULL"} continue
    if {[$iterm getNet] eq "NULL"} {
      error "[$inst getName]/$name has no clock net"
    }
    lappend sram_clock_pins [list $iterm [[$iterm getNet] getName]]
    $iterm disconnect
  }
}
puts "sram clock pins disconnected: [llength $sram_clock_pins]"
if {![llength $sram_clock_pins]} {
  error "no SRAM clock pin found"
}

# register tree
# Liberty's fanout limit of 8 binds the clock buffers too, hence the cluster size.
set clock_buffers [lsearch -all -inline $approved_cells sg13g2_buf_*]
if {[info exists ::env(CTS_BUF_LIST)]} {
  set clock_buffers $::env(CTS_BUF_LIST)
}
foreach buffer $clock_buffers {
  if {$buffer ni $approved_cells || ![string match sg13g2_buf_* $buffer]} {
    error "$buffer is no approved buffer"
  }
}
set cluster_size [expr {[info exists ::env(CTS_CLUSTER_SIZE)] ? $::env(CTS_CLUSTER_SIZE) : 8}]
# Repeaters every 150 um instead of 100 take 242 buffers out of the H-trees' straight runs, and every
# clock net keeps a fanout of 8 at most. At 200 um eight gated roots drove 16 branches.
set buffer_distance [expr {[info exists ::env(CTS_BUF_DISTANCE)] ? $::env(CTS_BUF_DISTANCE) : 150}]
clock_tree_synthesis -buf_list $clock_buffers -root_buf sg13g2_buf_16 \
  -sink_clustering_enable -sink_clustering_size $cluster_size -sink_clustering_max_diameter 60 \
  -distance_between_buffers $buffer_distance -apply_ndr none -repair_clock_nets
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set clock_buffer_count [count_masters clkbuf_* sg13g2_buf_*]
puts "clock buffers: $clock_buffer_count"

# register arrivals
set register_arrivals [dict get [::clock_arrival::latencies [::clock_arrival::macros]] clk]
set register_means {}
foreach corner {slow fast} {
  set values {}
  dict for {pin corners} $register_arrivals {
    lappend values [dict get $corners $corner]
  }
  dict set register_means $corner [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
}

# true when only buffers lie between the clock port and the net
proc ungated_clock_net {net} {
  while {[llength [$net getBTerms]] == 0} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      return 0
    }
    set inst [$driver getInst]
    if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} {
      return 0
    }
    set net [[$inst findITerm A] getNet]
    if {$net eq "NULL"} {
      return 0
    }
  }
  return 1
}

# tap for each SRAM clock pin
# Candidates are the nets of the ungated tree, since a tap behind a clock gate would clock the SRAM
# only while that gate is open. Each pin takes the nearest net whose driver arrives 0.4 to 0.8 ns
# (slow corner) before the mean register arrival, since a long tap wire adds its own delay.
set early_target [expr {[info exists ::env(SRAM_CLOCK_EARLY)] ? $::env(SRAM_CLOCK_EARLY) : 0.6e-9}]
set candidates {}
foreach net [$block getNets] {
  set driver ""
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    } else {
      incr loads
    }
  }
  if {$driver eq "" || ![string match clkbuf_* [[$driver getInst] getName]]} continue
  if {$loads >= 7} continue
  if {![ungated_clock_net $net]} continue
  set arrival [clock_arrival_at [sta::find_pin [$driver getName /]]]
  if {$arrival eq ""} continue
  set early [expr {[dict get $register_means slow] - [dict get $arrival slow]}]
  if {$early < 0.4e-9 || $early > 0.8e-9} continue
  lassign [$driver getAvgXY] ok x y
  lappend candidates [list $net $x $y $early $loads]
}
puts "tap candidates: [llength $candidates]"
if {![llength $candidates]} {
  error "no clock net arrives 0.4 to 0.8 ns before the registers"
}

foreach entry $sram_clock_pins {
  lassign $entry iterm old_net
  lassign [$iterm getAvgXY] ok pin_x pin_y
  set best ""
  set best_cost 1e30
  foreach candidate $candidates {
    lassign $candidate net x y early loads
    if {$loads >= 8} continue
    set distance [expr {(abs($x - $pin_x) + abs($y - $pin_y)) / double($dbu)}]
    set cost [expr {$distance + 200.0 * abs($early - $early_target) * 1e9 + 20.0 * $loads}]
    if {$cost < $best_cost} {
      set best_cost $cost
      set best $candidate
    }
  }
  lassign $best net x y early loads
  $iterm connect $net
  set index [lsearch -exact -index 0 $candidates $net]
  lset candidates $index 4 [expr {$loads + 1}]
  puts [format "%s/%s -> %s (driver %.0f um away, %s ns early at the driver)" \
    [[$iterm getInst] getName] [[$iterm getMTerm] getName] [$net getName] \
    [expr {(abs($x - $pin_x) + abs($y - $pin_y)) / double($dbu)}] [ns $early]]
}
estimate_parasitics -placement

# constraints against the built tree
# The reference register of the port budgets is chosen when the SDC is read, so the wires must be
# estimated first.
constrain_tree
estimate_parasitics -placement
report_slack "tree built"

# timing repair
set hold_buffers [lsearch -all -inline $approved_cells sg13g2_buf_*]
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

# report
# The SDC is read again so that the port budgets refer to the register nearest the mean arrival of
# the repaired tree.
estimate_parasitics -placement
constrain_tree
estimate_parasitics -placement
report_slack "placed"
report_checks -path_delay max -scenes slow -group_path_count 5 -format end
report_checks -path_delay min -scenes fast -group_path_count 5 -format end
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_clock_skew -setup -scenes slow
report_clock_skew -hold -scenes fast
report_clock_min_period

set register_arrivals [dict get [::clock_arrival::latencies [::clock_arrival::macros]] clk]
foreach corner {slow fast} {
  set values {}
  dict for {pin corners} $register_arrivals {
    lappend values [dict get $corners $corner]
  }
  set values [lsort -real $values]
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  dict set register_means $corner $mean
  puts [format "register arrival %s: %d sinks, min %s, mean %s, max %s, spread %s ns" $corner \
    [llength $values] [ns [lindex $values 0]] [ns $mean] [ns [lindex $values end]] \
    [ns [expr {[lindex $values end] - [lindex $values 0]}]]]
}
foreach entry $sram_clock_pins {
  set iterm [lindex $entry 0]
  set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  set arrival [clock_arrival_at [sta::find_pin $name]]
  puts [format "sram clock %s: arrival %s ns slow, %s ns fast; early by %s ns slow, %s ns fast" $name \
    [ns [dict get $arrival slow]] [ns [dict get $arrival fast]] \
    [ns [expr {[dict get $register_means slow] - [dict get $arrival slow]}]] \
    [ns [expr {[dict get $register_means fast] - [dict get $arrival fast]}]]]
}

# SRAM clock against the registers at its pins
set register_names {}
dict for {pin corners} $register_arrivals {
  dict set register_names [sta::get_full_name $pin] $corners
}
proc mean_of {register_names names corner} {
  set values {}
  foreach name $names {
    if {[dict exists $register_names $name]} {
      lappend values [dict get $register_names $name $corner]
    }
  }
  if {![llength $values]} {
    return {}
  }
  return [list [llength $values] [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]]
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $sram_masters} continue
  set name [$inst getName]
  set inputs {}
  set outputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] in {POWER GROUND}} continue
    set pin [sta::find_pin [$iterm getName /]]
    if {$pin eq "NULL" || $pin eq ""} continue
    set mterm [[$iterm getMTerm] getName]
    if {$mterm in {A_CLK B_CLK}} continue
    if {[$iterm isInputSignal]} {
      lappend inputs $pin
    } elseif {[$iterm isOutputSignal]} {
      lappend outputs $pin
    }
  }
  set launch {}
  foreach path [find_timing_paths -to $inputs -path_delay min -group_path_count 2000 -endpoint_path_count 20 -unique_paths_to_endpoint] {
    foreach pin [[$path path] pins] {
      if {[dict exists $register_names [get_full_name $pin]]} {
        lappend launch [get_full_name $pin]
        break
      }
    }
  }
  set capture {}
  foreach path [find_timing_paths -from $outputs -path_delay max -group_path_count 2000 -endpoint_path_count 1] {
    set endpoint [$path pin]
    lappend capture "[get_full_name [$endpoint instance]]/CLK"
  }
  set clock_pin [sta::find_pin $name/A_CLK]
  set arrival [clock_arrival_at $clock_pin]
  foreach side {launch capture} {
    foreach corner {slow fast} {
      lassign [mean_of $register_names [set $side] $corner] count mean
      if {$count eq ""} {
        error "no $side register found at $name"
      }
      puts [format "sram %s/A_CLK against %d %s registers: %s ns earlier (%s)" $name $count $side \
        [ns [expr {$mean - [dict get $arrival $corner]}]] $corner]
    }
  }
}

puts "clock buffers: [count_masters clkbuf_* sg13g2_buf_*], dummy loads: [count_masters clkload* *], hold buffers: [count_masters hold* sg13g2_buf_*]"
puts "elapsed [expr {[clock seconds] - $started}] s"

write_stage 6_cts
