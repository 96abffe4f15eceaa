set failures 0
set open_items 0
set pending_keys {}

proc to_um {value} {
  return [expr {$value / double($::dbu)}]
}

proc result {item passed detail} {
  set key "$::level.floorplan.$item"
  if {$passed} {
    puts "pass $key: $detail"
  } elseif {[lsearch -exact $::pending_keys $key] >= 0} {
    puts "open $key: $detail (listed in pending)"
    incr ::open_items
  } else {
    puts "FAIL $key: $detail"
    incr ::failures
  }
}

foreach required {LEVEL ODB PENDING} {
  if {![info exists ::env($required)]} {
    puts "FAIL environment variable $required is not set"
    exit 1
  }
}
set level $::env(LEVEL)
if {$level ni {eoc_partition eoc_top}} {
  puts "FAIL unknown level $level"
  exit 1
}

# pending rows of this script, keyed LEVEL.floorplan.ITEM
set handle [open $::env(PENDING)]
foreach line [split [read $handle] "\n"] {
  set words [regexp -inline -all {\S+} $line]
  if {[llength $words] > 0 && ![string match "#*" [lindex $words 0]]} {
    lappend pending_keys [lindex $words 0]
  }
}
close $handle

read_db $::env(ODB)
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set die_width [to_um [$die dx]]

# ports: side and layer of every pin
set north_pattern {^(col_data_i|col_fast_or_i|col_select_o|ts_query_o|ts_tag_o)\[}
set wrong_side {}
set wrong_layer {}
set unplaced {}
set port_x [dict create]
set port_layer [dict create]
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set pins [$bterm getBPins]
  if {[llength $pins] == 0} {
    lappend unplaced $name
    continue
  }
  set box [lindex [[lindex $pins 0] getBoxes] 0]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  dict set port_x $name [to_um $x]
  dict set port_layer $name [[$box getTechLayer] getName]
  set side [expr {$y >= [$die yMax] - $dbu ? "north" : ($y <= [$die yMin] + $dbu ? "south" : "side")}]
  set wanted [expr {[regexp $north_pattern $name] ? "north" : "south"}]
  if {$side ne $wanted} {
    lappend wrong_side "$name ($side)"
  }
}
result port_placed [expr {[llength $unplaced] == 0}] "[llength $unplaced] ports without a pin [lrange $unplaced 0 4]"
result pin_sides [expr {[llength $wrong_side] == 0}] \
  "matrix ports north, all others south, none east or west; wrong: [llength $wrong_side] [lrange $wrong_side 0 4]"

proc port_name {base index} {
  return "$base\[$index\]"
}

# macros by master
proc instances_matching {pattern} {
  set found {}
  foreach inst [$::block getInsts] {
    if {[string match $pattern [[$inst getMaster] getName]]} {
      lappend found $inst
    }
  }
  return [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} $found]
}

proc box_text {inst} {
  set box [$inst getBBox]
  return [format "%s %s (%.2f %.2f)" [$inst getName] [$inst getOrient] [to_um [$box xMin]] [to_um [$box yMin]]]
}

set scan_buffers [instances_matching RM_IHPSG13_1P_256x64*]
set banks [instances_matching RM_IHPSG13_2P_256x32*]
set partitions [instances_matching eoc_partition]

# every SRAM flush with the south edge of the core, pins facing north
set bad_macros {}
foreach inst [concat $scan_buffers $banks] {
  set box [$inst getBBox]
  if {[$inst getOrient] ne "MX" || [$box yMin] != [$core yMin] || [$inst getPlacementStatus] ni {FIRM LOCKED}} {
    lappend bad_macros [box_text $inst]
  }
}
result sram_placement [expr {[llength $bad_macros] == 0}] \
  "SRAMs flipped (MX), fixed and flush with the core's south edge; wrong: $bad_macros"

if {$level eq "eoc_partition"} {

  # macro row: scan buffer west, barrel banks centre and east, channels for the south pins
  set row_ok [expr {[llength $scan_buffers] == 1 && [llength $banks] == 2}]
  set channels {}
  if {$row_ok} {
    set row [concat $scan_buffers $banks]
    for {set index 1} {$index < 3} {incr index} {
      set west [[lindex $row [expr {$index - 1}]] getBBox]
      set east [[lindex $row $index] getBBox]
      lappend channels [to_um [expr {[$east xMin] - [$west xMax]}]]
    }
    foreach channel $channels {
      if {$channel < 60.0 || $channel > 100.0} {
        set row_ok 0
      }
    }
  }
  result macro_row $row_ok "scan buffer west of the two barrel banks, channels [lmap c $channels {format %.2f $c}] um (60 to 100)"

  # column bus pins 9.6 um apart, centred, on Metal4 (DR-11)
  set bus_ok 1
  set previous ""
  for {set row 0} {$row < 256} {incr row} {
    set name [port_name col_data_i $row]
    if {![dict exists $port_x $name]} {
      set bus_ok 0
      break
    }
    set x [dict get $port_x $name]
    if {$previous ne "" && abs($x - $previous - 9.6) > 0.001} {
      set bus_ok 0
    }
    if {[dict get $port_layer $name] ne "Metal4"} {
      set bus_ok 0
    }
    set previous $x
  }
  set first [dict get $port_x [port_name col_data_i 0]]
  set span_centre [expr {($first + $previous) / 2}]
  if {abs($span_centre - $die_width / 2) > 5.0} {
    set bus_ok 0
  }
  result column_bus $bus_ok [format "col_data_i at 9.6 um on Metal4 from %.2f to %.2f um, centre %.2f of %.2f" \
    $first $previous $span_centre [expr {$die_width / 2}]]

  # fast-OR and select of column c inside its 50 um slot, which starts 10 um west of the partition
  set slot_misses {}
  for {set column 0} {$column < 50} {incr column} {
    set low [expr {max(50.0 * $column - 10, 0)}]
    set high [expr {50.0 * $column + 40}]
    foreach base {col_fast_or_i col_select_o} {
      set name [port_name $base $column]
      set x [dict get $port_x $name]
      if {$x < $low || $x > $high || [dict get $port_layer $name] ne "Metal4"} {
        lappend slot_misses "$name at $x"
      }
    }
  }
  result column_slots [expr {[llength $slot_misses] == 0}] "fast-OR and select pins in their column slots; wrong: [lrange $slot_misses 0 4]"

  # time-stamp pins at the centre
  set stamp_misses {}
  foreach base {ts_query_o ts_tag_o} {
    for {set bit 0} {$bit < 8} {incr bit} {
      set x [dict get $port_x [port_name $base $bit]]
      if {abs($x - $die_width / 2) > 150.0} {
        lappend stamp_misses "[port_name $base $bit] at $x"
      }
    }
  }
  result stamp_pins [expr {[llength $stamp_misses] == 0}] "time-stamp pins within 150 um of the centre; wrong: $stamp_misses"

  # clk in the channel between the two barrel banks (DR-9)
  set clock_ok 0
  if {[llength $banks] == 2 && [dict exists $port_x clk]} {
    set low [to_um [[[lindex $banks 0] getBBox] xMax]]
    set high [to_um [[[lindex $banks 1] getBBox] xMin]]
    set clock_x [dict get $port_x clk]
    set clock_ok [expr {$clock_x > $low && $clock_x < $high}]
  }
  result clock_pin $clock_ok "clk at [dict get $port_x clk] um, between the barrel banks"

  # supply pins on TopMetal1, nothing on TopMetal2
  set supply_layers {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
      foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
          lappend supply_layers [[$box getTechLayer] getName]
        }
      }
    }
  }
  set supply_layers [lsort -unique $supply_layers]
  result supply_pins [expr {$supply_layers eq "TopMetal1"}] "supply pins on $supply_layers"
  set top_layer_limit Metal5
  set supply_layer_limit TopMetal1
} else {

  # partitions at x = 2500p + 10 um, R0, fixed, with channels of at most 20 um
  set partition_ok [expr {[llength $partitions] == 4}]
  set offsets {}
  foreach inst $partitions {
    set name [$inst getName]
    if {![regexp {u_partition([0-3])} $name -> index]} {
      set partition_ok 0
      continue
    }
    set x [to_um [[$inst getBBox] xMin]]
    lappend offsets [format "%s %.2f" $name $x]
    if {abs($x - (2500.0 * $index + 10)) > 0.01 || [$inst getOrient] ne "R0" || [$inst getPlacementStatus] ni {FIRM LOCKED}} {
      set partition_ok 0
    }
  }
  for {set index 1} {$index < [llength $partitions]} {incr index} {
    set west [[lindex $partitions [expr {$index - 1}]] getBBox]
    set east [[lindex $partitions $index] getBBox]
    set gap [to_um [expr {[$east xMin] - [$west xMax]}]]
    if {$gap > 20.0} {
      set partition_ok 0
    }
  }
  result partitions $partition_ok "partitions at 2500p + 10 um, R0, fixed: $offsets"

  # each north port directly over the partition pin that it feeds or reads (DR-8)
  set misaligned {}
  foreach inst $partitions {
    regexp {u_partition([0-3])} [$inst getName] -> index
    set origin [to_um [[$inst getBBox] xMin]]
    foreach {base width} {col_data_i 256 col_fast_or_i 50 col_select_o 50 ts_query_o 8 ts_tag_o 8} {
      for {set bit 0} {$bit < $width} {incr bit} {
        set iterm [$inst findITerm [port_name $base $bit]]
        if {$iterm eq "NULL"} {
          lappend misaligned "[$inst getName]/[port_name $base $bit] missing"
          continue
        }
        set pin_box [[lindex [[$iterm getMTerm] getMPins] 0] getGeometry]
        set pin_x [expr {$origin + [to_um [expr {([[lindex $pin_box 0] xMin] + [[lindex $pin_box 0] xMax]) / 2}]]}]
        set top_name [port_name $base [expr {$bit + $width * $index}]]
        if {![dict exists $port_x $top_name] || abs([dict get $port_x $top_name] - $pin_x) > 0.5} {
          lappend misaligned "$top_name"
        }
      }
    }
  }
  result north_over_partition [expr {[llength $misaligned] == 0}] \
    "north ports over their partition pins; off by more than 0.5 um: [llength $misaligned] [lrange $misaligned 0 4]"

  # a buffer of the north strip on every north port (DR-8)
  set strip_bottom [expr {max([[[lindex $partitions 0] getBBox] yMax], 0)}]
  set unbuffered {}
  foreach bterm [$block getBTerms] {
    if {![regexp $north_pattern [$bterm getName]]} {
      continue
    }
    set net [$bterm getNet]
    set buffered 0
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[string match sg13g2_buf_* [[$inst getMaster] getName]] && [lindex [$inst getLocation] 1] >= $strip_bottom} {
        set buffered 1
      }
    }
    if {!$buffered || [llength [$net getITerms]] != 1} {
      lappend unbuffered [$bterm getName]
    }
  }
  result north_strip [expr {[llength $unbuffered] == 0}] \
    "each north port meets one buffer in the strip above the partitions; wrong: [llength $unbuffered] [lrange $unbuffered 0 4]"

  # output buffer banks at the two ends of the south edge
  set ends_ok [expr {[llength $banks] == 2}]
  if {$ends_ok} {
    set boxes [lsort -integer -index 0 [lmap inst $banks {list [[$inst getBBox] xMin] [[$inst getBBox] xMax]}]]
    set site [[lindex [$block getRows] 0] getSite]
    set ends_ok [expr {[lindex $boxes 0 0] == [$core xMin] && [$core xMax] - [lindex $boxes 1 1] >= 0
                       && [$core xMax] - [lindex $boxes 1 1] < [$site getWidth]}]
  }
  result output_buffer $ends_ok "output buffer banks flush with the core's west and east edges"

  # IR drop sources on the TopMetal2 straps of their nets
  # The TopMetal2 pattern is set from the north strip, so a change of the band's height moves every
  # strap, and a source that sign-off finds on no wire of its net stops the IR drop check.
  set config signoff/eoc_top.toml
  set handle [open $config r]
  set text [read $handle]
  close $handle
  set off_strap {}
  set source_count 0
  foreach net_name {VDD VSS} {
    if {![regexp "sources\\.$net_name = \\\[(.*?)\n\\\]" $text -> list]} {
      error "no sources.$net_name in $config"
    }
    set boxes {}
    foreach swire [[$block findNet $net_name] getSWires] {
      foreach box [$swire getWires] {
        if {[$box getTechLayer] ne "NULL" && [[$box getTechLayer] getName] eq "TopMetal2"} {
          lappend boxes $box
        }
      }
    }
    foreach {match layer x y} [regexp -all -inline {\["(\w+)", ([0-9.]+), ([0-9.]+)\]} $list] {
      incr source_count
      set on 0
      foreach box $boxes {
        if {$layer eq "TopMetal2" && $x * $dbu >= [$box xMin] && $x * $dbu <= [$box xMax]
            && $y * $dbu >= [$box yMin] && $y * $dbu <= [$box yMax]} {
          set on 1
          break
        }
      }
      if {!$on} {
        lappend off_strap "$net_name ($x, $y)"
      }
    }
  }
  result power_sources [expr {$source_count > 0 && [llength $off_strap] == 0}] \
    "IR drop sources of $config on a TopMetal2 strap of their net: $source_count read, off a strap [llength $off_strap] [lrange $off_strap 0 3]"
  result clock_pin [expr {[dict exists $port_x clk] && abs([dict get $port_x clk] - $die_width / 2) < 100.0}] \
    "clk at [dict get $port_x clk] um, centre of the south edge"
  set top_layer_limit TopMetal1
  set supply_layer_limit TopMetal2
}

# signal pins within the level's routing layers
set limit_number [[$tech findLayer $top_layer_limit] getRoutingLevel]
set high_pins {}
dict for {name layer} $port_layer {
  if {[[$tech findLayer $layer] getRoutingLevel] > $limit_number} {
    lappend high_pins $name
  }
}
# Routed wires are held to the same layer by sign-off's routing check ([routing] top_layer), so only
# the pins are counted here.
result routing_layers [expr {[llength $high_pins] == 0}] \
  "signal pins up to $top_layer_limit: pins above [llength $high_pins]"

# supply straps within the level's supply layers
set supply_limit [[$tech findLayer $supply_layer_limit] getRoutingLevel]
set high_straps 0
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach shape [$swire getWires] {
      if {![$shape isVia] && [[$shape getTechLayer] getRoutingLevel] > $supply_limit} {
        incr high_straps
      }
    }
  }
}
result supply_layers [expr {$high_straps == 0}] "supply straps up to $supply_layer_limit: $high_straps above"

# keep-outs: no row under a macro, a soft blockage along each SRAM pin edge
set rows_under 0
foreach row [$block getRows] {
  set row_box [$row getBBox]
  foreach inst [concat $scan_buffers $banks $partitions] {
    set box [$inst getBBox]
    if {[$row_box xMin] < [$box xMax] && [$box xMin] < [$row_box xMax] && [$row_box yMin] < [$box yMax] && [$box yMin] < [$row_box yMax]} {
      incr rows_under
    }
  }
}
set guarded 0
foreach inst [concat $scan_buffers $banks] {
  set box [$inst getBBox]
  foreach blockage [$block getBlockages] {
    set area [$blockage getBBox]
    if {[$blockage isSoft] && [$area yMin] >= [$box yMax] && [$area yMin] <= [$box yMax] + 5 * $dbu && [$area xMin] <= [$box xMin] && [$area xMax] >= [$box xMax]} {
      incr guarded
      break
    }
  }
}
set srams [llength [concat $scan_buffers $banks]]
result keep_outs [expr {$rows_under == 0 && $guarded == $srams}] \
  "rows under macros $rows_under, SRAM pin edges with a soft blockage $guarded of $srams"

# utilization: standard cells (no filler, decap or tap) and macros over the core;
# at the top the core is the die's core less the partitions and the channels between them
set cell_area 0.0
set macro_area 0.0
set partition_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[to_um [$master getWidth]] * [to_um [$master getHeight]]}]
  if {[$master getName] eq "eoc_partition"} {
    set partition_area [expr {$partition_area + $area}]
  } elseif {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {![regexp {fill|decap|tap} [$master getName]]} {
    set cell_area [expr {$cell_area + $area}]
  }
}
set core_area [expr {[to_um [$core dx]] * [to_um [$core dy]]}]
if {$level eq "eoc_top"} {
  set first [[lindex $partitions 0] getBBox]
  set last [[lindex $partitions end] getBBox]
  set row_area [expr {[to_um [expr {[$last xMax] - [$first xMin]}]] * [to_um [expr {[$first yMax] - [$first yMin]}]]}]
  set core_area [expr {$core_area - $row_area}]
  set target 54.0
} else {
  set target 52.0
}
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]

# the floorplan sizes the core for the target after the clock tree and repair, so a placed
# database sits below it by the growth that the floorplan script allows for; the setting itself
# must equal the target
set stage [expr {[info exists ::env(STAGE)] ? $::env(STAGE) : "place"}]
set script flow/[expr {$level eq "eoc_top" ? "top" : "partition"}]/floorplan.tcl
set setting ""
if {[file exists $script]} {
  set handle [open $script]
  regexp {set target_utilization ([0-9.]+)} [read $handle] -> setting
  close $handle
}
# the top's core is set by the band and the partitions, so only the partition has the setting
if {$level eq "eoc_partition"} {
  result utilization_setting [expr {$setting ne "" && abs(100.0 * $setting - $target) < 0.01}] \
    "target_utilization in $script is [expr {$setting eq "" ? "missing" : $setting}], target [expr {$target / 100.0}]"
}
if {$stage eq "final"} {
  set low [expr {$target - 3.0}]
  set high [expr {$target + 3.0}]
} else {
  set low [expr {$target - 12.0}]
  set high $target
}
result utilization [expr {$utilization >= $low && $utilization <= $high}] \
  [format "%.1f%% at stage %s (cells %.0f um2, macros %.0f um2, core %.0f um2), expected %.0f%% to %.0f%% against the target of %.0f%%" \
    $utilization $stage $cell_area $macro_area $core_area $low $high $target]

# scan: every flop a scan flop except the first stage of a synchronizer
set plain_flops {}
set scan_flops 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match sg13g2_sdf* $master]} {
    incr scan_flops
  } elseif {[string match sg13g2_df* $master]} {
    if {![regexp {meta_q} [$inst getName]]} {
      lappend plain_flops [$inst getName]
    }
  }
}
result scan_flops [expr {[llength $plain_flops] == 0 && $scan_flops > 0}] \
  "$scan_flops scan flops, [llength $plain_flops] plain flops outside synchronizer first stages [lrange $plain_flops 0 4]"

# chains: each scan input reaches a scan flop's SI, each scan output is driven by one
set chain_ports 0
set stitched 0
foreach bterm [$block getBTerms] {
  if {![regexp {^scan_(in_i|out_o)\[} [$bterm getName]]} {
    continue
  }
  incr chain_ports
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    continue
  }
  # port, hold and repair buffers between the port and the chain are followed
  set nets [list $net]
  for {set index 0} {$index < [llength $nets] && $index < 20} {incr index} {
    set current [lindex $nets $index]
    foreach iterm [$current getITerms] {
      set inst [$iterm getInst]
      if {[string match sg13g2_buf_* [[$inst getMaster] getName]]} {
        foreach other [$inst getITerms] {
          set other_net [$other getNet]
          if {$other_net ne "NULL" && $other_net ni $nets && [[$other getMTerm] getSigType] eq "SIGNAL"} {
            lappend nets $other_net
          }
        }
      }
    }
  }
  set found 0
  foreach chain_net $nets {
    foreach iterm [$chain_net getITerms] {
      set pin [[$iterm getMTerm] getName]
      set master [[[$iterm getInst] getMaster] getName]
      if {($pin eq "SCD" || $pin eq "Q") && [string match sg13g2_sdf* $master] || $master eq "eoc_partition"} {
        set found 1
      }
    }
  }
  incr stitched $found
}
result scan_chains [expr {$chain_ports > 0 && $stitched == $chain_ports}] \
  "$stitched of $chain_ports scan ports reach a scan flop"

puts [format "utilization_pct %.1f" $utilization]
if {$failures > 0} {
  puts "FLOORPLAN CHECK FAIL ($failures failed, $open_items open)"
  exit 1
}
puts "FLOORPLAN CHECK PASS ($open_items open)"
