# antenna diodes on the partitions' nets
# The partition view carries no antenna areas, so check_antennas and repair_antennas cannot judge
# a net that crosses the partition's edge. Every partition input gets a diode beside its pin, and
# every gate that a partition output drives gets one beside its input.
set partition_diode sg13g2_antennanp
if {$partition_diode ni $approved_cells} {
  error "$partition_diode is not in [file tail $approved_file]"
}
set partition_diode_master [[ord::get_db] findMaster $partition_diode]
set partition_block [ord::get_db_block]

set partition_diode_sites {}
foreach partition [$partition_block getInsts] {
  if {[[$partition getMaster] getName] ne "eoc_partition"} continue
  foreach iterm [$partition getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    if {[$iterm isInputSignal]} {
      lassign [$iterm getAvgXY] ok x y
      lappend partition_diode_sites [list $net $x $y]
    } elseif {[$iterm isOutputSignal]} {
      foreach load [$net getITerms] {
        set gate [$load getInst]
        if {![$load isInputSignal] || [[$gate getMaster] getName] eq "eoc_partition"} continue
        lassign [$gate getLocation] x y
        lappend partition_diode_sites [list $net [expr {$x + [[$gate getMaster] getWidth]}] $y]
      }
    }
  }
}
if {![llength $partition_diode_sites]} {
  error "no net crosses a partition's edge"
}

# placed where asked and legalized below
# The strip buffers' nets and the clock trunk are dont_touch, which odb enforces on connect, so
# each net is released for its diode and held again.
set partition_diode_count 0
foreach site $partition_diode_sites {
  lassign $site net x y
  set antenna [odb::dbInst_create $partition_block $partition_diode_master partition_diode_[incr partition_diode_count]]
  $antenna setLocation $x $y
  $antenna setPlacementStatus PLACED
  set held [$net isDoNotTouch]
  $net setDoNotTouch 0
  [$antenna findITerm A] connect $net
  $net setDoNotTouch $held
}
puts "partition diodes: $partition_diode_count"

global_connect
detailed_placement
check_placement -verbose
