set verdict_label "FLAT TIMING"

proc stop {message} {
  puts "FAIL $message"
  puts "$::verdict_label FAIL: $message"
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
set view [expr {[setting VIEW] eq "" ? "flat" : [setting VIEW]}]
if {$view ni {flat abstract}} {
  stop "VIEW must be flat or abstract, not '$view'"
}
if {$view eq "abstract"} {
  set verdict_label "ABSTRACT TIMING"
}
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
set suffix [string toupper $corner]
set top_netlist [input_file TOP_NETLIST]
if {$view eq "flat"} {
  set partition_netlist [input_file PARTITION_NETLIST]
  puts "flat timing: eoc_top, mode $mode, corner $corner"
  puts "top netlist: $top_netlist"
  puts "partition netlist: $partition_netlist"
} else {
  set partition_view [input_file ABSTRACT_LIB_$suffix]
  puts "abstract timing: eoc_top, mode $mode, corner $corner"
  puts "top netlist: $top_netlist"
  puts "partition view: $partition_view"
}

# kit and SRAM views
foreach library [concat [dict get $cell_libs $corner] [dict get $macro_libs $corner]] {
  if {![file readable $library]} {
    stop "missing file $library"
  }
  read_liberty $library
}
if {$view eq "abstract"} {
  if {[catch {read_liberty $partition_view} message]} {
    stop "$partition_view: $message"
  }
  if {[get_libs -quiet eoc_partition_$corner] eq ""} {
    stop "$partition_view is not the $corner view eoc_partition_$corner"
  }
}

# netlist
if {[catch {
  if {$view eq "flat"} {
    read_verilog $partition_netlist
  }
  read_verilog $top_netlist
  link_design eoc_top
} message]} {
  stop "netlist: $message"
}
set partitions {u_partition0 u_partition1 u_partition2 u_partition3}
foreach partition $partitions {
  set cell [get_cells -quiet $partition]
  if {$cell eq "" || [get_property $cell ref_name] ne "eoc_partition"} {
    stop "$partition is not an instance of eoc_partition"
  }
  set inner [llength [get_cells -quiet $partition/*]]
  if {$view eq "flat" && !$inner} {
    stop "$partition is not a copy of eoc_partition from $partition_netlist"
  }
  if {$view eq "abstract" && ($inner || [get_property $cell liberty_cell] eq "")} {
    stop "$partition is not the Liberty cell eoc_partition of $partition_view"
  }
}
if {$view eq "flat"} {
  puts "partition copies: [llength $partitions], [llength [get_cells -hierarchical *]] cells in all"
} else {
  puts "partition instances: [llength $partitions], [llength [get_cells -hierarchical *]] cells in all"
}

# parasitics
set failures {}
set top_spef [setting TOP_SPEF_$suffix]
set partition_spef [setting PARTITION_SPEF_$suffix]
set estimated [expr {$top_spef eq "" && $partition_spef eq ""}]
if {$view eq "abstract"} {
  set top_spef [input_file TOP_SPEF_$suffix]
  set estimated 0
  puts "parasitics: $top_spef"
} elseif {!$estimated} {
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
if {$view eq "flat"} {
  foreach partition $partitions {
    read_spef -path $partition $partition_spef
  }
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
set sdc_addition [setting SDC_ADDITION]
if {$sdc_addition eq ""} {
  puts "constraints: $sdc_file"
} else {
  set sdc_addition [input_file SDC_ADDITION]
  if {[catch {read_sdc $sdc_addition} message]} {
    stop "$sdc_addition: $message"
  }
  puts "constraints: $sdc_file, $sdc_addition"
}
set_propagated_clock [all_clocks]

# port reference
# The port delays count from the register nearest the mean clock arrival, and the partitions'
# registers take part in that mean only in the flat view.
if {[array exists ::clock_arrival::chosen]} {
  foreach name [lsort [array names ::clock_arrival::chosen]] {
    lassign [split $name ,] clock pin
    puts [format "port reference %s: %s, mean register arrival %.3f ns" $clock $pin [mean_clock_arrival $clock]]
  }
}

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
# Both checks are timed at both corners. At the partition boundary the slow corner is the harder one
# for hold, because the clock path to a partition register that the launching register does not share
# is more than twice as long there.
set checks {setup max hold min}
foreach {check delay} $checks {
  set worst_slack($check) [sta::worst_slack_cmd $delay]
  set total_slack($check) [sta::total_negative_slack_cmd $delay]
  set violations($check) [sta::endpoint_violation_count $delay]
  puts "$check WNS [nanoseconds $worst_slack($check)] ns, TNS [nanoseconds $total_slack($check)] ns,\
violating endpoints $violations($check)"
  if {$worst_slack($check) < 0} {
    puts "FAIL negative $check slack"
    lappend failures "negative $check slack"
  }
}

foreach {check delay} $checks {
  puts "\nworst $check paths"
  path_table [find_timing_paths -path_delay $delay -group_path_count 20 -endpoint_path_count 1 -sort_by_slack] 20
}

# partition boundary
set boundary {}
foreach partition $partitions {
  foreach pin [get_pins $partition/*] {
    if {[get_full_name $pin] ne "$partition/clk"} {
      lappend boundary $pin
    }
  }
}
foreach {check delay} $checks {
  set crossing [find_timing_paths -path_delay $delay -through $boundary -group_path_count 20 -endpoint_path_count 1 \
    -sort_by_slack]
  if {![llength $crossing]} {
    puts "FAIL no $check path crosses a partition boundary"
    if {"no crossing path" ni $failures} {
      lappend failures "no crossing path"
    }
    set crossing_slack($check) 0
  } else {
    set crossing_slack($check) [[lindex $crossing 0] slack]
  }
  puts "\nworst $check paths across a partition boundary"
  path_table $crossing 20
  puts "crossing $check WNS [nanoseconds $crossing_slack($check)] ns"
  puts ""
  report_checks -path_delay $delay -through $boundary -format full_clock -fields {slew capacitance fanout}
}

# clock arrival
# midway between early and late, registers only (clock gates and SRAMs are left out)
set arrivals [::clock_arrival::latencies [concat $sram_masters eoc_partition]]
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

# path classes
# Each class has a query of its own, so that no class hides another at a shared endpoint, and the
# pins of every path returned must fit the class.
set classes {
  top_register_to_top_register top_port_to_top_register top_register_to_top_port top_port_to_top_port
  column_inputs band_inputs reset_input scan_inputs column_outputs band_outputs scan_outputs
  inside_partition partition_to_partition through_partition other
}
set port_groups {
  column_inputs {col_data_i col_fast_or_i}
  band_inputs {window_close_i window_ts_i column_mask_i stream_credit_i}
  reset_input {rst_n}
  scan_inputs {scan_in_i scan_en_i test_mode_i}
  column_outputs {col_select_o ts_query_o ts_tag_o}
  band_outputs {stream_data_o stream_valid_o hit_words_o hold_o}
  scan_outputs {scan_out_o}
}

proc port_group {port} {
  dict for {group ports} $::port_groups {
    if {$port in $ports} {
      return $group
    }
  }
  return ""
}

# partition pin of a crossing
# In the flat view the partition pin is no vertex of the path, and the partition's own net may carry
# another name (its scan outputs are assigned), so the pin is found from the top's net beside it.
proc boundary_port {pin partition outside} {
  set name [get_full_name $pin]
  if {$::view eq "flat"} {
    if {[level_of [get_full_name $outside]] ne "top"} {
      error "$name meets another partition directly"
    }
    set net [get_full_name [get_nets -of_objects $outside]]
    set names {}
    if {[dict exists $::boundary_nets $net]} {
      set names [lsearch -all -inline [dict get $::boundary_nets $net] $partition/*]
    }
    if {[llength $names] != 1} {
      error "[llength $names] pins of $partition on the net $net beside $name"
    }
    set name [lindex $names 0]
  }
  if {![regexp {^(u_partition[0-3])/([A-Za-z_]+)(\[[0-9]+\])?$} $name -> partition port]} {
    error "no partition port behind $name"
  }
  return [list $partition $port $name]
}

# class of a path
# The pins of a path run from its endpoint back through the launching clock tree, so they are cut at
# the startpoint.
proc path_class {path_end} {
  set path [$path_end path]
  set pins [$path pins]
  set start [lsearch -exact $pins [[$path start_path] pin]]
  if {$start < 0} {
    error "start of the path to [get_full_name [$path_end pin]] not among its pins"
  }
  set pins [lreverse [lrange $pins 0 $start]]
  set names [lmap pin $pins {get_full_name $pin}]
  set crossings {}
  set boundary {}
  set previous [level_of [lindex $names 0]]
  for {set index 1} {$index < [llength $pins]} {incr index} {
    set level [level_of [lindex $names $index]]
    if {$level ne $previous} {
      if {$previous ne "top"} {
        lassign [boundary_port [lindex $pins [expr {$index - 1}]] $previous [lindex $pins $index]] partition port full
        lappend crossings [list out $partition [port_group $port]]
        lappend boundary $full
      }
      if {$level ne "top"} {
        lassign [boundary_port [lindex $pins $index] $level [lindex $pins [expr {$index - 1}]]] partition port full
        lappend crossings [list in $partition [port_group $port]]
        lappend boundary $full
      }
    }
    set previous $level
  }
  set first [lindex $names 0]
  set last [lindex $names end]
  set start_level [level_of $first]
  set end_level [level_of $last]
  set start_kind [expr {[string first / $first] < 0 ? "port" : "register"}]
  set end_kind [expr {[string first / $last] < 0 ? "port" : "register"}]
  set directions [lmap crossing $crossings {lindex $crossing 0}]
  set class other
  if {$directions eq {}} {
    if {$start_level eq "top" && $end_level eq "top"} {
      set class top_${start_kind}_to_top_$end_kind
    } elseif {$start_level eq $end_level} {
      set class inside_partition
    }
  } elseif {$directions eq {in}} {
    lassign [lindex $crossings 0] direction partition group
    if {$start_level eq "top" && $end_level eq $partition && [string match *_input* $group]} {
      set class $group
    }
  } elseif {$directions eq {out}} {
    lassign [lindex $crossings 0] direction partition group
    if {$start_level eq $partition && $end_level eq "top" && [string match *_outputs $group]} {
      set class $group
    }
  } elseif {$directions eq {out in}} {
    if {$start_level ne "top" && $end_level ne "top"} {
      set class partition_to_partition
    }
  } elseif {$directions eq {in out}} {
    if {$start_level eq "top" && $end_level eq "top"} {
      set class through_partition
    }
  }
  return [list $class $first [expr {$boundary eq {} ? "-" : [join $boundary ,]}] $last]
}

proc class_paths {arguments count {slack_max ""}} {
  if {$slack_max ne ""} {
    lappend arguments -slack_max $slack_max
  }
  return [find_timing_paths -path_delay $::delay {*}$arguments -group_path_count $count -endpoint_path_count 1 \
    -sort_by_slack]
}

# row and worst slack of a class
proc class_row {class arguments count} {
  if {$arguments eq {}} {
    return [list [format "%-29s %9s %8s" $class none -] ""]
  }
  set paths [class_paths $arguments $count]
  if {![llength $paths]} {
    return [list [format "%-29s %9s %8s" $class none -] ""]
  }
  foreach path_end $paths {
    lassign [path_class $path_end] found start boundary end
    if {$found ne $class} {
      error "$class: the path $start -> $end is of class $found"
    }
  }
  lassign [path_class [lindex $paths 0]] found start boundary end
  set worst [[lindex $paths 0] slack]
  set failing {}
  if {$worst < 0} {
    foreach path_end [class_paths $arguments 100000 0] {
      if {[$path_end slack] >= 0} continue
      lassign [path_class $path_end] found
      if {$found ne $class} {
        error "$class: a failing path to [get_full_name [$path_end pin]] is of class $found"
      }
      lappend failing [get_full_name [$path_end pin]]
    }
  }
  set row [format "%-29s %9s %8d  %s -> %s -> %s" $class [nanoseconds $worst] [llength [lsort -unique $failing]] \
    $start $boundary $end]
  return [list $row $worst]
}

# slack at each partition pin
# The flat view takes the worst slack at the leaf pins beside the partition pin that only its paths
# pass, the partition's loads of an input and the top's loads of an output.
proc pin_slacks {file group_pins} {
  set channel [open $file w]
  dict for {group pins} $group_pins {
    foreach pin $pins {
      set sides [list $pin]
      if {$::view eq "flat"} {
        set net [expr {[string match *_outputs $group] ? [$pin net] : [[$pin term] net]}]
        set sides {}
        if {$net ne "NULL" && $net ne ""} {
          set iterator [$net pin_iterator]
          while {[$iterator has_next]} {
            set side [$iterator next]
            if {$side ne $pin && [$side is_load]} {
              lappend sides $side
            }
          }
          $iterator finish
        }
      }
      set slacks {}
      foreach property {slack_max slack_min} {
        set slack ""
        foreach side $sides {
          set value [get_property $side $property]
          if {[string is double -strict $value] && abs($value) < 1e6 && ($slack eq "" || $value < $slack)} {
            set slack $value
          }
        }
        lappend slacks [expr {$slack eq "" ? "none" : [format %.4f $slack]}]
      }
      puts $channel [format "%s %s %s %s" [get_full_name $pin] $group {*}$slacks]
    }
  }
  close $channel
}

proc class_queries {} {
  global view partitions port_groups
  set top_cells {}
  foreach cell [get_cells *] {
    if {[get_name $cell] ni $partitions} {
      lappend top_cells $cell
    }
  }
  set top_inputs [all_inputs -no_clocks]
  set top_outputs [all_outputs]
  set top_starts [concat $top_cells $top_inputs]
  set top_ends [concat $top_cells $top_outputs]
  if {$view eq "flat"} {
    set partition_cells [get_cells [lmap partition $partitions {string cat $partition /*}]]
  } else {
    set partition_cells [get_cells $partitions]
  }

  # partition pins by group
  set group_pins [dict create]
  dict for {group ports} $port_groups {
    dict set group_pins $group {}
  }
  set ::boundary_nets [dict create]
  foreach partition $partitions {
    foreach pin [get_pins $partition/*] {
      set name [get_full_name $pin]
      if {[get_property $pin direction] ni {input output}} continue
      regexp {/([A-Za-z_]+)(\[[0-9]+\])?$} $name -> port
      # the views list the supply pins as inputs
      if {$port in {clk VDD VSS}} continue
      set group [port_group $port]
      if {$group eq ""} {
        error "partition pin $name is in no group"
      }
      dict lappend group_pins $group $pin
      set net [get_nets -quiet -of_objects $pin]
      if {$net ne "" && $net ne "NULL"} {
        dict lappend ::boundary_nets [get_full_name $net] $name
      }
    }
  }
  set all_inputs {}
  set all_outputs {}
  dict for {group pins} $group_pins {
    if {[string match *_outputs $group]} {
      lappend all_outputs {*}$pins
    } else {
      lappend all_inputs {*}$pins
    }
  }

  # queries
  set queries [dict create \
    top_register_to_top_register [list -from $top_cells -to $top_cells] \
    top_port_to_top_register [list -from $top_inputs -to $top_cells] \
    top_register_to_top_port [list -from $top_cells -to $top_outputs] \
    top_port_to_top_port [list -from $top_inputs -to $top_outputs] \
    through_partition [list -from $top_starts -through $all_inputs -through $all_outputs -to $top_ends]]
  dict for {group pins} $group_pins {
    if {[string match *_outputs $group]} {
      dict set queries $group [list -from $partition_cells -through $pins -to $top_ends]
    } elseif {$view eq "flat"} {
      dict set queries $group [list -from $top_starts -through $pins -to $partition_cells]
    } else {
      dict set queries $group [list -from $top_starts -to $pins]
    }
  }
  if {$view eq "flat"} {
    dict set queries inside_partition [list -from $partition_cells -to $partition_cells]
    dict set queries partition_to_partition \
      [list -from $partition_cells -through $all_outputs -through $all_inputs -to $partition_cells]
  } else {
    dict set queries inside_partition {}
    dict set queries partition_to_partition [list -from $partition_cells -through $all_outputs -to $all_inputs]
  }

  if {[setting PIN_SLACK_FILE] ne ""} {
    pin_slacks [setting PIN_SLACK_FILE] $group_pins
  }
  return $queries
}

proc class_table {queries} {
  set endpoints [sta::endpoint_count]

  # worst path of every endpoint
  # Paths that fit no class form the class other.
  set swept [dict create]
  set others {}
  foreach path_end [class_paths {} $endpoints] {
    if {[catch {path_class $path_end} found]} {
      set found [list other [get_full_name [[[$path_end path] start_path] pin]] ? [get_full_name [$path_end pin]]]
    }
    set class [lindex $found 0]
    set slack [$path_end slack]
    if {$class eq "other"} {
      lappend others [list $slack {*}[lrange $found 1 end]]
    } elseif {![dict exists $swept $class] || $slack < [lindex [dict get $swept $class] 0]} {
      dict set swept $class [list $slack [lindex $found 1] [lindex $found 3]]
    }
  }

  # class rows
  # A swept path worse than its class's row stops the table. The path search can return a group's
  # paths out of order when it is asked for few of them (set_max_delay -ignore_clock_latency paths
  # between clock trees of unequal insertion delay), so the class is first asked again for ten times
  # as many paths, up to one per endpoint.
  set rows {}
  foreach class [lrange $::classes 0 end-1] {
    set count 20
    while 1 {
      lassign [class_row $class [dict get $queries $class] $count] row worst
      if {![dict exists $swept $class]} break
      lassign [dict get $swept $class] slack start end
      if {$worst ne "" && $slack >= $worst - 1e-13} break
      if {$worst eq "" || $count >= $endpoints} {
        error "$class: the query missed the path $start -> $end"
      }
      set count [expr {min($count * 10, $endpoints)}]
    }
    lappend rows $row
  }

  if {[llength $others]} {
    set others [lsort -real -index 0 $others]
    lassign [lindex $others 0] slack start boundary end
    set failing 0
    foreach other $others {
      if {[lindex $other 0] < 0} {
        incr failing
      }
    }
    lappend rows [format "%-29s %9s %8d  %s -> %s -> %s" other [nanoseconds $slack] $failing $start $boundary $end]
  } else {
    lappend rows [format "%-29s %9s %8s" other none -]
  }
  return $rows
}

# class tables
# A table that cannot be computed fails the session, because the comparison of the two views needs
# both tables of every session.
if {[catch {class_queries} queries]} {
  foreach {check delay} $checks {
    puts "\n$check path classes not computed: $queries"
    lappend failures "$check path classes"
  }
} else {
  foreach {check delay} $checks {
    set started [clock seconds]
    if {[catch {class_table $queries} rows]} {
      puts "\n$check path classes not computed: $rows"
      lappend failures "$check path classes"
      continue
    }
    puts "\n$check slack by path class, $view view, $mode $corner"
    puts [format "%-29s %9s %8s  %s" class slack failing "worst path: startpoint -> partition pins -> endpoint"]
    puts [join $rows "\n"]
    puts "$check path classes: [llength $rows] of [llength $classes] ([expr {[clock seconds] - $started}] s)"
  }
}

# verdict
set figures "$mode $corner"
foreach {check delay} $checks {
  append figures ", $check WNS [nanoseconds $worst_slack($check)] ns, TNS [nanoseconds $total_slack($check)] ns,\
$violations($check) violating endpoints, crossing $check WNS [nanoseconds $crossing_slack($check)] ns"
}
append figures ", clk arrival spread $clk_spread ns"
if {[llength $failures]} {
  puts "$verdict_label FAIL: $figures ([join $failures {, }])"
  exit 1
}
puts "$verdict_label PASS: $figures"
