source flow/common.tcl

set view $::env(ABSTRACT_VIEW)
set source [expr {[info exists ::env(ABSTRACT_SOURCE)] ? $::env(ABSTRACT_SOURCE) : "5_place"}]
set abstract_dir [expr {[info exists ::env(ABSTRACT_DIR)] ? $::env(ABSTRACT_DIR) : "$build_dir/abstract"}]
file mkdir $abstract_dir

# typical views beside the flow's two corners
dict set cell_libs typ $platform_dir/lib/sg13g2_stdcell_typ_1p20V_25C.lib
dict set macro_libs typ [lmap master $sram_masters {string cat $sram_dir/lib/ ${master}_typ_1p20V_25C.lib}]

# Liberty views, one corner a session
# With several corners loaded, write_timing_model gives every view the slow clock to output, which
# hides hold misses at the top, so each corner is written by a session of its own.
if {$view in {slow fast typ}} {
  define_corners $view
  read_liberty -corner $view [dict get $cell_libs $view]
  foreach lib [dict get $macro_libs $view] {
    read_liberty -corner $view $lib
  }
  read_db $build_dir/$source.odb

  # The clock port's driving cell would be counted into every arc of the model, so the views are
  # written from a copy of the SDC without set_driving_cell on the clock ports.
  set channel [open $sdc_file r]
  set constraints [read $channel]
  close $channel
  set clock_ports {}
  foreach {match ports} [regexp -all -inline {create_clock[^\n]*\[get_ports\s+\{?([^\]\}]+)\}?\]} $constraints] {
    lappend clock_ports {*}$ports
  }
  if {$clock_ports eq {}} {
    error "no clock port found in $sdc_file"
  }
  set kept {}
  foreach line [split $constraints "\n"] {
    if {[string match *set_driving_cell* $line]} {
      set names [regexp -all -inline {[A-Za-z_][A-Za-z0-9_]*} [lindex [regexp -inline {\[get_ports\s+([^\]]+)\]} $line] 1]]
      if {[llength [lmap name $names {expr {$name in $clock_ports ? $name : [continue]}}]] > 0} {
        puts "dropped for the views: $line"
        continue
      }
    }
    lappend kept $line
  }
  set view_sdc $abstract_dir/${level}_${view}.sdc
  set channel [open $view_sdc w]
  puts $channel [join $kept "\n"]
  close $channel
  read_sdc $view_sdc
  set_routing_and_rc

  # parasitics and clocks of the source stage
  # The routed stage has one extraction a corner, and the typical view takes the nominal one.
  if {[file exists $build_dir/${source}_$view.spef]} {
    read_spef $build_dir/${source}_$view.spef
  } elseif {[file exists $build_dir/$source.spef]} {
    read_spef $build_dir/$source.spef
  } else {
    estimate_parasitics -placement
  }
  set clock_tree [expr {$source ni {4_pdn 5_place}}]
  if {$clock_tree} {
    set_propagated_clock [all_clocks]
  } else {
    set_ideal_network [get_ports $clock_ports]
  }
  set_clock_latency -source 0 [all_clocks]

  set lib $abstract_dir/${level}_$view.lib
  write_timing_model -library_name ${level}_$view -cell_name $level $lib

  # Before the partition has a clock tree, the model still gives its clock pin the delay of the bare
  # clock net as insertion delay, which the top subtracts from every output arc under ideal clocks.
  # The insertion delay is set to zero, to match the arcs written with an ideal clock network.
  if {!$clock_tree} {
    set channel [open $lib r]
    set lines [split [read $channel] "\n"]
    close $channel
    set arc ""
    set zeroed 0
    set output {}
    foreach line $lines {
      regexp {timing_type\s*:\s*(\w+)} $line -> arc
      if {[string match *_clock_tree_path $arc] && [regsub {values\s*\(.*\)} $line {values("0.00000")} line]} {
        incr zeroed
      }
      lappend output $line
    }
    set channel [open $lib w]
    puts -nonewline $channel [join $output "\n"]
    close $channel
    puts "clock tree path values set to zero: $zeroed"
  }
  exit
}

if {$view ne "lef"} {
  error "ABSTRACT_VIEW is $view, not slow, fast, typ or lef"
}

# LEF view, every occupied layer blocked
read_db $build_dir/$source.odb
set lef $abstract_dir/$level.lef
write_abstract_lef -bloat_occupied_layers $lef

# supply pins on TopMetal1 only, where the top's TopMetal2 grid reaches them
set channel [open $lef r]
set pin ""
set supply 0
set supply_layers [dict create]
while {[gets $channel line] >= 0} {
  if {[regexp {^\s*PIN\s+(\S+)} $line -> name]} {
    set pin $name
    set supply 0
  } elseif {$pin ne "" && [regexp {^\s*END\s+(\S+)} $line -> name] && $name eq $pin} {
    set pin ""
  } elseif {$pin ne "" && [regexp {^\s*USE\s+(POWER|GROUND)} $line]} {
    set supply 1
    dict set supply_layers $pin {}
  } elseif {$pin ne "" && $supply && [regexp {^\s*LAYER\s+(\S+)} $line -> layer]} {
    dict set supply_layers $pin [lsort -unique [concat [dict get $supply_layers $pin] $layer]]
  }
}
close $channel
if {[dict size $supply_layers] != 2} {
  error "expected two supply pins in $lef, found [dict keys $supply_layers]"
}
dict for {name layers} $supply_layers {
  if {$layers ne [list $supply_top_layer]} {
    error "supply pin $name of $lef is on [join $layers {, }], not $supply_top_layer only"
  }
}
puts "supply pins [dict keys $supply_layers] on $supply_top_layer"

# each corner's own clock to output: a fast view written with the slow corner loaded gets the slow
# delays, so the mean rising-edge delay must fall from slow to typical to fast
proc mean_output_delay {lib} {
  set channel [open $lib r]
  set values {}
  set arc ""
  set table 0
  while {[gets $channel line] >= 0} {
    if {[regexp {timing_type\s*:\s*(\w+)} $line -> arc]} {
      continue
    }
    if {[regexp {^\s*timing\s*\(} $line]} {
      set arc ""
    }
    if {$arc eq "rising_edge" && [regexp {^\s*cell_(rise|fall)\s*\(} $line]} {
      set table 1
    }
    if {$table && [regexp {values\s*\((.*)} $line -> text]} {
      set table 2
    }
    if {$table == 2} {
      lappend values {*}[regexp -all -inline {[0-9]+\.[0-9]+(?:e-?[0-9]+)?} [string map {values ""} $line]]
      if {[string match *)* $line]} {
        set table 0
      }
    }
  }
  close $channel
  if {[llength $values] == 0} {
    error "no clock to output arc found in $lib"
  }
  return [expr {[::tcl::mathop::+ {*}$values] / double([llength $values])}]
}

set means [dict create]
foreach corner {slow typ fast} {
  dict set means $corner [mean_output_delay $abstract_dir/${level}_$corner.lib]
  puts [format "%s view: mean clock to output %.3f ns" $corner [dict get $means $corner]]
}
if {!([dict get $means fast] < [dict get $means typ] && [dict get $means typ] < [dict get $means slow])} {
  error "clock to output does not fall from slow to typical to fast: $means"
}
