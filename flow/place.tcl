source flow/common.tcl

load_stage 4_pdn
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# target density a little above the cells' share of the free core, so that clusters stay spread
set free_area 0.0
foreach row [$block getRows] {
  set box [$row getBBox]
  set free_area [expr {$free_area + double([$box dx]) * [$box dy] / ($dbu * $dbu)}]
}
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
  }
}
set density [expr {min(0.9, $cell_area / $free_area + 0.15)}]
if {[info exists ::env(PLACE_DENSITY)]} {
  set density $::env(PLACE_DENSITY)
}
puts [format "cells %.0f um2 in %.0f um2 of rows (%.1f%%), placement density %.2f" \
  $cell_area $free_area [expr {100 * $cell_area / $free_area}] $density]

global_placement -timing_driven -routability_driven -density $density
if {$level eq "eoc_top"} {
  source flow/top/bank_registers.tcl
}

# ports, electrical repair and ties
estimate_parasitics -placement
buffer_ports -inputs -outputs

# scan chains go in after the port buffers, so that each scan port meets the end of its chain
if {[info exists ::env(SCAN_STITCH)] && $::env(SCAN_STITCH)} {
  source flow/scan_stitch.tcl
}

# ports that still meet no buffer get one here: buffer_ports skips inputs under case analysis
# (test_mode_i in the partition), and the scan ports had no load or driver before stitching
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getIoType] ne "INPUT" || [$bterm getSigType] ne "SIGNAL" || $net eq "NULL"} continue
  if {[$bterm getName] in $clock_ports} continue
  set loads [$net getITerms]
  if {[llength $loads] == 0} continue
  if {[llength $loads] == 1 && [string match sg13g2_buf_* [[[[lindex $loads 0] getInst] getMaster] getName]]} continue
  lassign [$bterm getFirstPinLocation] ok x y
  set name input_[string map {[ _ ] {}} [$bterm getName]]_buffer
  insert_buffer -buffer_cell sg13g2_buf_4 -net [$net getName] -buffer_name $name -net_name ${name}_net \
    -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
  puts "input buffer added on [$bterm getName]"
}

# Each tie load gets its own tie cell before the output ports are buffered. The top's pready is tied
# high, and its buffer went in at the driver of the one tie-high net, so that it drove all 291 tie-high
# loads (the output buffers' A_BM pins among them) over 1.6 mm. Sign-off measured a 6.1 ns slew there,
# which the flow's timer, taking the net as constant, did not repair.
repair_tie_fanout sg13g2_tielo/L_LO
repair_tie_fanout sg13g2_tiehi/L_HI
foreach inst [$block getInsts] {
  if {![string match sg13g2_tie* [[$inst getMaster] getName]]} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm isOutputSignal] && $net ne "NULL"
        && [llength [$net getITerms]] + [llength [$net getBTerms]] > 2} {
      error "tie cell [$inst getName] still drives [expr {[llength [$net getITerms]] + [llength [$net getBTerms]] - 1}] loads on [$net getName]"
    }
  }
}
if {$level eq "eoc_top"} {
  source flow/top/bank_ties.tcl
}

# the scan outputs were joined to their chains' last flops after buffer_ports, and a port driven by a
# tie cell meets no buffer either
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getIoType] ne "OUTPUT" || [$bterm getSigType] ne "SIGNAL" || $net eq "NULL"} continue
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    }
  }
  if {$driver eq "" || [string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} continue
  lassign [$bterm getFirstPinLocation] ok x y
  set name output_[string map {[ _ ] {}} [$bterm getName]]_buffer
  insert_buffer -buffer_cell sg13g2_buf_4 -net [$net getName] -buffer_name $name -net_name ${name}_net \
    -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
  puts "output buffer added on [$bterm getName]"
}

set repair_args {}
if {[info exists ::env(MAX_WIRE_LENGTH)]} {
  lappend repair_args -max_wire_length $::env(MAX_WIRE_LENGTH)
}
repair_design {*}$repair_args

# repair_design builds fanout trees from chains of the smallest buffer, which left the reset tree
# nine stages and 4 ns deep against the 3.7 ns that its input delay leaves, so timing repair sizes it
repair_timing -setup

detailed_placement
optimize_mirroring
check_placement -verbose
global_connect

write_stage 5_place
