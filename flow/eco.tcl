source flow/common.tcl

set ::clock_tree_built 1
load_stage 8_route
set block [ord::get_db_block]
set started [clock seconds]

# extracted parasitics
foreach corner {slow fast} {
  read_spef -corner $corner $build_dir/8_route_$corner.spef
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
    read_spef -corner $corner $::build_dir/8_route_$corner.spef
  }
  unsuppress_message STA 1651
  dict for {name net} [changed_nets] {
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
  set path_end [lindex [find_timing_paths -path_delay max -scenes slow -sort_by_slack -group_path_count 1] 0]
  set endpoint [$path_end pin]
  set slack [$path_end slack]
  set resized 0
  foreach pin [lrange [[$path_end path] pins] 1 end] {
    if {$slack >= $margin * 1e-9} {
      break
    }
    set master [[sta::sta_to_db_inst [$pin instance]] getMaster]
    if {[$master isSequential]} {
      break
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
# buffer in front of its pin, one per pass, as long as its setup slack stays above 0.5 ns.
proc buffer_hold_endpoints {margin} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set added 0
  foreach pass {1 2 3} {
    set pins {}
    foreach path_end [find_timing_paths -path_delay min -scenes fast -slack_max $margin -group_path_count 1000] {
      lappend pins [$path_end pin]
    }
    foreach pin $pins {
      set db_pin [sta::sta_to_db_pin $pin]
      if {$db_pin eq "NULL" || [string match *dbBTerm* $db_pin]} {
        puts "no hold buffer at [get_full_name $pin]: a port"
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
global_route -start_incremental

# electrical limits on the extracted wires
# Global routing repairs slew and capacitance with margins on its estimates, yet one input buffer of
# the partition extracted 311.8 fF against the 300 fF limit (run 16), so the limits are repaired
# again on the extraction before timing.
puts "electrical before repair: [sta::max_slew_violation_count] slew, [sta::max_capacitance_violation_count] capacitance violations"
repair_design -slew_margin 10 -cap_margin 10
restore_parasitics
puts "electrical after repair: [sta::max_slew_violation_count] slew, [sta::max_capacitance_violation_count] capacitance violations"
report_slack "electrical repair"

# setup
# The reroute of the changed nets moves slack by up to a few tens of ps, so setup is repaired to
# 0.1 ns. Where repair_timing stops short of that, the worst path is sized by hand.
set setup_margin 0.1
repair_timing -setup -setup_margin $setup_margin -verbose
restore_parasitics
report_slack "setup repair"
set sizing_passes 0
while {$sizing_passes < 10 && [size_up_worst_path $setup_margin] > 0} {
  incr sizing_passes
}
report_slack "sizing"

# hold, with buffers only
# The reroute moved an SRAM data input's hold slack from +0.031 to -0.007 ns (extracted, fast), so the
# margin is 0.06 ns.
set hold_margin 0.06
repair_timing -hold -hold_margin $hold_margin -verbose
restore_parasitics
report_slack "hold repair"
puts "hold buffers inserted by hand: [buffer_hold_endpoints $hold_margin]"
restore_parasitics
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
set nets [changed_nets]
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
global_route -end_incremental -congestion_report_file $build_dir/8_eco_congestion.rpt
set route_arguments [list -output_drc $build_dir/8_eco_drc.rpt -verbose 1]
detailed_route {*}$route_arguments
puts "router markers after the first route: [drt::detailed_route_num_drvs]"

# antennas
set diode sg13g2_antennanp
set antenna_rounds 0
set antenna_nets [check_antennas -report_file $build_dir/8_eco_antennas.rpt]
puts "antenna violations after the first route: $antenna_nets nets"
while {$antenna_nets > 0 && $antenna_rounds < 3} {
  incr antenna_rounds
  repair_antennas $diode -iterations 1
  check_placement -verbose
  detailed_route {*}$route_arguments
  set antenna_nets [check_antennas -report_file $build_dir/8_eco_antennas.rpt]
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
  write_db $build_dir/8_eco_failed.odb
  error "the ECO route left $markers markers, $antenna_nets antenna nets and [expr {$routed ? "no" : "some"}]\
    unrouted nets, see $build_dir/8_eco_failed.odb"
}
write_stage 8_eco
