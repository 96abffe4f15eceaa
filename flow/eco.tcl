source flow/common.tcl

set ::clock_tree_built 1
# ECO_SOURCE is the routed stage that the round starts from and ECO_TARGET the stage that it writes,
# so that a second round can start from the first round's database and its extraction
set eco_source [expr {[info exists ::env(ECO_SOURCE)] ? $::env(ECO_SOURCE) : "8_route"}]
set eco_target [expr {[info exists ::env(ECO_TARGET)] ? $::env(ECO_TARGET) : "8_eco"}]
load_stage $eco_source
set block [ord::get_db_block]
set started [clock seconds]

# extracted parasitics
foreach corner {slow fast} {
  read_spef -corner $corner $build_dir/${eco_source}_$corner.spef
}
constrain_tree
report_slack "routed"

proc cell_place {inst} {
  return [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}

proc cell_nets {inst} {
  set nets {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      lappend nets [list [[$iterm getMTerm] getName] [$net getName]]
    }
  }
  return $nets
}

# nets that gained a pin since the snapshot
proc changed_nets {} {
  set block [ord::get_db_block]
  set nets [dict create]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set old_nets [expr {[dict exists $::connections $name] ? [dict get $::connections $name] : {}}]
    foreach connection [cell_nets $inst] {
      if {$connection ni $old_nets} {
        dict set nets [lindex $connection 1] [$block findNet [lindex $connection 1]]
      }
    }
  }
  return $nets
}

# repair_timing overwrites the extracted wires of some nets that it tried and left unchanged (one
# SRAM data net read 25 fF more, which hid a hold miss). The extracted wires are therefore read
# again, and only the nets that it changed keep a placement estimate. Their extracted pins no
# longer match, which the reader would report for each one.
proc restore_parasitics {} {
  suppress_message STA 1651
  foreach corner {slow fast} {
    read_spef -corner $corner $::build_dir/${::eco_source}_$corner.spef
  }
  unsuppress_message STA 1651
  dict for {name net} [dict merge [changed_nets] $::lost_pin_nets] {
    set pin [sta::find_pin [[lindex [$net getITerms] 0] getName /]]
    est::estimate_parasitic_net [$pin net]
  }
  constrain_tree
}

proc endpoint_slack {pin} {
  return [[lindex [find_timing_paths -to $pin -path_delay max -scenes slow] 0] slack]
}

# Each gate on the worst path is tried in every stronger approved drive and keeps the one that
# gains the endpoint at least 5 ps over the next smaller.
proc size_up_worst_path {margin} {
  return [size_up_path [lindex [find_timing_paths -path_delay max -scenes slow -sort_by_slack -group_path_count 1] 0] \
    $margin]
}

proc size_up_path {path_end margin} {
  set endpoint [$path_end pin]
  set slack [$path_end slack]
  set resized 0
  foreach pin [lrange [[$path_end path] pins] 1 end] {
    if {$slack >= $margin * 1e-9} {
      break
    }
    set inst [sta::sta_to_db_inst [$pin instance]]
    if {$inst eq "NULL"} {
      break
    }
    set master [$inst getMaster]
    if {[$master isSequential]} {
      break
    }
    if {[$inst isDoNotTouch]} {
      continue
    }
    if {[sta::pin_direction $pin] ne "output" || ![regexp {^(.+)_(\d+)$} [$master getName] -> base drive]} {
      continue
    }
    set stronger {}
    foreach cell $::approved_cells {
      if {[regexp "^${base}_(\\d+)\$" $cell -> size] && $size > $drive} {
        lappend stronger [list $size $cell]
      }
    }
    set best [$master getName]
    foreach candidate [lsort -integer -index 0 $stronger] {
      replace_cell [$pin instance] [lindex $candidate 1]
      set candidate_slack [endpoint_slack $endpoint]
      if {$candidate_slack > $slack + 5e-12} {
        set best [lindex $candidate 1]
        set slack $candidate_slack
      }
    }
    replace_cell [$pin instance] $best
    if {$best ne [$master getName]} {
      puts "sized [get_full_name [$pin instance]] from [$master getName] to $best, [ns $slack] ns at [get_full_name $endpoint]"
      incr resized
    }
  }
  return $resized
}

# repair_timing leaves some hold endpoints under the margin on the extracted wires. Each gets a
# buffer in front of its pin, one per pass, as long as its setup slack stays above 0.5 ns. With a
# list of ports, only the paths from them to registers of this level clocked by clk count.
proc buffer_hold_endpoints {margin {from {}} {passes 3}} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set from_arguments [expr {[llength $from] ? [list -from $from] : {}}]
  set added 0
  for {set pass 1} {$pass <= $passes} {incr pass} {
    set pins {}
    foreach path_end [find_timing_paths {*}$from_arguments -path_delay min -scenes fast -slack_max $margin \
        -group_path_count 1000] {
      if {[llength $from] && ([$path_end target_clk] eq "NULL" || [get_name [$path_end target_clk]] ne "clk")} {
        continue
      }
      lappend pins [$path_end pin]
    }
    foreach pin $pins {
      set db_pin [sta::sta_to_db_pin $pin]
      if {$db_pin eq "NULL" || [string match *dbBTerm* $db_pin]} {
        puts "no hold buffer at [get_full_name $pin]: a port"
        continue
      }
      if {[llength $from] && [[[$db_pin getInst] getMaster] isBlock]} {
        continue
      }
      set db_net [$db_pin getNet]
      if {$db_net ne "NULL" && [$db_net isDoNotTouch]} {
        puts "no hold buffer at [get_full_name $pin]: its net [$db_net getName] is dont_touch"
        continue
      }
      if {[endpoint_slack $pin] < 0.5e-9} {
        puts "no hold buffer at [get_full_name $pin]: setup slack [ns [endpoint_slack $pin]] ns"
        continue
      }
      lassign [[sta::sta_to_db_pin $pin] getAvgXY] -> x y
      set driver_net [$pin net]
      insert_buffer -buffer_cell sg13g2_buf_1 -load_pins $pin -buffer_name eco_hold -net_name eco_hold_net \
        -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
      est::estimate_parasitic_net $driver_net
      est::estimate_parasitic_net [$pin net]
      incr added
    }
    sta::delays_invalid
  }
  return $added
}

# nets over the capacitance limit on the extraction
# repair_design times on wire-load models here (EST-0027), so the nets that the extraction shows over
# the limit get a buffer halfway between the driver and their loads. Clock nets are left to the tree
# stage, since a buffer there moves every register behind it.
proc split_heavy_nets {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  sta::redirect_string_begin
  report_check_types -max_capacitance -violators
  set text [sta::redirect_string_end]
  set split 0
  foreach line [split $text "\n"] {
    if {![string match *VIOLATED* $line]} continue
    if {![regexp {^\s*(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+\s+\(VIOLATED\)} $line -> name]} {
      error "capacitance report line not understood: $line"
    }
    set pin [sta::find_pin $name]
    if {$pin eq "NULL" || $pin eq ""} {
      error "capacitance violation at $name, which names no pin"
    }
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "NULL" || [string match *dbBTerm* $iterm]} {
      puts "split: $name left, a port"
      continue
    }
    set net [$iterm getNet]
    set driver [[$iterm getInst] getName]
    if {[$net getSigType] eq "CLOCK" || [regexp {^(clkbuf|clkleaf|clkskew|delaybuf|clk_)} $driver] || [$net isDoNotTouch]} {
      puts "split: $name left, a clock or dont_touch net"
      continue
    }
    lassign [$iterm getAvgXY] ok x0 y0
    set sum_x 0.0
    set sum_y 0.0
    set loads 0
    foreach load [$net getITerms] {
      if {[$load isInputSignal]} {
        lassign [$load getAvgXY] ok x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
        incr loads
      }
    }
    set x [expr {($x0 + $sum_x / $loads) / 2.0 / $dbu}]
    set y [expr {($y0 + $sum_y / $loads) / 2.0 / $dbu}]
    insert_buffer -buffer_cell sg13g2_buf_4 -net [$net getName] -buffer_name eco_split -net_name eco_split_net \
      -location [list $x $y]
    puts [format "split: %s, %d loads, buffer at (%.1f, %.1f) um" $name $loads $x $y]
    incr split
  }
  return $split
}

# hold chains on setup-critical paths
# Hold repair delays a whole net when every load of it needs delay at that moment. Where a register
# output also feeds a pin that later turned setup-critical (a clock-gate enable behind eight hold
# buffers, run 24), that pin is moved back in front of the chain, and kept there only if setup improves
# and no hold slack through it falls below the margin.
proc bypass_hold_chains {setup_margin hold_margin} {
  set block [ord::get_db_block]

  # candidates by name, since path ends go stale once the netlist changes
  set candidates [dict create]
  foreach path_end [find_timing_paths -path_delay max -scenes slow -slack_max $setup_margin -group_path_count 200] {
    set pins [lreverse [[$path_end path] pins]]
    set first ""
    set last ""
    foreach pin $pins {
      if {[regexp {^(hold[0-9]+|eco_hold[0-9]*)$} [get_full_name [$pin instance]]]} {
        if {$first eq ""} {
          set first $pin
        }
        set last $pin
      } elseif {$last ne ""} {
        break
      }
    }
    if {$first eq "" || [sta::pin_direction $first] ne "input"} continue
    set load [lindex $pins [expr {[lsearch -exact $pins $last] + 1}]]
    if {$load eq "" || [sta::pin_direction $load] ne "input"} continue
    dict set candidates [get_full_name $load] [list [get_full_name $first] [get_full_name [$path_end pin]]]
  }

  set moved 0
  dict for {load_name names} $candidates {
    lassign $names first_name endpoint_name
    set load [sta::find_pin $load_name]
    set first [sta::find_pin $first_name]
    set endpoint [sta::find_pin $endpoint_name]
    set load_iterm [sta::sta_to_db_pin $load]
    set chain_net [$load_iterm getNet]
    set source_net [[sta::sta_to_db_pin $first] getNet]
    if {[$chain_net isDoNotTouch] || [$source_net isDoNotTouch] || $chain_net eq $source_net} continue
    set before [endpoint_slack $endpoint]
    if {$before >= $setup_margin * 1e-9} continue
    set sta_nets [list [$load net] [$first net]]
    $load_iterm disconnect
    $load_iterm connect $source_net
    foreach net $sta_nets {
      est::estimate_parasitic_net $net
    }
    sta::delays_invalid
    set after [endpoint_slack $endpoint]
    set hold_paths [find_timing_paths -through $load -path_delay min -scenes fast]
    set hold [expr {[llength $hold_paths] ? [[lindex $hold_paths 0] slack] : 1e-6}]
    if {$after > $before + 5e-12 && $hold >= $hold_margin * 1e-9} {
      puts "bypassed: $load_name moved in front of [get_full_name [$first instance]], setup [ns $before] to [ns $after] ns, hold [ns $hold] ns"
      dict set ::lost_pin_nets [$chain_net getName] $chain_net
      incr moved
    } else {
      $load_iterm disconnect
      $load_iterm connect $chain_net
      foreach net $sta_nets {
        est::estimate_parasitic_net $net
      }
      sta::delays_invalid
      puts "kept: $load_name behind [get_full_name [$first instance]], setup [ns $after], hold [ns $hold] ns"
    }
  }
  return $moved
}

# wire estimate
# Nets that the repair changes are timed on a placement estimate. At the fast corner it takes the
# lowest wire capacitance fitted at global route (Metal4) and its resistance, so that hold slack on
# those nets reads low rather than high.
set_wire_rc -signal -corner fast -resistance 0.44e-3 -capacitance [expr {1.24e-4 * 0.88}]

remove_fillers
set places [dict create]
set connections [dict create]
foreach inst [$block getInsts] {
  dict set places [$inst getName] [cell_place $inst]
  dict set connections [$inst getName] [cell_nets $inst]
}
set lost_pin_nets [dict create]
global_route -start_incremental

# electrical limits on the extracted wires
# Global routing repairs slew and capacitance with margins on its estimates, yet one input buffer of
# the partition extracted 311.8 fF against the 300 fF limit (run 16), so the limits are repaired
# again on the extraction before timing.
puts "electrical before repair: [sta::max_slew_violation_count] slew, [sta::max_capacitance_violation_count] capacitance violations"
repair_design -slew_margin 10 -cap_margin 10
restore_parasitics
puts "electrical after repair: [sta::max_slew_violation_count] slew, [sta::max_capacitance_violation_count] capacitance violations"

# partition trunk
# repair_design also sets up the wire estimates that the balance needs for its new nets.
# The second round leaves the trunk as the first one balanced it: its delay stages stand in front of the
# pin buffers, which the balance script does not take as a trunk branch (it stopped on a NULL there).
if {$level eq "eoc_top" && $eco_source eq "8_route"} {
  source flow/top/trunk_balance.tcl
  report_slack "trunk balanced"
}

puts "nets split: [split_heavy_nets]"
restore_parasitics
puts "electrical after split: [sta::max_slew_violation_count] slew, [sta::max_capacitance_violation_count] capacitance violations"
report_slack "electrical repair"

# hold, with buffers only
# The reroute moved an SRAM data input's hold slack from +0.031 to -0.007 ns (extracted, fast), so the
# margin is 0.06 ns. The top repairs hold before setup: repair_timing judges setup on wire-load models
# on the extraction (EST-0027): in the second and third ECO rounds of run 66 a few hold buffers after
# the setup repair and sizing took the top from +0.082 to -0.127 ns and from +0.069 to -0.281 ns on
# the ECO's own estimate, on the hit counters. The setup repair and the sizing after it see them.
set hold_margin 0.06

# useful skew for gated register groups (flow/top/useful_skew.tcl)
if {$level eq "eoc_top"} {
  source flow/top/useful_skew.tcl
  skew_gated_groups 0.3 0.13 6
  restore_parasitics
  skew_registers 0.1 0.13 3
  restore_parasitics
  report_slack "useful skew"
}

proc repair_hold {} {
  repair_timing -hold -hold_margin $::hold_margin -verbose
  restore_parasitics
  report_slack "hold repair"
}
if {$level eq "eoc_top"} {
  repair_hold
}

# setup
# The reroute of the changed nets moves slack by up to a few tens of ps, so setup is repaired to
# 0.1 ns. Where repair_timing stops short of that, the worst path is sized by hand.
set setup_margin 0.1
# a pass can uncover the next load of the same chain on the path
set bypass_passes 0
while {$bypass_passes < 4} {
  incr bypass_passes
  set bypassed [bypass_hold_chains $setup_margin 0.06]
  puts "hold chains bypassed in pass $bypass_passes: $bypassed"
  restore_parasitics
  if {$bypassed == 0} break
}
repair_timing -setup -setup_margin $setup_margin -verbose
restore_parasitics
report_slack "setup repair"
set sizing_passes 0
while {$sizing_passes < 10 && [size_up_worst_path $setup_margin] > 0} {
  incr sizing_passes
}
report_slack "sizing"

# band inputs of the partitions
# The views read these paths up to 0.3 ns better than flat timing (the tolerance of 0.45 ns in the
# integration notes), and run 76's partition_close_q to u_partition0/window_close_i read +0.218 ns
# against the views and -0.043 ns flat. The top's part of such paths is sized up to that tolerance.
if {$level eq "eoc_top"} {
  set band_margin 0.45
  set band_pins [get_pins {u_partition*/window_close_i u_partition*/window_ts_i* u_partition*/column_mask_i*
    u_partition*/stream_credit_i*}]
  set band_passes 0
  set band_resized 0
  while {$band_passes < 10} {
    incr band_passes
    set resized 0
    set endpoints [lmap path_end [find_timing_paths -to $band_pins -path_delay max -scenes slow -sort_by_slack \
      -slack_max $band_margin -group_path_count 20 -endpoint_path_count 1] {get_full_name [$path_end pin]}]
    foreach endpoint $endpoints {
      set path_end [lindex [find_timing_paths -to [get_pins $endpoint] -path_delay max -scenes slow] 0]
      incr resized [size_up_path $path_end $band_margin]
    }
    incr band_resized $resized
    if {$resized == 0} break
  }
  puts "band inputs: $band_resized cells sized up in $band_passes passes"
  report_slack "band inputs"
}

if {$level ne "eoc_top"} {
  repair_hold
}
puts "hold buffers inserted by hand: [buffer_hold_endpoints $hold_margin]"
restore_parasitics

# top inputs
# Flat timing measures the port budgets from the mean clock arrival of all registers, the
# partitions' among them, which the fast corner puts 0.100 ns before the mean of the top's own
# registers on clk (run 68: 2.144 against 2.244 ns), so a path from a top input to a top register
# on clk reads that much less hold slack there than here: run 68 held +0.060 ns here and -0.006 ns
# flat on window_strobe_i, scan_in_i[17] and ser_ready_i. Those paths are buffered to 0.18 ns; pclk
# clocks no partition register, so its reference is the same in both.
if {$level eq "eoc_top"} {
  set port_hold_margin 0.18
  puts "hold buffers at input paths: [buffer_hold_endpoints $port_hold_margin [all_inputs -no_clocks] 5]"
  restore_parasitics
}
report_slack "repaired"
report_checks -path_delay max -scenes slow -group_path_count 5 -format end
report_checks -path_delay min -scenes fast -group_path_count 5 -format end
report_checks -path_delay max -scenes slow -group_path_count 1 -fields {slew cap fanout}
report_check_types -max_slew -max_capacitance -max_fanout -violators

# legalization
# Every cell with its old master and place is locked, so only new and resized cells move.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $places $name] && [dict get $places $name] eq [cell_place $inst]
      && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# reroute
# A net loses its wires when it gained a pin, or when one of its cells moved or changed master.
set moved 0
set nets [dict merge [changed_nets] $lost_pin_nets]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $places $name] || [dict get $places $name] ne [cell_place $inst]} {
    incr moved
    foreach connection [cell_nets $inst] {
      dict set nets [lindex $connection 1] [$block findNet [lindex $connection 1]]
    }
  }
}
dict for {name net} $nets {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "eco: $moved new, resized or moved cells, [dict size $nets] nets rerouted"
global_route -end_incremental -congestion_report_file $build_dir/${eco_target}_congestion.rpt
set route_arguments [list -output_drc $build_dir/${eco_target}_drc.rpt -verbose 1]
detailed_route {*}$route_arguments
puts "router markers after the first route: [drt::detailed_route_num_drvs]"

# antennas
set diode sg13g2_antennanp
set antenna_rounds 0
set antenna_nets [check_antennas -report_file $build_dir/${eco_target}_antennas.rpt]
puts "antenna violations after the first route: $antenna_nets nets"
while {$antenna_nets > 0 && $antenna_rounds < 3} {
  incr antenna_rounds
  repair_antennas $diode -iterations 1
  check_placement -verbose
  detailed_route {*}$route_arguments
  set antenna_nets [check_antennas -report_file $build_dir/${eco_target}_antennas.rpt]
  puts "antenna violations after round $antenna_rounds: $antenna_nets nets"
}

# fill
set fillers [lsearch -all -inline $approved_cells sg13g2_fill_*]
filler_placement $fillers
check_placement -verbose
global_connect

# result
set markers [drt::detailed_route_num_drvs]
set routed [design_is_routed -verbose]
puts "eco routed: $markers router markers, $antenna_nets antenna nets after $antenna_rounds repair rounds,\
  [expr {$routed ? "no" : "some"}] unrouted nets"
report_design_area
puts "elapsed [expr {[clock seconds] - $started}] s"

if {!$routed || $markers > 0 || $antenna_nets > 0} {
  write_db $build_dir/${eco_target}_failed.odb
  error "the ECO route left $markers markers, $antenna_nets antenna nets and [expr {$routed ? "no" : "some"}]\
    unrouted nets, see $build_dir/${eco_target}_failed.odb"
}
write_stage $eco_target
