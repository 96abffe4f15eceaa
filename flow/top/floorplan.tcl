source flow/common.tcl

read_lefs
read_libraries

read_verilog $build_dir/1_synth.v
link_design $level
read_sdc $sdc_file

# buffers that abc put in are sized again by repair_design
remove_buffers

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc to_dbu {microns} {
  return [expr {int(round($microns * $::dbu))}]
}

proc to_microns {value} {
  return [expr {double($value) / $::dbu}]
}

# site and masters
foreach lib [$db getLibs] {
  set site [$lib findSite CoreSite]
  if {$site ne "NULL"} {
    break
  }
}
set row_height [$site getHeight]
set site_width [$site getWidth]

set partitions [dict create]
set banks {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master eq "eoc_partition" && [regexp {u_partition(\d+)$} [$inst getName] -> index]} {
    dict set partitions $index $inst
  } elseif {$master eq $barrel_bank_master} {
    lappend banks $inst
  }
}
if {[dict size $partitions] != 4 || [llength $banks] != 2} {
  error "expected 4 partitions and 2 output buffer banks, found [dict size $partitions] and [llength $banks]"
}
set banks [lsort -command {apply {{a b} {string compare -nocase [$a getName] [$b getName]}}} $banks]
set partition_master [[dict get $partitions 0] getMaster]
set bank_master [[lindex $banks 0] getMaster]

# sizes
# partition p sits under sub-matrix p at 2500p + 10 um, so the channels between partitions are 20 um
set die_width [to_dbu 10000]
set partition_pitch [to_dbu 2500]
set partition_margin [to_dbu 10]
set partition_width [$partition_master getWidth]
set partition_height [$partition_master getHeight]
set channel [expr {$partition_pitch - $partition_width}]
if {$channel < 0 || $channel > [to_dbu 20]} {
  error "partition width [to_microns $partition_width] um leaves a channel of [to_microns $channel] um"
}

# band: the output buffer banks, their halo and the rows above them
# The last of the rows above the banks is removed below, so with three of them the banks keep two rows
# for their read data registers, tie cells and hold buffers. With one such row global routing
# overflowed and the tree stage missed setup by up to 2.3 ns (runs/fifth_pass.rst).
set bank_width [$bank_master getWidth]
set bank_height [$bank_master getHeight]
set bank_halo [to_dbu 10]
set rows_above_banks $::env(ROWS_ABOVE_BANKS)
set strip_rows 3
set band_rows [expr {($bank_height + $bank_halo + $row_height - 1) / $row_height + $rows_above_banks}]
set band_height [expr {$band_rows * $row_height}]
# The core stands one row inside the die in y, so that the outer rails and their vias stay on it.
set core_margin $row_height
set partition_y [expr {$core_margin + $band_height}]
# A row of space between the partitions and the strip leaves the strip's TopMetal1 stubs long enough to
# carry the grid, and room for the wires from the buffers down to the partition pins.
set strip_gap $row_height
set strip_y [expr {$core_margin + (($partition_y - $core_margin + $partition_height + $strip_gap + $row_height - 1) / $row_height) * $row_height}]
set core_top [expr {$strip_y + $strip_rows * $row_height}]
set die_height [expr {$core_top + $core_margin}]

puts "die [to_microns $die_width] x [to_microns $die_height] um, band [to_microns $band_height] um, strip from [to_microns $strip_y] um"

initialize_floorplan \
  -die_area [list 0 0 [to_microns $die_width] [to_microns $die_height]] \
  -core_area [list 0 [to_microns $core_margin] [to_microns $die_width] [to_microns $core_top]] \
  -site CoreSite

# tracks on the cells' grid
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0

# partitions
dict for {index inst} $partitions {
  set x [expr {$index * $partition_pitch + $partition_margin}]
  place_macro -macro_name [$inst getName] -location [list [to_microns $x] [to_microns $partition_y]] -orientation R0 -exact
}

# output buffer banks at the two ends of the band, pins facing north
# Nothing but their own buses reaches a bank at the end of the band, so the streams, the configuration
# and the formatter's output run east-west through the band's middle with no macro to cross.
set core [$block getCoreArea]
set bank_west_x [$core xMin]
set bank_east_x [expr {(([$core xMax] - $bank_width) / $site_width) * $site_width}]
foreach inst $banks x [list $bank_west_x $bank_east_x] {
  place_macro -macro_name [$inst getName] -location [list [to_microns $x] [to_microns $core_margin]] -orientation MX -exact
}
foreach inst [concat [dict values $partitions] $banks] {
  $inst setPlacementStatus FIRM
}

# rows only in the band and the strip, cut around the banks and their halo
# The band's last row stops one row short of the partitions: a Metal1 rail on the row edge that meets
# their south edge overlapped their obstructions (four shorts at sign-off), and the grid generator cut
# that VDD rail under each partition, which left the cells of the last row fed only from the channels
# (7.95% VDD drop in run 18).
set keepouts [list \
  [list [$core xMin] [expr {$bank_west_x + $bank_width + $bank_halo}]] \
  [list [expr {$bank_east_x - $bank_halo}] [$core xMax]]]
set keepout_y1 [expr {$core_margin + $bank_height + $bank_halo}]
foreach row [$block getRows] {
  set box [$row getBBox]
  set y [$box yMin]
  if {$y >= $partition_y - $row_height && $y < $strip_y} {
    odb::dbRow_destroy $row
    continue
  }
  if {$y >= $keepout_y1} {
    continue
  }
  set name [$row getName]
  set orient [$row getOrient]
  set x0 [expr {[lindex $keepouts 0 1] + $site_width - 1}]
  set x0 [expr {($x0 / $site_width) * $site_width}]
  set x1 [expr {([lindex $keepouts 1 0] / $site_width) * $site_width}]
  odb::dbRow_destroy $row
  odb::dbRow_create $block $name $site $x0 $y $orient HORIZONTAL [expr {($x1 - $x0) / $site_width}] $site_width
}

# rows along the bank pin edges are left to the SRAM hold buffers
set hold_rows 2
foreach inst $banks {
  set box [$inst getBBox]
  set blockage [odb::dbBlockage_create $block [$box xMin] [$box yMax] [$box xMax] \
    [expr {[$box yMax] + $bank_halo + $hold_rows * $row_height}]]
  $blockage setSoft
}

# north pins over the partition pins that they feed
proc partition_pin {bterm} {
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    return {}
  }
  set found {}
  foreach iterm [$net getITerms] {
    if {[[[$iterm getInst] getMaster] getName] eq "eoc_partition"} {
      lappend found $iterm
    }
  }
  if {[llength $found] != 1} {
    return {}
  }
  return [lindex $found 0]
}

proc pin_shape {iterm} {
  set inst [$iterm getInst]
  set origin [$inst getLocation]
  foreach mpin [[$iterm getMTerm] getMPins] {
    foreach box [$mpin getGeometry] {
      set layer [$box getTechLayer]
      if {$layer ne "NULL" && [$layer getType] eq "ROUTING"} {
        set x [expr {[lindex $origin 0] + ([$box xMin] + [$box xMax]) / 2}]
        set y [expr {[lindex $origin 1] + ([$box yMin] + [$box yMax]) / 2}]
        return [list [$layer getName] $x $y [$box getDX]]
      }
    }
  }
  error "[$inst getName]/[[$iterm getMTerm] getName] has no routing shape"
}

# Each north pin is drawn exactly over its partition pin. That puts it off the top's Metal4 tracks,
# because 2500p + 10 um is not a multiple of the 0.48 um pitch.
set tech [$db getTech]
set pin_length [to_dbu 0.8]
set north_ports {}
set partition_south_ports {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set iterm [partition_pin $bterm]
  if {$iterm eq ""} {
    continue
  }
  lassign [pin_shape $iterm] layer x y width
  if {$y > $partition_y + $partition_height / 2} {
    set pin [odb::dbBPin_create $bterm]
    odb::dbBox_create $pin [$tech findLayer $layer] [expr {$x - $width / 2}] [expr {$die_height - $pin_length}] \
      [expr {$x + $width / 2}] $die_height
    $pin setPlacementStatus FIRM
    lappend north_ports [list $bterm $x $iterm]
  } else {
    lappend partition_south_ports [list $bterm $x]
  }
}
puts "north ports [llength $north_ports]"

# south pins
set pin_pitch [to_dbu 1.92]
set south_layer Metal4

proc bus_order {a b} {
  set a [string map {\\ {}} $a]
  set b [string map {\\ {}} $b]
  regexp {^([^\[]*)(?:\[(\d+)\])?$} $a -> base_a bit_a
  regexp {^([^\[]*)(?:\[(\d+)\])?$} $b -> base_b bit_b
  if {$base_a ne $base_b} {
    return 0
  }
  return [expr {($bit_a eq "" ? 0 : $bit_a) - ($bit_b eq "" ? 0 : $bit_b)}]
}

proc ports {args} {
  set names {}
  foreach pattern $args {
    set group {}
    foreach bterm [$::block getBTerms] {
      if {[string match $pattern [$bterm getName]]} {
        lappend group [$bterm getName]
      }
    }
    if {$group eq {}} {
      error "no port matches $pattern"
    }
    lappend names {*}[lsort -command bus_order $group]
  }
  return $names
}

# Partition scan chains come out under their own partition, so the other groups step past those pins.
set pin_gap [to_dbu 0.96]
set used_x [dict create]

proc place_south {names x step} {
  foreach name $names {
    while {[lsearch -exact [lmap used [dict keys $::used_x] {expr {abs($x - $used) < $::pin_gap}}] 1] >= 0} {
      if {$step == 0} {
        error "south pin $name at [to_microns $x] um collides with another pin"
      }
      incr x $step
    }
    place_pin -pin_name $name -layer $::south_layer -location [list [to_microns $x] 0.4] \
      -pin_size {0.2 0.8} -force_to_die_boundary
    dict set ::used_x $x $name
    incr x $step
  }
}

foreach entry $partition_south_ports {
  lassign $entry bterm x
  foreach keepout $keepouts {
    if {$x > [lindex $keepout 0] && $x < [lindex $keepout 1]} {
      error "[$bterm getName] falls over an output buffer bank"
    }
  }
  place_south [list [$bterm getName]] $x 0
}

# The serializer and APB groups meet the formatter and the register slave at the band's centre, on
# either side of clk.
set centre_x [expr {($die_width / 2 / $pin_pitch) * $pin_pitch}]
set group_gap [to_dbu 20]
place_south clk $centre_x 0
set east_ports [ports ser_data_o* ser_valid_o ser_ready_i rst_n window_strobe_i]
place_south $east_ports [expr {$centre_x + (($group_gap / $pin_pitch) + 1) * $pin_pitch}] $pin_pitch
set west_ports [ports pclk presetn psel penable pwrite paddr* pwdata* prdata* pready pslverr scan_en_i test_mode_i]
foreach name [ports scan_in_i* scan_out_o*] {
  if {$name ni [dict values $used_x]} {
    lappend west_ports $name
  }
}
place_south $west_ports [expr {$centre_x - (($group_gap / $pin_pitch) + 1) * $pin_pitch}] [expr {-$pin_pitch}]

foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND} && [$bterm getFirstPinPlacementStatus] eq "NONE"} {
    error "port [$bterm getName] has no pin"
  }
}

# pin order for the matrix and serializer neighbours
set rows {}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set edge [expr {[$box yMax] >= $die_height ? "north" : "south"}]
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      lappend rows [list [string map {\\ {}} [$bterm getName]] $edge [[$box getTechLayer] getName] $x]
    }
  }
}
set file [open $build_dir/pin_order.txt w]
puts $file "# pin edge layer x_um"
foreach row [lsort -index 3 -integer [lsort -index 1 $rows]] {
  lassign $row name edge layer x
  puts $file [format "%s %s %s %.3f" $name $edge $layer [to_microns $x]]
}
close $file

# north port buffers in the strip, each under its port
# A port that meets only a partition pin fails the port buffer rule, so every north port gets its own
# buffer here. The buffers and their nets are dont_touch, which keeps them under their pins and keeps
# buffer_ports and repair_design from adding a second stage. global_connect skips dont_touch cells,
# so the buffers' supply pins are joined here.
set supplies {}
foreach {name type} {VDD POWER VSS GROUND} {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
  }
  $net setSpecial
  $net setSigType $type
  lappend supplies $type $net
}

set input_buffer sg13g2_buf_4
set output_buffer sg13g2_buf_4
set row_tops {}
set row_orients {}
for {set row 0} {$row < $strip_rows} {incr row} {
  lappend row_tops 0
  foreach strip_row [$block getRows] {
    if {[[$strip_row getBBox] yMin] == $strip_y + $row * $row_height} {
      lappend row_orients [$strip_row getOrient]
    }
  }
}
foreach entry [lsort -index 1 -integer $north_ports] {
  lassign $entry bterm x iterm
  set port [$bterm getName]
  set cell [expr {[$bterm getIoType] eq "INPUT" ? $input_buffer : $output_buffer}]
  set width [[$db findMaster $cell] getWidth]
  set want [expr {(($x - $width / 2) / $site_width) * $site_width}]
  set best -1
  for {set row 0} {$row < $strip_rows} {incr row} {
    if {[lindex $row_tops $row] <= $want && ($best < 0 || [lindex $row_tops $row] > [lindex $row_tops $best])} {
      set best $row
    }
  }
  if {$best < 0} {
    set best [lsearch -exact $row_tops [tcl::mathfunc::min {*}$row_tops]]
    set want [lindex $row_tops $best]
  }
  set y [expr {$strip_y + $best * $row_height}]
  set name strip_[string map {\\ {} [ _ ] {}} $port]_buffer
  set buffer [insert_buffer -buffer_cell $cell -net [[$bterm getNet] getName] -buffer_name $name \
    -net_name ${name}_net -location [list [to_microns $want] [to_microns $y]]]
  set buffer [$block findInst [get_full_name $buffer]]
  $buffer setOrient [lindex $row_orients $best]
  $buffer setLocation $want $y
  $buffer setPlacementStatus FIRM
  foreach iterm [$buffer getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type in {POWER GROUND}} {
      $iterm connect [dict get $supplies $type]
    }
  }
  $buffer setDoNotTouch 1
  foreach iterm [$buffer getITerms] {
    if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "SIGNAL"} {
      [$iterm getNet] setDoNotTouch 1
    }
  }
  lset row_tops $best [expr {$want + $width}]
}

# every north port meets exactly one strip buffer, and that buffer meets the partition pin
foreach entry $north_ports {
  lassign $entry bterm x iterm
  set port_pins [[$bterm getNet] getITerms]
  set buffer [expr {[llength $port_pins] == 1 ? [[lindex $port_pins 0] getInst] : "NULL"}]
  if {$buffer eq "NULL" || ![string match strip_* [$buffer getName]]
      || [lsearch -exact [[$iterm getNet] getITerms] $iterm] < 0
      || [llength [lmap other [[$iterm getNet] getITerms] {expr {[$other getInst] eq $buffer ? 1 : [continue]}}]] != 1} {
    error "north port [$bterm getName] does not meet exactly one strip buffer in front of its partition pin"
  }
}
puts "strip buffers [llength $north_ports] in $strip_rows rows from [to_microns $strip_y] um"

write_stage 2_floorplan
