proc stop {message} {
  puts "FAIL $message"
  puts "CLOCK REPORT FAIL: $message"
  exit 1
}

proc setting {name} {
  if {![info exists ::env($name)]} {
    return ""
  }
  return $::env($name)
}

proc input_file {name} {
  set path [setting $name]
  if {$path eq ""} {
    stop "$name is not set"
  }
  if {![file readable $path]} {
    stop "missing file $path ($name)"
  }
  return $path
}

proc nanoseconds {seconds} {
  return [format "%.3f" [expr {$seconds * 1e9}]]
}

# rise arrival of each clock at a pin, {clock {corner seconds}}, midway between early and late
proc arrival_at {name} {
  set pin [sta::find_pin $name]
  if {$pin eq "" || $pin eq "NULL"} {
    stop "pin $name not found"
  }
  return [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
}

# session
set level [setting LEVEL]
if {$level ni {eoc_partition eoc_top}} {
  stop "LEVEL must be eoc_partition or eoc_top, not '$level'"
}
set odb [input_file ODB]
set spef_slow [setting SPEF_SLOW]
set spef_fast [setting SPEF_FAST]
set estimated [expr {$spef_slow eq "" && $spef_fast eq ""}]
if {!$estimated} {
  set spef_slow [input_file SPEF_SLOW]
  set spef_fast [input_file SPEF_FAST]
}
if {$level eq "eoc_top"} {
  set partition_report [input_file PARTITION_CLOCK_REPORT]
}
if {[catch {source flow/common.tcl} message]} {
  stop "flow/common.tcl: $message"
}
if {![file readable $sdc_file]} {
  stop "missing file $sdc_file"
}

# design
if {[catch {read_libraries} message]} {
  stop "liberty: $message"
}
read_db $odb
set block [ord::get_db_block]
if {[$block getName] ne $level} {
  stop "$odb holds [$block getName], not $level"
}
set partitions {}
if {$level eq "eoc_top"} {
  set partitions {u_partition0 u_partition1 u_partition2 u_partition3}
  foreach partition $partitions {
    set inst [$block findInst $partition]
    if {$inst eq "NULL" || [[$inst getMaster] getName] ne "eoc_partition"} {
      stop "$odb has no partition copy $partition"
    }
  }
}
puts "level $level"
puts "database $odb"

# parasitics
if {$estimated} {
  puts "parasitics estimate"
  set_routing_and_rc
  estimate_parasitics -placement
} else {
  puts "parasitics spef $spef_slow $spef_fast"
  read_spef -corner slow $spef_slow
  read_spef -corner fast $spef_fast
}

# annotation
# Each driver is listed with one leading space, and a partly annotated one is followed by its
# loads with two. Drivers without a load (the SRAM data outputs that are never read) are left out.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation_text [sta::redirect_string_end]
set unannotated 0
foreach line [split $annotation_text "\n"] {
  if {[string trim $line] eq "" || [string match "  *" $line] || [regexp {^Found \d+ } $line]} continue
  if {![regexp {^ (\S+)$} $line -> name]} {
    stop "unparsed annotation line: $line"
  }
  set pin [get_pins -quiet $name]
  if {$pin ne ""} {
    set net [get_nets -quiet -of_objects $pin]
    if {$net in {"" NULL} || [llength [get_pins -quiet -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] < 2} continue
  } else {
    set bterm [$block findBTerm $name]
    if {$bterm ne "NULL" && ([$bterm getNet] eq "NULL" || ![llength [[$bterm getNet] getITerms]])} continue
  }
  incr unannotated
  if {$unannotated <= 10} {
    puts "unannotated driver $name"
  }
}
puts "unannotated $unannotated"
if {$unannotated > 0} {
  stop "$unannotated loaded nets not fully annotated"
}

# constraints against the built tree
set ::env(SIGNOFF_MODE) func
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]

# registers
# clock gates, SRAMs and partitions are no registers here
set arrivals [::clock_arrival::latencies [::clock_arrival::macros]]
if {![dict size $arrivals]} {
  stop "no register has a clock arrival"
}
set means {}
foreach clock [lsort [dict keys $arrivals]] {
  foreach corner {slow fast} {
    set values {}
    dict for {pin corners} [dict get $arrivals $clock] {
      lappend values [dict get $corners $corner]
    }
    set values [lsort -real $values]
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    dict set means $clock $corner $mean
    set spread [expr {[lindex $values end] - [lindex $values 0]}]
    puts [format "registers %s %s count %d min %s mean %s max %s spread %s" $clock $corner [llength $values] \
      [nanoseconds [lindex $values 0]] [nanoseconds $mean] [nanoseconds [lindex $values end]] [nanoseconds $spread]]
  }
}

# clock source
# The SDC's driving cell delay shows only at the loads of the clock port, and the partition's
# insertion delay is counted from there so that the top does not count a driver twice.
foreach clock [lsort [dict keys $arrivals]] {
  set source [get_full_name [lindex [get_property [get_clocks $clock] sources] 0]]
  set bterm [$block findBTerm $source]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    stop "clock $clock has no source port in $odb"
  }
  foreach corner {slow fast} {
    set root_arrival ""
    foreach iterm [[$bterm getNet] getITerms] {
      if {![$iterm isInputSignal]} continue
      set arrival [arrival_at [$iterm getName /]]
      if {![dict exists $arrival $clock $corner]} continue
      set time [dict get $arrival $clock $corner]
      if {$root_arrival eq "" || $time < $root_arrival} {
        set root_arrival $time
      }
    }
    if {$root_arrival eq ""} {
      stop "no load of port $source carries $clock"
    }
    puts [format "source %s %s %s root %s insertion %s" $clock $corner $source [nanoseconds $root_arrival] \
      [nanoseconds [expr {[dict get $means $clock $corner] - $root_arrival}]]]
  }
}

# skew as report_clock_skew gives it
# report_clock_skew -clocks fails in this OpenSTA, so every clock is reported and the sections are split.
set skews {}
foreach corner {slow fast} {
  foreach check {setup hold} {
    sta::redirect_string_begin
    report_clock_skew -$check -scenes $corner -digits 3
    set skew_text [sta::redirect_string_end]
    set clock ""
    foreach line [split $skew_text "\n"] {
      if {[regexp {^Clock (\S+)$} $line -> clock]} continue
      if {[regexp "^\\s*(-?\[0-9.\]+) $check skew\$" $line -> figure]} {
        dict set skews $clock $corner $check $figure
      }
    }
  }
}
foreach clock [lsort [dict keys $arrivals]] {
  foreach corner {slow fast} {
    if {![dict exists $skews $clock $corner setup] || ![dict exists $skews $clock $corner hold]} {
      stop "report_clock_skew gave no figure for $clock at $corner"
    }
    puts "skew $clock $corner setup [dict get $skews $clock $corner setup] hold [dict get $skews $clock $corner hold]"
  }
}

# SRAM clock pins against the mean register arrival
set sram_count 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $sram_masters} continue
  foreach name {A_CLK B_CLK} {
    set iterm [$inst findITerm $name]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
    set pin_name [$iterm getName /]
    dict for {clock corners} [arrival_at $pin_name] {
      foreach corner {slow fast} {
        set arrival [dict get $corners $corner]
        puts [format "sram %s %s %s arrival %s early %s" $clock $corner $pin_name [nanoseconds $arrival] \
          [nanoseconds [expr {[dict get $means $clock $corner] - $arrival}]]]
      }
    }
    incr sram_count
  }
}
if {!$sram_count} {
  stop "no SRAM clock pin found"
}

# partition clock pins with the partition's own insertion delay
if {[llength $partitions]} {
  set channel [open $partition_report r]
  set partition_text [read $channel]
  close $channel
  foreach partition $partitions {
    set arrival [arrival_at $partition/clk]
    if {![dict exists $arrival clk]} {
      stop "$partition/clk has no clk arrival"
    }
    foreach corner {slow fast} {
      if {![regexp -line "^source clk $corner clk root \\S+ insertion (\\S+)$" $partition_text -> insertion]} {
        stop "$partition_report has no clk source line for $corner"
      }
      set pin_arrival [nanoseconds [dict get $arrival clk $corner]]
      set total [expr {$pin_arrival + $insertion}]
      set top_mean [nanoseconds [dict get $means clk $corner]]
      puts [format "partition clk %s %s pin %s insertion %.3f total %.3f top_mean %s offset %.3f" $corner $partition \
        $pin_arrival $insertion $total $top_mean [expr {$total - $top_mean}]]
    }
  }
}

puts "CLOCK REPORT DONE $level parasitics [expr {$estimated ? "estimate" : "spef"}]"
