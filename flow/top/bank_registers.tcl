# read data registers at the output buffer bank pins
# Global placement pulled each bank's read data registers towards the formatter at the band's centre,
# up to 1.5 mm from the data outputs, on a path that the SRAM's 5.57 ns access leaves little room for.
# Each register that a data output drives is placed over that pin in the first row above the bank.
set read_registers 0
foreach bank [$block getInsts] {
  if {[[$bank getMaster] getName] ne $barrel_bank_master} continue
  set box [$bank getBBox]
  set pin_row ""
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    if {[$row_box yMin] >= [$box yMax] && [$row_box xMin] <= [$box xMin] && [$row_box xMax] >= [$box xMax]
        && ($pin_row eq "" || [$row_box yMin] < [[$pin_row getBBox] yMin])} {
      set pin_row $row
    }
  }
  if {$pin_row eq ""} {
    error "no row spans [$bank getName] above it"
  }
  set row_box [$pin_row getBBox]
  set site_width [[$pin_row getSite] getWidth]
  set count 0
  foreach iterm [$bank getITerms] {
    set net [$iterm getNet]
    if {![$iterm isOutputSignal] || $net eq "NULL"} continue
    lassign [$iterm getAvgXY] found pin_x pin_y
    foreach load [$net getITerms] {
      set register [$load getInst]
      if {$load eq $iterm || ![[$register getMaster] isSequential]} continue
      set width [[$register getMaster] getWidth]
      set x [expr {[$row_box xMin] + (($pin_x - $width / 2 - [$row_box xMin]) / $site_width) * $site_width}]
      set x [expr {max([$row_box xMin], min([$row_box xMax] - $width, $x))}]
      $register setLocation $x [$row_box yMin]
      $register setOrient [$pin_row getOrient]
      $register setPlacementStatus PLACED
      incr count
    }
  }
  if {$count != 32} {
    error "[$bank getName] drives $count registers from its data outputs, not 32"
  }
  incr read_registers $count

  # The clock gate of those registers stood at the formatter, 4 mm from them, which made them the
  # latest sinks of the register tree and the tree's balance delayed every other register to match.
  # The gate is placed at the middle of the bank, in the same row.
  set gates {}
  foreach iterm [$bank getITerms] {
    set net [$iterm getNet]
    if {![$iterm isOutputSignal] || $net eq "NULL"} continue
    foreach load [$net getITerms] {
      set register [$load getInst]
      if {$load eq $iterm || ![[$register getMaster] isSequential]} continue
      foreach pin [$register getITerms] {
        if {[[$pin getMTerm] getName] ne "CLK" || [$pin getNet] eq "NULL"} continue
        foreach driver [[$pin getNet] getITerms] {
          if {[$driver isOutputSignal] && [$driver getInst] ni $gates} {
            lappend gates [$driver getInst]
          }
        }
      }
    }
  }
  if {[llength $gates] != 1 || ![string match sg13g2_*lgcp* [[[lindex $gates 0] getMaster] getName]]} {
    error "the read data registers of [$bank getName] are clocked by [llength $gates] cells, not one clock gate"
  }
  set gate [lindex $gates 0]
  set x [expr {([$box xMin] + [$box xMax] - [[$gate getMaster] getWidth]) / 2}]
  set x [expr {[$row_box xMin] + (($x - [$row_box xMin]) / $site_width) * $site_width}]
  $gate setLocation $x [$row_box yMin]
  $gate setOrient [$pin_row getOrient]
  $gate setPlacementStatus PLACED
}
puts "bank read data registers: $read_registers placed at their pins, with their clock gates"
