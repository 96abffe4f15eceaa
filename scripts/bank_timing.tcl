# Worst setup and hold slack into and out of each output buffer bank of the routed top, on the
# extracted parasitics (setup at the slow corner, hold at the fast one).
# Run by make bank-timing on build/eoc_top/9_final.odb; prints one line a bank and direction.
source flow/common.tcl

set ::clock_tree_built 1
load_stage 9_final
foreach corner {slow fast} {
  read_spef -corner $corner $build_dir/9_final_$corner.spef
}
constrain_tree

set block [ord::get_db_block]
set banks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $barrel_bank_master} {
    lappend banks $inst
  }
}
if {[llength $banks] != 2} {
  error "found [llength $banks] output buffer banks, expected 2"
}

proc worst {direction path_delay scene pins} {
  if {$direction eq "into"} {
    set paths [find_timing_paths -to $pins -path_delay $path_delay -scenes $scene -group_path_count 1]
  } else {
    set paths [find_timing_paths -through $pins -path_delay $path_delay -scenes $scene -group_path_count 1]
  }
  if {[llength $paths] == 0} {
    error "no $path_delay path $direction the bank at [llength $pins] pins"
  }
  set path_end [lindex $paths 0]
  return [list [ns [$path_end slack]] [get_full_name [get_property $path_end startpoint]] [get_full_name [$path_end pin]]]
}

puts [format "%-36s %-5s %-6s %9s  %s" bank path check "slack ns" "start -> end"]
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $banks] {
  set name [$inst getName]
  set inputs {}
  set outputs {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
    set pin [sta::find_pin "$name/[[$iterm getMTerm] getName]"]
    if {$pin eq "" || $pin eq "NULL"} {
      error "no timing pin for $name/[[$iterm getMTerm] getName]"
    }
    if {[$iterm isOutputSignal]} {
      lappend outputs $pin
    } elseif {[$iterm isInputSignal]} {
      if {[string match *CLK [[$iterm getMTerm] getName]]} continue
      lappend inputs $pin
    }
  }
  if {[llength $inputs] == 0 || [llength $outputs] == 0} {
    error "$name: [llength $inputs] input and [llength $outputs] output pins"
  }
  foreach {direction pins} [list into $inputs out_of $outputs] {
    foreach {check path_delay scene} {setup max slow hold min fast} {
      lassign [worst $direction $path_delay $scene $pins] slack start end
      puts [format "%-36s %-5s %-6s %9s  %s -> %s" $name [string map {_ " "} $direction] $check $slack $start $end]
    }
  }
}
