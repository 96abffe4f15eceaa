source flow/common.tcl
source flow/parasitics.tcl

# the routed database, or its timing ECO
set ::clock_tree_built 1
set route_stage [expr {[info exists ::env(ROUTE_STAGE)] ? $::env(ROUTE_STAGE) : "8_route"}]
load_stage $route_stage
set block [ord::get_db_block]
set started [clock seconds]

# supply straps at the die's side edges
# The output buffer bank's macro grid runs its Metal5 straps over the bank and its halo, and the west
# bank stands flush with the core's west edge, so its eight straps ended on the die's west edge and the
# top's LEF view had supply pins on Metal5 there (make handoff, run 72), where the interface gives the
# supplies on TopMetal2 only. A strap on any layer but Metal1 (the rails, whose ends are in the
# integration notes) and the supply top layer that touches a side edge is cut back by 0.5 um. The
# west bank's VSS straps meet the west TopMetal1 edge strap in vias from x = 1 um, so no more can go,
# and no via may lie in the part cut off. The supply pins that the grid put on the strap ends (0.2 um
# wide at the edge) go with them.
proc trim_edge_straps {} {
  set ::edge_pins_removed 0
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set cut [expr {round(0.5 * [$block getDbUnitsPerMicron])}]
  set trimmed 0
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} continue
    set vias {}
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia]} {
          lappend vias [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
      }
    }
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia]} continue
        set layer [$box getTechLayer]
        if {[$layer getName] in [list Metal1 $::supply_top_layer]} continue
        lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x0 y0 x1 y1
        set west [expr {$x0 <= [$die xMin]}]
        set east [expr {$x1 >= [$die xMax]}]
        if {!$west && !$east} continue
        set new_x0 [expr {$west ? $x0 + $cut : $x0}]
        set new_x1 [expr {$east ? $x1 - $cut : $x1}]
        foreach via $vias {
          lassign $via vx0 vy0 vx1 vy1
          if {$vy1 > $y0 && $vy0 < $y1 && (($west && $vx0 < $new_x0) || ($east && $vx1 > $new_x1))} {
            error "a via of [$net getName] lies in the end of its [$layer getName] strap at the die edge"
          }
        }
        foreach bterm [$net getBTerms] {
          foreach bpin [$bterm getBPins] {
            foreach pin_box [$bpin getBoxes] {
              if {[$pin_box getTechLayer] ne $layer || [$pin_box yMin] >= $y1 || [$pin_box yMax] <= $y0} continue
              if {($west && [$pin_box xMin] < $new_x0) || ($east && [$pin_box xMax] > $new_x1)} {
                if {($west && [$pin_box xMax] > $new_x0) || ($east && [$pin_box xMin] < $new_x1)} {
                  error "a supply pin of [$net getName] lies partly on the end of its [$layer getName] strap"
                }
                odb::dbBox_destroy $pin_box
                incr ::edge_pins_removed
              }
            }
          }
        }
        odb::dbSBox_create $swire $layer $new_x0 $y0 $new_x1 $y1 [$box getWireShapeType]
        odb::dbSBox_destroy $box
        incr trimmed
      }
    }
  }
  puts "supply straps cut back from the die's side edges: $trimmed, with $::edge_pins_removed pins"
}
if {$level eq "eoc_top"} {
  trim_edge_straps
}

# database, DEF and netlist go out before extraction, which drops the router's patches
global_connect
write_stage 9_final
write_def $build_dir/9_final.def
set fillers [lsearch -all -inline $approved_cells sg13g2_fill_*]
write_verilog -remove_cells $fillers $build_dir/9_final.v

# parasitics
write_parasitics $build_dir/9_final

# timing
foreach corner {slow fast} {
  read_spef -corner $corner $build_dir/9_final_$corner.spef
}
constrain_tree
report_slack "extracted"
report_checks -path_delay max -scenes slow -group_path_count 5 -format end
report_checks -path_delay min -scenes fast -group_path_count 5 -format end
report_checks -path_delay max -scenes slow -group_path_count 3
report_checks -path_delay min -scenes fast -group_path_count 3
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area

# cell audit
set audit_arguments [list -approved $approved_file]
foreach master $sram_masters {
  lappend audit_arguments -macro $master
}
if {$level eq "eoc_top"} {
  lappend audit_arguments -macro eoc_partition
}
puts [exec tclsh scripts/audit_cells.tcl {*}$audit_arguments $build_dir/9_final.odb]
puts "elapsed [expr {[clock seconds] - $started}] s"
