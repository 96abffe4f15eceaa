proc fail {message} {
  puts "PIN ORDER FAIL: $message"
  exit 1
}

proc microns {value} {
  return [format %.3f [expr {double($value) / $::dbu}]]
}

set odb [expr {[info exists ::env(PIN_ODB)] ? $::env(PIN_ODB) : "build/eoc_top/9_final.odb"}]
set out_dir [expr {[info exists ::env(PIN_DIR)] ? $::env(PIN_DIR) : "doc/pins"}]
set rtl_file [expr {[info exists ::env(PIN_RTL)] ? $::env(PIN_RTL) : "rtl/eoc_top.sv"}]

# expected ports from the RTL
if {![file readable $rtl_file]} {
  fail "missing file $rtl_file"
}
set channel [open $rtl_file r]
set lines [split [read $channel] "\n"]
close $channel
set module_line [lsearch -regexp $lines {^module\s+eoc_top\M}]
set list_start [lsearch -exact -start [expr {$module_line + 1}] $lines "("]
set list_end [lsearch -exact -start [expr {$list_start + 1}] $lines ");"]
if {$module_line < 0 || $list_start < 0 || $list_end < 0} {
  fail "no port list of eoc_top in $rtl_file"
}
set expected [dict create]
foreach line [lrange $lines [expr {$list_start + 1}] [expr {$list_end - 1}]] {
  set line [string trim [regsub -all {//.*$|/\*.*?\*/} $line ""]]
  if {$line eq ""} {
    continue
  }
  if {![regexp {^(input|output)\s+logic\s+(?:\[(\d+):0\]\s+)?(\w+),?$} $line -> direction msb name]} {
    fail "unparsed port line in $rtl_file: $line"
  }
  set io [string toupper $direction]
  if {$msb eq ""} {
    dict set expected $name [list $io $name -1]
  } else {
    for {set bit 0} {$bit <= $msb} {incr bit} {
      dict set expected "$name\[$bit\]" [list $io $name $bit]
    }
  }
}
puts "rtl ports [dict size $expected] bits in $rtl_file"

# database
if {![file readable $odb]} {
  fail "missing database $odb"
}
if {[catch {read_db $odb} message]} {
  fail "cannot read $odb: $message"
}
set block [ord::get_db_block]
if {$block eq "NULL" || [$block getName] ne "eoc_top"} {
  fail "$odb holds no eoc_top block"
}
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_x0 [$die xMin]
set die_y0 [$die yMin]
set die_x1 [$die xMax]
set die_y1 [$die yMax]
puts "database $odb, die [microns [expr {$die_x1 - $die_x0}]] x [microns [expr {$die_y1 - $die_y0}]] um"

# one pin shape for every port bit
set north_ports {col_data_i col_fast_or_i col_select_o ts_query_o ts_tag_o}
set south_groups [dict create \
  ser_data_o stream ser_valid_o stream ser_ready_i stream \
  paddr apb psel apb penable apb pwrite apb pwdata apb prdata apb pready apb pslverr apb \
  clk clock pclk clock rst_n reset presetn reset window_strobe_i window \
  scan_en_i scan test_mode_i scan scan_in_i scan scan_out_o scan]
set pins [dict create]
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set name [string map {\\ {}} [$bterm getName]]
  if {![dict exists $expected $name]} {
    fail "port $name of the database is not a port of $rtl_file"
  }
  if {[dict exists $pins $name]} {
    fail "port $name appears twice in the database"
  }
  lassign [dict get $expected $name] io port bit
  if {[$bterm getIoType] ne $io} {
    fail "port $name is [$bterm getIoType] in the database and $io in the RTL"
  }
  set boxes {}
  foreach bpin [$bterm getBPins] {
    if {[$bpin getPlacementStatus] eq "NONE"} {
      fail "port $name has an unplaced pin"
    }
    lappend boxes {*}[$bpin getBoxes]
  }
  if {[llength $boxes] != 1} {
    fail "port $name has [llength $boxes] pin shapes, not one"
  }
  set box [lindex $boxes 0]
  set layer [$box getTechLayer]
  if {$layer eq "NULL" || [$layer getType] ne "ROUTING"} {
    fail "pin of $name is not on a routing layer"
  }
  set x0 [$box xMin]
  set y0 [$box yMin]
  set x1 [$box xMax]
  set y1 [$box yMax]
  if {$x0 < $die_x0 || $x1 > $die_x1 || $y0 < $die_y0 || $y1 > $die_y1} {
    fail "pin of $name lies outside the die"
  }
  if {$y1 == $die_y1} {
    set edge north
  } elseif {$y0 == $die_y0} {
    set edge south
  } elseif {$x0 == $die_x0} {
    set edge west
  } elseif {$x1 == $die_x1} {
    set edge east
  } else {
    fail "pin of $name at ([microns [expr {($x0 + $x1) / 2}]], [microns [expr {($y0 + $y1) / 2}]]) um is on no edge"
  }
  if {$port in $north_ports} {
    set side north
  } elseif {[dict exists $south_groups $port]} {
    set side south
  } else {
    fail "port $name belongs to no pin group, so its edge is not known"
  }
  if {$edge ne $side} {
    fail "port $name is on the $edge edge, not the $side edge"
  }
  dict set pins $name [dict create port $port bit $bit io $io edge $edge layer [$layer getName] \
    x0 $x0 y0 $y0 x1 $x1 y1 $y1 x [expr {($x0 + $x1) / 2.0}] y [expr {($y0 + $y1) / 2.0}]]
}
foreach name [dict keys $expected] {
  if {![dict exists $pins $name]} {
    fail "port $name of $rtl_file has no pin in the database"
  }
}

# no two pins of one edge and layer overlap
foreach edge {north south} {
  set spans {}
  dict for {name pin} $pins {
    if {[dict get $pin edge] eq $edge} {
      lappend spans [list [dict get $pin x0] [dict get $pin x1] [dict get $pin layer] $name]
    }
  }
  set last [dict create]
  foreach span [lsort -integer -index 0 $spans] {
    lassign $span x0 x1 layer name
    if {[dict exists $last $layer] && [lindex [dict get $last $layer] 0] > $x0} {
      fail "pins of $name and [lindex [dict get $last $layer] 1] overlap on $layer"
    }
    dict set last $layer [list $x1 $name]
  }
}

# north edge
# Column C of the matrix lies over x = 50C to 50C + 50 um and sub-matrix p over 2,500p to 2,500p + 2,500 um.
# The fast-OR and select pins of a column take free slots between bus lines inside it, so they are not at a
# uniform 50 um pitch and each is checked against its own column.
set column_pitch [expr {50 * $dbu}]
set partition_pitch [expr {2500 * $dbu}]
set line_pitch [expr {9.6 * $dbu}]
set tolerance 5
set north_rows {}
set offsets {}
dict for {name pin} $pins {
  if {[dict get $pin edge] ne "north"} {
    continue
  }
  set port [dict get $pin port]
  set bit [dict get $pin bit]
  set x [dict get $pin x]
  set column ""
  set row ""
  set stamp_bit ""
  switch $port {
    col_data_i {
      set sub_matrix [expr {$bit / 256}]
      set row [expr {$bit % 256}]
      set local $row
    }
    col_fast_or_i -
    col_select_o {
      set sub_matrix [expr {$bit / 50}]
      set column $bit
      set local [expr {$bit % 50}]
      set offset [expr {$x - $column * $column_pitch}]
      if {$offset < 0 || $offset > $column_pitch} {
        fail "$name at x = [microns $x] um lies outside column $column (x = [microns [expr {$column * $column_pitch}]] to [microns [expr {($column + 1) * $column_pitch}]] um)"
      }
      lappend offsets $offset
    }
    default {
      set sub_matrix [expr {$bit / 8}]
      set stamp_bit [expr {$bit % 8}]
      set local $stamp_bit
    }
  }
  if {$x < $sub_matrix * $partition_pitch || $x > ($sub_matrix + 1) * $partition_pitch} {
    fail "$name at x = [microns $x] um lies outside sub-matrix $sub_matrix"
  }
  dict set pins $name sub_matrix $sub_matrix
  dict set pins $name local $local
  lappend north_rows [list $name $port $bit [dict get $pin io] $sub_matrix $column $row $stamp_bit]
}

# every sub-matrix repeats the pins of sub-matrix 0 at the partition pitch, and bus line r + 1
# lies one line pitch east of line r
foreach row $north_rows {
  lassign $row name port bit
  set pin [dict get $pins $name]
  set sub_matrix [dict get $pin sub_matrix]
  set local [dict get $pin local]
  set first [dict get $pins "$port\[$local\]"]
  set shift [expr {[dict get $pin x] - [dict get $first x] - $sub_matrix * $partition_pitch}]
  if {abs($shift) > $tolerance || [dict get $pin layer] ne [dict get $first layer]} {
    fail "$name does not repeat $port\[$local\] of sub-matrix 0 at the [microns $partition_pitch] um partition pitch (off by [microns $shift] um)"
  }
  if {$port eq "col_data_i" && $local > 0} {
    set previous [dict get $pins "col_data_i\[[expr {$bit - 1}]\]"]
    set step [expr {[dict get $pin x] - [dict get $previous x]}]
    if {abs($step - $line_pitch) > $tolerance} {
      fail "$name lies [microns $step] um east of the line before it, not [microns $line_pitch] um"
    }
  }
}
set offsets [lsort -real $offsets]
puts "north pins [llength $north_rows], column pins [microns [lindex $offsets 0]] to [microns [lindex $offsets end]] um east of their column's west edge"

# south edge
set south_rows {}
dict for {name pin} $pins {
  if {[dict get $pin edge] eq "south"} {
    set port [dict get $pin port]
    lappend south_rows [list $name $port [dict get $pin bit] [dict get $pin io] [dict get $south_groups $port]]
  }
}
puts "south pins [llength $south_rows]"
if {[llength $north_rows] + [llength $south_rows] != [dict size $expected]} {
  fail "[llength $north_rows] north and [llength $south_rows] south pins for [dict size $expected] port bits"
}

# files, written only after every check has passed
proc position {pin} {
  return [list [dict get $pin edge] [dict get $pin layer] [microns [dict get $pin x]] [microns [dict get $pin y]] \
    [microns [expr {[dict get $pin x1] - [dict get $pin x0]}]] [microns [expr {[dict get $pin y1] - [dict get $pin y0]}]]]
}

proc by_x {a b} {
  set difference [expr {[dict get $::pins [lindex $a 0] x] - [dict get $::pins [lindex $b 0] x]}]
  return [expr {$difference < 0 ? -1 : ($difference > 0 ? 1 : [string compare [lindex $a 0] [lindex $b 0]])}]
}

file mkdir $out_dir
set comment "# generated by scripts/pin_order.tcl (make pin-orders) from [file tail $odb] of eoc_top, do not edit"
set origin "# die [microns [expr {$die_x1 - $die_x0}]] x [microns [expr {$die_y1 - $die_y0}]] um, origin at its south-west corner, x and y are pin centres"
set written {}
foreach {file rows columns} [list \
  $out_dir/eoc_top_north.csv $north_rows {pin port bit direction sub_matrix column row stamp_bit} \
  $out_dir/eoc_top_south.csv $south_rows {pin port bit direction group}] {
  set channel [open $file.new w]
  puts $channel $comment
  puts $channel $origin
  puts $channel [join [concat $columns {edge layer x_um y_um width_um length_um}] ,]
  foreach row [lsort -command by_x $rows] {
    set name [lindex $row 0]
    set fields [lreplace $row 2 2 [expr {[lindex $row 2] < 0 ? "" : [lindex $row 2]}]]
    set fields [lreplace $fields 3 3 [string tolower [lindex $fields 3]]]
    puts $channel [join [concat $fields [position [dict get $pins $name]]] ,]
    lappend written $name
  }
  close $channel
}
if {[llength $written] != [llength [lsort -unique $written]] || [llength $written] != [dict size $expected]} {
  fail "the files hold [llength $written] rows for [dict size $expected] port bits"
}
foreach file [list $out_dir/eoc_top_north.csv $out_dir/eoc_top_south.csv] {
  file rename -force $file.new $file
  puts "wrote $file"
}
puts "PIN ORDER PASS: [dict size $expected] ports, [llength $north_rows] north, [llength $south_rows] south, from $odb"
