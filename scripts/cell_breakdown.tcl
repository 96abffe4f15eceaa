proc stop {message} {
  puts "CELL BREAKDOWN FAIL: $message"
  exit 1
}

if {![info exists ::env(ODB)] || $::env(ODB) eq ""} {
  stop "ODB is not set"
}
set odb $::env(ODB)
if {![file readable $odb]} {
  stop "missing file $odb"
}
if {[catch {read_db $odb} message]} {
  stop "can't read $odb: $message"
}
set block [ord::get_db_block]
if {$block eq "NULL"} {
  stop "$odb holds no block"
}
set dbu [$block getDbUnitsPerMicron]

# classes in the order of the table, grouped by what put the cells there
set classes {
  synthesis {
    "synthesized flops"
    "synthesized clock gates"
    "synthesized combinational"
  }
  flow {
    "scan enable tree"
    "clock tree buffers"
    "clock tree dummy loads"
    "hold buffers"
    "port buffers"
    "strip buffers"
    "repair buffers"
    "repair gate clones"
    "tie cells"
    "antenna diodes"
  }
  physical {
    "tap cells"
    "fillers"
    "decaps"
  }
  macros {
    "SRAMs"
    "hardened blocks"
  }
}

# rules: class, source, instance name (regexp), masters (globs)
# An instance takes the first rule that matches both its name and its master. The buffer classes
# are told apart by the names that the flow's commands give, so their rules come before the rules
# that look at the master alone.
set rules {
  {"clock tree buffers" "clock_tree_synthesis" {^clkbuf_} {sg13g2_buf_*}}
  {"clock tree buffers" "clock_tree_synthesis delay buffers" {^delaybuf_\d+_} {sg13g2_buf_*}}
  {"clock tree buffers" "top far-leaf buffers" {^clkleaf\d*$} {sg13g2_buf_*}}
  {"clock tree buffers" "top register tree balance" {^clkskew\d*$} {sg13g2_buf_*}}
  {"clock tree buffers" "top trunk and balance" {^clk_(trunk_.+|register_head|delay_\d+)$} {sg13g2_buf_*}}
  {"clock tree buffers" "ECO trunk balance" {^clk_rebalance_\d+$} {sg13g2_buf_*}}
  {"clock tree dummy loads" "clock_tree_synthesis" {^clkload\d+$} {sg13g2_inv_* sg13g2_buf_*}}
  {"hold buffers" "repair_timing -hold" {^hold\d+$} {sg13g2_buf_*}}
  {"hold buffers" "ECO hold buffers" {^eco_hold\d*$} {sg13g2_buf_*}}
  {"port buffers" "buffer_ports" {^(input|output)\d+$} {sg13g2_buf_*}}
  {"port buffers" "placement port buffers" {^(input|output)_.+_buffer\d*$} {sg13g2_buf_*}}
  {"strip buffers" "top floorplan" {^strip_.+_buffer\d*$} {sg13g2_buf_*}}
  {"scan enable tree" "scan stitching" {^scan_enable_\d+_\d+(_\d+)?_buffer$} {sg13g2_buf_*}}
  {"repair buffers" "timing-driven global_placement" {^place\d+$} {sg13g2_buf_*}}
  {"repair buffers" "repair_design" {^(fanout|wire|load_slew|max_cap|max_length)\d+$} {sg13g2_buf_*}}
  {"repair buffers" "repair_timing" {^(rebuffer|split)\d+$} {sg13g2_buf_*}}
  {"repair buffers" "ECO capacitance split" {^eco_split\d*$} {sg13g2_buf_*}}
  {"repair gate clones" "repair_timing" {^clone\d+$} {sg13g2_*}}
  {"antenna diodes" "repair_antennas" {^ANTENNA_\d+$} {sg13g2_antenna*}}
  {"antenna diodes" "top partition pin diodes" {^partition_diode_\d+$} {sg13g2_antenna*}}
  {"tie cells" "synthesis and repair_tie_fanout" {} {sg13g2_tie*}}
  {"fillers" "filler_placement" {^FILLER_} {sg13g2_fill_*}}
  {"decaps" "filler_placement" {^(FILLER|DECAP)_} {sg13g2_decap_*}}
  {"SRAMs" "RTL" {} {RM_IHPSG13_*}}
  {"hardened blocks" "RTL" {} {eoc_partition}}
  {"synthesized flops" "synthesis and scan replacement" {} {sg13g2_df* sg13g2_sdf*}}
  {"synthesized clock gates" "RTL clock_gate" {} {sg13g2_slgcp_*}}
  {"synthesized combinational" "synthesis" {^_\d+_$} {sg13g2_*}}
}

set class_names {}
foreach {group names} $classes {
  foreach class $names {
    lappend class_names $class
    dict set counts $class 0
    dict set areas $class 0.0
  }
}

# classify
set unknown {}
set unplaced {}
set instance_count 0
set instance_area 0.0
set details {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [$inst getMaster]
  set master_name [$master getName]
  set area [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
  incr instance_count
  set instance_area [expr {$instance_area + $area}]
  if {[$inst getPlacementStatus] in {NONE UNPLACED}} {
    lappend unplaced $name
  }

  # tap cells are matched by their LEF class, because the kit has no tap cell to name
  set found ""
  if {[$master getType] eq "CORE_WELLTAP"} {
    set found [list "tap cells" "tapcell"]
  } else {
    foreach rule $rules {
      lassign $rule class source pattern masters
      if {![regexp -- $pattern $name]} continue
      foreach glob $masters {
        if {[string match $glob $master_name]} {
          set found [list $class $source]
          break
        }
      }
      if {$found ne ""} break
    }
  }
  if {$found eq ""} {
    lappend unknown "$name ($master_name)"
    continue
  }

  lassign $found class source
  dict incr counts $class
  dict set areas $class [expr {([dict exists $areas $class] ? [dict get $areas $class] : 0.0) + $area}]
  dict incr details [list $class $source $master_name]
}

if {[llength $unplaced]} {
  stop "[llength $unplaced] instances are not placed, first [lindex $unplaced 0]"
}
if {[llength $unknown]} {
  foreach entry [lrange $unknown 0 19] {
    puts "no class: $entry"
  }
  stop "[llength $unknown] instances fall in no class, first [lindex $unknown 0]"
}

# table
proc thousands {value} {
  set text [format %.0f $value]
  while {[regsub {^(-?\d+)(\d{3})} $text {\1,\2} text]} {}
  return $text
}

proc table_line {} {
  return [format "%-34s  %10s  %12s" [string repeat = 34] [string repeat = 10] [string repeat = 12]]
}

proc row {label count area} {
  puts [format "%-34s  %10s  %12s" $label [thousands $count] [thousands $area]]
}

puts "level [$block getName]"
puts "database $odb"
puts ""
puts [table_line]
puts [format "%-34s  %10s  %12s" class cells "area (um2)"]
puts [table_line]
set sum_count 0
set sum_area 0.0
foreach {group names} $classes {
  set group_count 0
  set group_area 0.0
  foreach class $names {
    row $class [dict get $counts $class] [dict get $areas $class]
    incr group_count [dict get $counts $class]
    set group_area [expr {$group_area + [dict get $areas $class]}]
  }
  dict set group_counts $group $group_count
  dict set group_areas $group $group_area
  incr sum_count $group_count
  set sum_area [expr {$sum_area + $group_area}]
  if {$group eq "flow"} {
    puts [table_line]
    row "standard cells without fill" [expr {[dict get $group_counts synthesis] + $group_count}] \
      [expr {[dict get $group_areas synthesis] + $group_area}]
    puts [table_line]
  }
}
puts [table_line]
row "all instances" $sum_count $sum_area
puts [table_line]

# sources and masters of each class
puts ""
puts [format "%-26s  %-34s  %-36s  %8s" class source master cells]
foreach class $class_names {
  foreach key [lsort [dict keys $details]] {
    lassign $key detail_class source master_name
    if {$detail_class eq $class} {
      puts [format "%-26s  %-34s  %-36s  %8d" $class $source $master_name [dict get $details $key]]
    }
  }
}
puts ""

if {$sum_count != $instance_count} {
  stop "the classes hold $sum_count instances, the block $instance_count"
}
if {abs($sum_area - $instance_area) > 0.01} {
  stop [format "the classes hold %.2f um2, the block %.2f um2" $sum_area $instance_area]
}
puts "CELL BREAKDOWN PASS: [$block getName], $instance_count instances in [llength $class_names] classes"
