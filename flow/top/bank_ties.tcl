# shared tie cells at the output buffer bank pins
# With one tie cell a load, about 250 ties stood along each bank's pin edge, filled the rows above it
# and pushed the read data registers and hold buffers away from the pins. Pins of one bank that lie
# within 24 um of each other (one bit column of the macro) now share a tie, at most eight to a tie.
set tie_reach [expr {24 * $dbu}]
set tie_fanout 8
set bank_ties [dict create]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![string match sg13g2_tie* $master]} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {![$iterm isOutputSignal] || $net eq "NULL"} continue
    set loads [lmap load [$net getITerms] {expr {$load eq $iterm ? [continue] : $load}}]
    if {[llength $loads] != 1 || [llength [$net getBTerms]] > 0} continue
    set load [lindex $loads 0]
    if {[[[$load getInst] getMaster] getName] ne $barrel_bank_master} continue
    lassign [$load getAvgXY] found x y
    if {!$found} {
      error "no shape for [[$load getInst] getName]/[[$load getMTerm] getName]"
    }
    dict lappend bank_ties "[[$load getInst] getName] $master" [list $x $inst $net $load]
  }
}

set ties_before 0
set ties_removed 0
dict for {key entries} $bank_ties {
  incr ties_before [llength $entries]
  set groups {}
  set group {}
  foreach entry [lsort -integer -index 0 $entries] {
    if {[llength $group] == $tie_fanout || ($group ne {} && [lindex $entry 0] - [lindex $group 0 0] > $tie_reach)} {
      lappend groups $group
      set group {}
    }
    lappend group $entry
  }
  lappend groups $group

  foreach group $groups {
    set kept_net [lindex $group 0 2]
    foreach entry [lrange $group 1 end] {
      lassign $entry x tie net load
      $load disconnect
      $load connect $kept_net
      odb::dbInst_destroy $tie
      odb::dbNet_destroy $net
      incr ties_removed
    }
  }
}
if {$ties_before == 0} {
  error "no tie cell drives an output buffer bank pin"
}
puts "bank ties: [expr {$ties_before - $ties_removed}] tie cells for $ties_before bank pins"
