# Useful skew for the top's gated register groups
#
# The tree builder takes the clock gates as macro sinks and gives them a tree of their own, which
# parts from the register tree at the clock root, and each tree has about 5 ns of insertion delay.
# Under the 5% derates a path from a register of one tree to a register of the other therefore pays
# about 0.5 ns, of which clock reconvergence pessimism removal gives back only the 0.03 ns of the
# shared root. In run 68, hit_words_q[4] (register tree, launch at 5.423 ns) fed hit_count[94]
# (behind partition 2's hit counter gate, capture at 4.924 ns) and missed setup by 0.236 ns on the
# extraction, while the counter's paths to its snapshot had about 1 ns to spare.
#
# Where the worst setup path from outside a gated group into it is below the target and the group's
# paths out of it have more slack, sg13g2_buf_2 stages in front of the gate's clock pin delay the
# whole group, one at a time, as long as the lesser of the two slacks grows. The paths among the
# group's own registers keep their skew; the hold repair that follows sees the new stages.

# the nearest clock gate above an instance's clock pin, or ""
proc clock_gate_of {inst} {
  set iterm [$inst findITerm CLK]
  if {$iterm eq "NULL"} {
    return ""
  }
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    set driver ""
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        set driver [$other getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set master [[$driver getMaster] getName]
    if {[string match sg13g2_*lgcp_* $master]} {
      return $driver
    }
    if {![string match sg13g2_buf_* $master]} {
      return ""
    }
    set net [[$driver findITerm A] getNet]
  }
  return ""
}

# the timer's instance of a database instance, through its clock pin, since the two spell escaped
# names differently
proc timer_inst {inst} {
  return [[sta::find_pin [[$inst findITerm CLK] getName /]] instance]
}

# gate name (database) -> dict of the timer's names of the registers behind it and their instances
proc gated_groups {} {
  set groups [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isSequential] || [string match sg13g2_*lgcp_* [[$inst getMaster] getName]]} continue
    set gate [clock_gate_of $inst]
    if {$gate ne ""} {
      set timer [timer_inst $inst]
      dict set groups [$gate getName] [get_full_name $timer] $timer
    }
  }
  return $groups
}

# the instance that launches a path: walking back from the endpoint, the first pin on a register,
# a macro or a port (the path's pins go on through the launch clock's tree)
proc path_start_name {path_end} {
  foreach pin [lrange [[$path_end path] pins] 1 end] {
    set db_pin [sta::sta_to_db_pin $pin]
    if {$db_pin eq "NULL" || [string match *dbBTerm* $db_pin]} {
      return ""
    }
    set master [[$db_pin getInst] getMaster]
    if {[$master isSequential] || [$master isBlock]} {
      return [get_full_name [$pin instance]]
    }
  }
  return ""
}

# worst setup slack into the group from outside it, and out of the group to outside it, in seconds
proc group_slacks {members} {
  set insts [dict values $members]
  set into 1e-6
  foreach path_end [find_timing_paths -to $insts -path_delay max -scenes slow -sort_by_slack \
      -group_path_count 400 -endpoint_path_count 20] {
    if {![dict exists $members [path_start_name $path_end]]} {
      set into [expr {min($into, [$path_end slack])}]
    }
  }
  set out 1e-6
  foreach path_end [find_timing_paths -from $insts -path_delay max -scenes slow -sort_by_slack \
      -group_path_count 400 -endpoint_path_count 1] {
    set end_inst [[$path_end pin] instance]
    if {$end_inst eq "NULL" || $end_inst eq "" || ![dict exists $members [get_full_name $end_inst]]} {
      set out [expr {min($out, [$path_end slack])}]
    }
  }
  return [list $into $out]
}

# target and stage delay in ns (slow corner)
proc skew_gated_groups {target stage max_stages} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set target [expr {$target * 1e-9}]
  set stage [expr {$stage * 1e-9}]
  set groups [gated_groups]
  # every group, worst first
  set candidates {}
  dict for {gate members} $groups {
    lappend candidates [list $gate {*}[group_slacks $members]]
  }
  set candidates [lsort -real -index 1 $candidates]
  set added 0
  set below 0
  foreach candidate $candidates {
    lassign $candidate gate into out
    if {$into >= $target} break
    incr below
    set members [dict get $groups $gate]
    set inst [$block findInst $gate]
    set first [list $into $out]
    set stages 0
    # each stage is kept only if it raises the lesser of the two slacks by 5 ps
    while {$stages < $max_stages && $into < $target
           && min($into + $stage, $out - $stage) > min($into, $out)} {
      lassign [[$inst findITerm CLK] getAvgXY] ok x y
      set clock_iterm [$inst findITerm CLK]
      set clock_pin [sta::find_pin [$clock_iterm getName /]]
      set driver_net [$clock_pin net]
      set driver_db_net [$clock_iterm getNet]
      set buffer [insert_buffer -buffer_cell sg13g2_buf_2 -load_pins [list $clock_pin] \
        -buffer_name clkskew_gate -net_name clknet_skew_gate \
        -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]]
      est::estimate_parasitic_net $driver_net
      est::estimate_parasitic_net [$clock_pin net]
      sta::delays_invalid
      lassign [group_slacks $members] new_into new_out
      if {min($new_into, $new_out) < min($into, $out) + 5e-12} {
        set buffer_inst [sta::sta_to_db_inst $buffer]
        set stage_net [$clock_iterm getNet]
        $clock_iterm disconnect
        $clock_iterm connect $driver_db_net
        odb::dbInst_destroy $buffer_inst
        odb::dbNet_destroy $stage_net
        est::estimate_parasitic_net $driver_net
        sta::delays_invalid
        break
      }
      set into $new_into
      set out $new_out
      incr stages
      incr added
    }
    puts [format "useful skew: %s, %d registers, %d stages, into %s to %s ns, out of %s to %s ns" $gate \
      [dict size $members] $stages [ns [lindex $first 0]] [ns $into] [ns [lindex $first 1]] [ns $out]]
  }
  puts "useful skew: $below of [llength $candidates] gated groups below [ns $target] ns, $added stages"
  return $added
}

# Useful skew for single registers
#
# A path inside one gated group keeps its skew above. In run 75 the carry chain of a hit counter
# (overflow_count[32] to [63], one group) missed setup by 0.051 ns on the second round's extraction,
# and the round's repair, which judged its pin swaps on estimated nets, read +0.108 ns and extracted at
# -0.065 ns. A register whose worst setup path in is below the target gets sg13g2_buf_2 stages in
# front of its own clock pin while the lesser of its slack in and its slack out grows, as above. The
# register's path to itself moves with both ends, so it is left out of both slacks.

proc register_slacks {inst} {
  set name [get_full_name $inst]
  set into 1e-6
  foreach path_end [find_timing_paths -to $inst -path_delay max -scenes slow -sort_by_slack \
      -group_path_count 20 -endpoint_path_count 20] {
    if {[path_start_name $path_end] ne $name} {
      set into [expr {min($into, [$path_end slack])}]
    }
  }
  set out 1e-6
  foreach path_end [find_timing_paths -from $inst -path_delay max -scenes slow -sort_by_slack \
      -group_path_count 20 -endpoint_path_count 1] {
    set end_inst [[$path_end pin] instance]
    if {$end_inst eq "NULL" || $end_inst eq "" || [get_full_name $end_inst] ne $name} {
      set out [expr {min($out, [$path_end slack])}]
    }
  }
  return [list $into $out]
}

proc skew_registers {target stage max_stages} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set target [expr {$target * 1e-9}]
  set stage [expr {$stage * 1e-9}]
  set names {}
  foreach path_end [find_timing_paths -path_delay max -scenes slow -sort_by_slack -slack_max [expr {$target * 1e9}] \
      -group_path_count 100 -endpoint_path_count 1] {
    set pin [sta::sta_to_db_pin [$path_end pin]]
    if {$pin eq "NULL" || [string match *dbBTerm* $pin]} continue
    set inst [$pin getInst]
    set master [$inst getMaster]
    if {![$master isSequential] || [$master isBlock] || [string match sg13g2_*lgcp_* [$master getName]]} continue
    if {[$inst findITerm CLK] eq "NULL" || [$inst getName] in $names} continue
    lappend names [$inst getName]
  }
  set added 0
  foreach name $names {
    set inst [$block findInst $name]
    set clock_iterm [$inst findITerm CLK]
    set timer [timer_inst $inst]
    lassign [register_slacks $timer] into out
    set first [list $into $out]
    set stages 0
    while {$stages < $max_stages && $into < $target
           && min($into + $stage, $out - $stage) > min($into, $out)} {
      lassign [$clock_iterm getAvgXY] ok x y
      set clock_pin [sta::find_pin [$clock_iterm getName /]]
      set driver_net [$clock_pin net]
      set driver_db_net [$clock_iterm getNet]
      set buffer [insert_buffer -buffer_cell sg13g2_buf_2 -load_pins [list $clock_pin] \
        -buffer_name clkskew_register -net_name clknet_skew_register \
        -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]]
      est::estimate_parasitic_net $driver_net
      est::estimate_parasitic_net [$clock_pin net]
      sta::delays_invalid
      lassign [register_slacks $timer] new_into new_out
      if {min($new_into, $new_out) < min($into, $out) + 5e-12} {
        set buffer_inst [sta::sta_to_db_inst $buffer]
        set stage_net [$clock_iterm getNet]
        $clock_iterm disconnect
        $clock_iterm connect $driver_db_net
        odb::dbInst_destroy $buffer_inst
        odb::dbNet_destroy $stage_net
        est::estimate_parasitic_net $driver_net
        sta::delays_invalid
        break
      }
      set into $new_into
      set out $new_out
      incr stages
      incr added
    }
    puts [format "useful skew: register %s, %d stages, into %s to %s ns, out of %s to %s ns" $name $stages \
      [ns [lindex $first 0]] [ns $into] [ns [lindex $first 1]] [ns $out]]
  }
  puts "useful skew: [llength $names] registers below [ns $target] ns, $added stages"
  return $added
}
