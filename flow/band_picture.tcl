read_db $::env(ODB)
set_thread_count 4
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set out $::env(OUT)

proc microns {value} {
  return [expr {double($value) / $::dbu}]
}

# banks and partitions
set bank_boxes {}
set partition_bottom {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  set box [$inst getBBox]
  if {$master eq "RM_IHPSG13_2P_256x32_c2_bm_bist"} {
    lappend bank_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  } elseif {$master eq "eoc_partition"} {
    lappend partition_bottom [$box yMin]
  }
}
if {[llength $bank_boxes] != 2} {
  error "expected 2 output buffer banks, found [llength $bank_boxes]"
}
if {![llength $partition_bottom]} {
  error "no eoc_partition instance in $::env(ODB)"
}
set grid [$block getGCellGrid]
if {$grid eq "NULL"} {
  error "$::env(ODB) holds no global route gcell grid"
}
set bank_boxes [lsort -integer -index 0 $bank_boxes]
set partition_y0 [tcl::mathfunc::min {*}$partition_bottom]

# band centre, 2400 um wide, and each bank with 300 um beside it, from the die edge to the partitions
set die [$block getDieArea]
set centre [expr {([$die xMin] + [$die xMax]) / 2}]
set half_width [expr {1200 * $dbu}]
set margin [expr {300 * $dbu}]
set areas [dict create band [list [microns [expr {max([$die xMin], $centre - $half_width)}]] [microns [$die yMin]] \
  [microns [expr {min([$die xMax], $centre + $half_width)}]] [microns $partition_y0]]]
foreach box $bank_boxes side {west_bank east_bank} {
  lassign $box x0 y0 x1 y1
  dict set areas $side [list [microns [expr {max([$die xMin], $x0 - $margin)}]] [microns [$die yMin]] \
    [microns [expr {min([$die xMax], $x1 + $margin)}]] [microns $partition_y0]]
}
set area [dict get $areas band]
dict for {name box} $areas {
  puts [format "picture area %s %.1f %.1f %.1f %.1f um" $name {*}$box]
}

# highlight groups
# The GUI fills highlight groups 0 to 3 in green, yellow, cyan and magenta. The banks belong to
# the output formatter by name but are left out, as they would cover half of the picture.
set groups {
  0 green "final concentrator" {u_final_concentrator*}
  1 yellow "output formatter" {u_output_formatter*}
  2 cyan "receive buffers" {g_stream*}
  3 magenta "configuration crossing" {u_config_crossing* column_mask_shadow*}
}
set counts [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} continue
  set name [$inst getName]
  foreach {group colour title patterns} $groups {
    set hit 0
    foreach pattern $patterns {
      set hit [expr {$hit || [string match $pattern $name]}]
    }
    if {$hit} {
      gui::highlight_inst $name $group
      dict incr counts $group
      break
    }
  }
}

# legend at the west end of the band picture
set legend_x [expr {[lindex $area 0] + 10}]
set legend_top [lindex $area 3]
set legend_rows [lmap row {1 2 3 4} {expr {$legend_top - 22 * $row}}]
foreach {group colour title patterns} $groups legend_y $legend_rows {
  if {![dict exists $counts $group]} {
    error "no cell matches $patterns"
  }
  set text "$title ([dict get $counts $group] cells)"
  puts "$colour: $text, [join $patterns {, }]"
  add_label -position [list $legend_x $legend_y] -anchor "left center" -color $colour -size 12 $text
}

# cells and routing
# Supply nets are hidden and the signal layers dimmed, since at full colour the channel above the
# banks is solid Metal3 and Metal5 and covers the highlights.
gui::set_display_controls "Instances/Physical/Fill cell" visible false
gui::set_display_controls "Misc/Instances/Pins" visible false
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
foreach {layer colour} {Metal2 #345034 Metal3 #503440 Metal4 #284450 Metal5 #444058 TopMetal1 #484848} {
  gui::set_display_controls "Layers/$layer" color $colour
}
dict for {name box} $areas {
  save_image -area $box -width 2000 ${out}_$name.png
}

# congestion
# The map is the gcell grid that the last global route of the flow saved in the database, read back
# without routing again. In 7_groute and 8_route that is the last incremental route of the global
# route stage, in 8_eco and 9_final the ECO's incremental route. On a detail-routed database
# global_route routes no net, takes the wires for blockages and replaces the saved grid. Usage in
# the grid includes blockages and layer adjustments, so Metal3, which the SRAM obstructs, shows full
# over the banks.
gui::clear_highlights -1
gui::clear_labels
gui::set_display_controls "Nets/*" visible false
gui::set_display_controls "Layers/*" visible false
gui::set_display_controls "Heat Maps/Routing Congestion" visible true
gui::set_heatmap Routing ShowLegend 1
foreach {layer suffix} {"" "" Metal3 _Metal3 Metal5 _Metal5} {
  gui::set_heatmap Routing Layer $layer
  gui::set_heatmap Routing rebuild
  dict for {name box} $areas {
    save_image -area $box -width 2000 ${out}_${name}_congestion$suffix.png
  }
}

# gcell usage over and above the banks
set grid_x [$grid getGridX]
set grid_y [$grid getGridY]
set centres_x [lmap left [lrange $grid_x 0 end-1] right [lrange $grid_x 1 end] {expr {($left + $right) / 2}}]
set centres_y [lmap low [lrange $grid_y 0 end-1] high [lrange $grid_y 1 end] {expr {($low + $high) / 2}}]
proc gcell_usage {layer x0 y0 x1 y1} {
  set usage 0.0
  set capacity 0.0
  set peak 0.0
  set full 0
  set count 0
  set x 0
  foreach centre_x $::centres_x {
    set y 0
    foreach centre_y $::centres_y {
      if {$centre_x > $x0 && $centre_x < $x1 && $centre_y > $y0 && $centre_y < $y1} {
        set cell_usage [$::grid getUsage $layer $x $y]
        set cell_capacity [$::grid getCapacity $layer $x $y]
        set usage [expr {$usage + $cell_usage}]
        set capacity [expr {$capacity + $cell_capacity}]
        if {$cell_capacity > 0} {
          set peak [expr {max($peak, $cell_usage / $cell_capacity)}]
          if {$cell_usage >= $cell_capacity} {
            incr full
          }
        }
        incr count
      }
      incr y
    }
    incr x
  }
  return [format "%5.1f%% mean, %5.1f%% peak, %d of %d gcells full" [expr {100 * $usage / max($capacity, 1)}] \
    [expr {100 * $peak}] $full $count]
}
set tech [ord::get_db_tech]
foreach box $bank_boxes side {west east} {
  lassign $box x0 y0 x1 y1
  foreach layer {Metal3 Metal5} {
    foreach {region low high} [list "over the bank" $y0 $y1 "bank to partitions" $y1 $partition_y0] {
      puts [format "%s bank %s %-20s %s" $side $layer $region [gcell_usage [$tech findLayer $layer] $x0 $low $x1 $high]]
    }
  }
}

# overflow over the die
# Usage and capacity both include the blockage, so their difference is the overflow. The grid adds
# the two edge directions of a layer together, so a wrong-way overflow can hide in it: with Metal3
# and Metal5 derated by 0.85 the sums matched the router's table on the horizontal layers and came
# out up to 7% below it on the vertical ones.
set total_overflow 0
foreach layer [$tech getLayers] {
  if {[$layer getRoutingLevel] == 0} continue
  set overflow 0
  for {set x 0} {$x < [llength $grid_x]} {incr x} {
    for {set y 0} {$y < [llength $grid_y]} {incr y} {
      set overflow [expr {$overflow + max(0, [$grid getUsage $layer $x $y] - [$grid getCapacity $layer $x $y])}]
    }
  }
  puts [format "%-10s overflow %.0f" [$layer getName] $overflow]
  set total_overflow [expr {$total_overflow + $overflow}]
}
puts [format "total global route overflow %.0f" $total_overflow]
