# usage: ODB=database REPORT=file openroad -exit -no_init scripts/band_crossing.tcl
# Counts the top's signal nets whose pins lie on both sides of a cut line across the output buffer
# banks, by group. The cuts are the middle of each bank and the centre between them.

read_db $::env(ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc microns {value} {
  return [format %.1f [expr {double($value) / $::dbu}]]
}

# banks
set banks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "RM_IHPSG13_2P_256x32_c2_bm_bist"} {
    lappend banks $inst
  }
}
if {[llength $banks] != 2} {
  error "expected 2 output buffer banks, found [llength $banks]"
}
set boxes [lsort -integer -index 0 [lmap inst $banks {
  set box [$inst getBBox]
  list [$box xMin] [$box xMax] [$box yMin] [$box yMax]
}]]
lassign [lindex $boxes 0] west_x0 west_x1 bank_y0 bank_y1
lassign [lindex $boxes 1] east_x0 east_x1
set cuts [dict create \
  west_bank [expr {($west_x0 + $west_x1) / 2}] \
  centre [expr {($west_x1 + $east_x0) / 2}] \
  east_bank [expr {($east_x0 + $east_x1) / 2}]]

# groups, first match wins
set groups {
  clock_reset {^(clk|pclk|rst_n|presetn)$ ^clk|clknet|clkbuf|clkload|delaybuf|balance|trunk|_clk$|gclk reset|rst_n}
  masks_shadows {mask config_crossing apb_registers\.(?!.*count)}
  streams_credits {stream|g_stream|receiver|head_|pop}
  formatter_banks {output_formatter|u_bank|ser_}
  counters_readback {hit_counters|snapshot|count|prdata|hit_words}
  window_hold {window|partition_close|partition_ts|hold}
  scan {scan_}
}

proc group_of {names} {
  foreach {group patterns} $::groups {
    foreach pattern $patterns {
      foreach name $names {
        if {[regexp -- $pattern $name]} {
          return $group
        }
      }
    }
  }
  return other
}

# Synthesis and repair cells carry no module name, so a net between them takes the names of the
# registers, macros and ports that it reaches through at most four such cells.
proc anonymous {inst} {
  return [regexp {^(_\d+_|(rebuffer|hold|wire|max_length|split|input|output|place|clone|load_slew|gate)\d+)$} [$inst getName]]
}

proc reached_names {net} {
  set names {}
  set seen [dict create [$net getId] 1]
  set front [list $net]
  for {set depth 0} {$depth < 5 && $front ne {}} {incr depth} {
    set next {}
    foreach current $front {
      foreach bterm [$current getBTerms] {
        lappend names [$bterm getName]
      }
      foreach iterm [$current getITerms] {
        set inst [$iterm getInst]
        if {![anonymous $inst]} {
          lappend names [$inst getName]
          continue
        }
        foreach other [$inst getITerms] {
          set other_net [$other getNet]
          if {$other_net ne "NULL" && [$other_net getSigType] eq "SIGNAL" && ![dict exists $seen [$other_net getId]]} {
            dict set seen [$other_net getId] 1
            lappend next $other_net
          }
        }
      }
    }
    if {$names ne {}} {
      return $names
    }
    set front $next
  }
  return $names
}

set counts [dict create]
set crossing_any 0
set examples [dict create]
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL"} {
    continue
  }
  set xs {}
  set names [list [$net getName]]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set box [$inst getBBox]
    if {[[$inst getMaster] isBlock]} {
      lassign [$iterm getAvgXY] found x y
      if {!$found} {
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
      }
    } else {
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
    }
    lappend xs $x
    if {[$iterm isOutputSignal]} {
      set names [linsert $names 0 [$inst getName]]
    }
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
  }
  if {[llength $xs] < 2} {
    continue
  }
  set low [tcl::mathfunc::min {*}$xs]
  set high [tcl::mathfunc::max {*}$xs]
  set crossed 0
  set group ""
  dict for {cut x} $cuts {
    if {$low < $x && $high > $x} {
      if {$group eq ""} {
        set group [group_of $names]
        if {$group eq "other"} {
          set group [group_of [reached_names $net]]
        }
      }
      dict incr counts "$group $cut"
      set crossed 1
    }
  }
  if {$crossed} {
    incr crossing_any
    dict incr counts "$group any"
    if {[llength [dict get [dict merge [dict create $group {}] $examples] $group]] < 3} {
      dict lappend examples $group [$net getName]
    }
  }
}

set report [open $::env(REPORT) w]
puts $report "# nets of [file tail $::env(ODB)] with pins on both sides of a cut"
puts $report "# cuts (um): west_bank [microns [dict get $cuts west_bank]], centre [microns [dict get $cuts centre]],\
  east_bank [microns [dict get $cuts east_bank]]; banks [microns $west_x0] to [microns $east_x1], y [microns $bank_y0] to [microns $bank_y1]"
puts $report [format "%-18s %10s %8s %10s %6s" group west_bank centre east_bank any]
set totals [dict create]
foreach group [concat [dict keys $groups] other] {
  set row {}
  foreach cut {west_bank centre east_bank any} {
    set value [expr {[dict exists $counts "$group $cut"] ? [dict get $counts "$group $cut"] : 0}]
    lappend row $value
    dict incr totals $cut $value
  }
  puts $report [format "%-18s %10d %8d %10d %6d" $group {*}$row]
}
puts $report [format "%-18s %10d %8d %10d %6d" total {*}[lmap cut {west_bank centre east_bank any} {dict get $totals $cut}]]
foreach group [dict keys $examples] {
  puts $report "example $group: [join [dict get $examples $group] {, }]"
}
close $report
if {$crossing_any != [dict get $totals any]} {
  error "group counts do not add up"
}
