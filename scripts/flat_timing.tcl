proc stop {message} {
  puts "FAIL $message"
  puts "FLAT TIMING FAIL: $message"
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

proc level_of {name} {
  if {[regexp {^(u_partition[0-3])/} $name -> partition]} {
    return $partition
  }
  return top
}

proc path_table {path_ends count} {
  puts [format "%9s  %-12s %-12s %s" slack from to "startpoint -> endpoint"]
  foreach path_end [lrange $path_ends 0 [expr {$count - 1}]] {
    set start [get_full_name [[[$path_end path] start_path] pin]]
    set end [get_full_name [$path_end pin]]
    puts [format "%9s  %-12s %-12s %s -> %s" [nanoseconds [$path_end slack]] [level_of $start] [level_of $end] \
      $start $end]
  }
}

# session
set mode [setting MODE]
set corner [setting CORNER]
if {$mode ni {func scan_shift}} {
  stop "MODE must be func or scan_shift, not '$mode'"
}
if {$corner ni {slow fast}} {
  stop "CORNER must be slow or fast, not '$corner'"
}

# kit paths
# common.tcl is read with the partition's level, because the top's would add the partition's
# abstract. It sets sdc_file too, so the mode's SDC is named after it is read.
set ::env(LEVEL) eoc_partition
if {[catch {source flow/common.tcl} message]} {
  stop "flow/common.tcl: $message"
}

set sdc_file constraints/eoc_top_$mode.sdc
if {![file readable $sdc_file]} {
  stop "missing file $sdc_file"
}
set top_netlist [input_file TOP_NETLIST]
set partition_netlist [input_file PARTITION_NETLIST]
puts "flat timing: eoc_top, mode $mode, corner $corner"
puts "top netlist: $top_netlist"
puts "partition netlist: $partition_netlist"

# kit and SRAM views
foreach library [concat [dict get $cell_libs $corner] [dict get $macro_libs $corner]] {
  if {![file readable $library]} {
    stop "missing file $library"
  }
  read_liberty $library
}

# flat netlist
if {[catch {
  read_verilog $partition_netlist
  read_verilog $top_netlist
  link_design eoc_top
} message]} {
  stop "netlist: $message"
}
set partitions {u_partition0 u_partition1 u_partition2 u_partition3}
foreach partition $partitions {
  set cell [get_cells -quiet $partition]
  if {$cell eq "" || [get_property $cell ref_name] ne "eoc_partition" || ![llength [get_cells -quiet $partition/*]]} {
    stop "$partition is not a copy of eoc_partition from $partition_netlist"
  }
}
puts "partition copies: [llength $partitions], [llength [get_cells -hierarchical *]] cells in all"

# parasitics
set failures {}
set suffix [string toupper $corner]
set top_spef [setting TOP_SPEF_$suffix]
set partition_spef [setting PARTITION_SPEF_$suffix]
set estimated [expr {$top_spef eq "" && $partition_spef eq ""}]
if {!$estimated} {
  set top_spef [input_file TOP_SPEF_$suffix]
  set partition_spef [input_file PARTITION_SPEF_$suffix]
  puts "parasitics: $top_spef, $partition_spef"
}

# placement estimates
# Without SPEF, openroad estimates each level's wires from its placed database and writes them
# as SPEF, which is read below like an extracted file. Such a run is never a sign-off result.
if {$estimated} {
  set top_odb [input_file TOP_ODB]
  set partition_odb [input_file PARTITION_ODB]
  puts "FAIL no SPEF given, parasitics are placement estimates from $top_odb and $partition_odb"
  lappend failures "placement estimates"
  set estimate_dir [expr {[setting ESTIMATE_DIR] ne "" ? [setting ESTIMATE_DIR] : "build/flat_timing"}]
  file mkdir $estimate_dir
  set estimate_script $estimate_dir/${mode}_${corner}_estimate.tcl
  set channel [open $estimate_script w]
  puts $channel "source flow/common.tcl"
  puts $channel "read_libraries"
  puts $channel "read_db \$::env(ESTIMATE_ODB)"
  puts $channel "set_routing_and_rc"
  puts $channel "estimate_parasitics -placement -spef_file \$::env(ESTIMATE_SPEF)"
  close $channel
  foreach {level odb} [list eoc_top $top_odb eoc_partition $partition_odb] {
    set base $estimate_dir/${mode}_${corner}_$level
    set ::env(LEVEL) $level
    set ::env(ESTIMATE_ODB) $odb
    set ::env(ESTIMATE_SPEF) $base.spef
    file delete ${base}_$corner.spef
    if {[catch {exec openroad -exit -no_init $estimate_script >& $base.log}] || ![file exists ${base}_$corner.spef]} {
      stop "parasitic estimate of $level failed, see $base.log"
    }
    set spef($level) ${base}_$corner.spef
  }
  set top_spef $spef(eoc_top)
  set partition_spef $spef(eoc_partition)
}

read_spef $top_spef
foreach partition $partitions {
  read_spef -path $partition $partition_spef
}

# annotation
# Each driver is listed with one leading space, and a partly annotated one is followed by its
# loads with two. Drivers without a load (the SRAM data outputs that are never read) are left out.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation_text [sta::redirect_string_end]
set unannotated 0
set unloaded 0
set section ""
foreach line [split $annotation_text "\n"] {
  if {[regexp {^Found \d+ (partially unannotated|unannotated) drivers\.$} $line -> section]} {
    continue
  }
  if {[string trim $line] eq "" || [string match "  *" $line]} continue
  if {$section eq "" || ![regexp {^ (\S+)$} $line -> name]} {
    stop "unparsed annotation line: $line"
  }
  set pin [get_pins -quiet $name]
  set loads 1
  if {$pin ne ""} {
    # a driver pin on no net gives the net NULL, which get_pins and get_ports would warn about
    set net [get_nets -quiet -of_objects $pin]
    set loads 0
    if {$net ne "" && $net ne "NULL"} {
      set loads [expr {[llength [get_pins -quiet -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] - 1}]
    }
  } elseif {[get_ports -quiet $name] eq ""} {
    stop "unannotated driver $name not found"
  }
  if {$loads > 0} {
    incr unannotated
    if {$unannotated <= 10} {
      puts "unannotated ($section): $name"
    }
  } else {
    incr unloaded
  }
}
puts "annotation: $unannotated loaded nets not fully annotated, $unloaded unloaded drivers left out"
if {$unannotated > 0} {
  puts "FAIL $unannotated loaded nets not fully annotated"
  lappend failures "unannotated nets"
}

# constraints
# The SDC picks its reference register from the annotated flat tree, and the case analysis is
# that of sign-off.
set ::env(SIGNOFF_MODE) $mode
set ::clock_tree_built 1
if {[catch {read_sdc $sdc_file} message]} {
  stop "$sdc_file: $message"
}
set_propagated_clock [all_clocks]

# unconstrained endpoints
# The raw resets have a bound and no input delay, so the port delay checks are left out.
sta::redirect_string_begin
check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks
set setup_text [string trim [sta::redirect_string_end]]
if {$setup_text ne ""} {
  set setup_lines [split $setup_text "\n"]
  puts [join [lrange $setup_lines 0 20] "\n"]
  puts "FAIL check_setup reported [llength $setup_lines] lines"
  lappend failures "check_setup"
} else {
  puts "check_setup: clean"
}

# slack
if {$corner eq "slow"} {
  set check setup
  set delay max
} else {
  set check hold
  set delay min
}
set worst [sta::worst_slack_cmd $delay]
set total [sta::total_negative_slack_cmd $delay]
set violations [sta::endpoint_violation_count $delay]
puts "$check WNS [nanoseconds $worst] ns, TNS [nanoseconds $total] ns, violating endpoints $violations"
if {$worst < 0} {
  puts "FAIL negative $check slack"
  lappend failures "negative slack"
}

puts "\nworst $check paths"
path_table [find_timing_paths -path_delay $delay -group_path_count 20 -endpoint_path_count 1 -sort_by_slack] 20

# partition boundary
set boundary {}
foreach partition $partitions {
  foreach pin [get_pins $partition/*] {
    if {[get_full_name $pin] ne "$partition/clk"} {
      lappend boundary $pin
    }
  }
}
set crossing [find_timing_paths -path_delay $delay -through $boundary -group_path_count 20 -endpoint_path_count 1 -sort_by_slack]
if {![llength $crossing]} {
  puts "FAIL no path crosses a partition boundary"
  lappend failures "no crossing path"
  set crossing_worst 0
} else {
  set crossing_worst [[lindex $crossing 0] slack]
}
puts "\nworst $check paths across a partition boundary"
path_table $crossing 20
puts "crossing $check WNS [nanoseconds $crossing_worst] ns"
puts ""
report_checks -path_delay $delay -through $boundary -format full_clock -fields {slew capacitance fanout}

# clock arrival
# midway between early and late, registers only (clock gates and SRAMs are left out)
set arrivals [::clock_arrival::latencies $sram_masters]
set clk_spread ""
foreach clock [lsort [dict keys $arrivals]] {
  set groups {}
  dict for {pin corners} [dict get $arrivals $clock] {
    set time [lindex [dict values $corners] 0]
    dict lappend groups all $time
    dict lappend groups [level_of [get_full_name $pin]] $time
  }
  foreach group [list all top {*}$partitions] {
    if {![dict exists $groups $group]} continue
    set values [lsort -real [dict get $groups $group]]
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    set spread [expr {[lindex $values end] - [lindex $values 0]}]
    puts [format "clock arrival %s %s: %d registers, min %s, mean %s, max %s, spread %s ns" $clock $group \
      [llength $values] [nanoseconds [lindex $values 0]] [nanoseconds $mean] [nanoseconds [lindex $values end]] \
      [nanoseconds $spread]]
    if {$clock eq "clk" && $group eq "all"} {
      set clk_spread [nanoseconds $spread]
    }
  }
}
if {$clk_spread eq ""} {
  puts "FAIL no register clocked by clk"
  lappend failures "no clk register"
}

# verdict
set figures "$mode $corner, $check WNS [nanoseconds $worst] ns, TNS [nanoseconds $total] ns, $violations violating endpoints,\
crossing WNS [nanoseconds $crossing_worst] ns, clk arrival spread $clk_spread ns"
if {[llength $failures]} {
  puts "FLAT TIMING FAIL: $figures ([join $failures {, }])"
  exit 1
}
puts "FLAT TIMING PASS: $figures"
