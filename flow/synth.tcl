yosys -import
source flow/common.tcl

set rtl_files $::env(RTL_FILES)

set slow_lib [dict get $cell_libs slow]
file mkdir $build_dir

# every kit cell outside the approved list is refused
set channel [open $slow_lib r]
set kit_cells [regexp -all -inline -line {^\s*cell\s*\(\s*"?(\w+)"?\s*\)} [read $channel]]
close $channel
set dont_use_args {}
foreach {match cell} $kit_cells {
  if {$cell ni $approved_cells} {
    lappend dont_use_args -dont_use $cell
  }
}

# kit cells and SRAMs stay black boxes
read_liberty -lib $slow_lib
foreach master $sram_masters {
  read_liberty -lib $sram_dir/lib/${master}_slow_1p08V_125C.lib
}

set slang_args [list --top $level --keep-hierarchy --ignore-assertions]
if {[info exists ::env(SYNTH_PARAMETERS)]} {
  foreach parameter $::env(SYNTH_PARAMETERS) {
    lappend slang_args -G $parameter
  }
}
if {[info exists ::env(SYNTH_BLACKBOXES)]} {
  foreach module $::env(SYNTH_BLACKBOXES) {
    lappend slang_args --blackboxed-module $module
  }
}
read_slang {*}$slang_args {*}$rtl_files
setattr -unset init
hierarchy -check -top $level

# slang records the parameters of a black box, and a stray generate index, on its instances,
# which the netlist reader refuses (STA-0171), so they are removed
if {[info exists ::env(SYNTH_BLACKBOXES)]} {
  foreach module $::env(SYNTH_BLACKBOXES) {
    set instances [tee -q -s result.string dump $level/t:$module]
    set parameters {}
    foreach {line name} [regexp -all -inline -line {^\s*parameter\s+\\(\S+)} $instances] {
      lappend parameters $name
    }
    foreach parameter [lsort -unique $parameters] {
      setparam -unset $parameter $level/t:$module
    }
  }
}

synth -top $level
opt -purge

# ABC's own delay figure leaves out the wires and the flops' overhead, and counts buffers that
# floorplan removes: the placed sweeper path read 1.5 times that figure at global route (7.5 ns of
# cells against 5.1). Given more than the logic budget (6.2 ns) over 1.5, ABC recovers area by
# turning prefix trees into ripple chains, so its target is 55% of the period. The top's 32-bit hit
# and overflow counters became such chains, spread over the crowded centre of the band, and missed setup
# by 0.43 ns after routing, so the top's target is 35%: on the netlist without wires the counters gain
# 0.46 to 0.65 ns, for 0.6% more area.
set abc_share [expr {$level eq "eoc_top" ? 0.35 : 0.55}]
set abc_delay_ps [expr {round($abc_share * $::env(CLOCK_PERIOD_NS) * 1000)}]
set constraints $build_dir/abc.constr
set channel [open $constraints w]
puts $channel "set_driving_cell sg13g2_buf_4"
puts $channel "set_load 6.0"
close $channel

# flops are named after the registers that they hold
proc map_cells {} {
  splitnets
  yosys rename -wire t:*DFF*
  dfflibmap -liberty $::slow_lib {*}$::dont_use_args
  opt
  setundef -zero
  abc -D $::abc_delay_ps -liberty $::slow_lib {*}$::dont_use_args -constr $::constraints \
    -script "+strash;dch;map,{D};topo;stime,-c;buffer,-c;upsize,-c,{D};dnsize,-c,{D};stime,-p"
  splitnets
  opt_clean -purge
}

# Cell count by module on a copy mapped with its hierarchy, without the buffers that floorplan
# removes. The netlist itself is mapped flat, because constants and unused logic cross module ports.
set channel [open $build_dir/unbuffer.v w]
puts $channel "(* techmap_celltype = \"[lsearch -all -inline $approved_cells sg13g2_buf_*]\" *)"
puts $channel "module unbuffer (input A, output X);\n  assign X = A;\nendmodule"
close $channel
design -save generic
map_cells
techmap -map $build_dir/unbuffer.v
opt_clean -purge
tee -q -o $build_dir/1_synth_hierarchy.rpt stat -liberty $slow_lib -top $level
design -load generic

flatten
opt -purge
techmap
opt -fast -purge
map_cells

# first stages of synchronizers, which scan replacement leaves as plain flops
set first_stages [tee -q -s result.string select -list \
  t:sg13g2_*df* a:src=*sync_2ff.sv* a:src=*reset_sync.sv* %u %i */*.meta_q* %i]
set channel [open $build_dir/1_synth_first_stages.txt w]
foreach line [split $first_stages "\n"] {
  if {[string match $level/* $line]} {
    puts $channel [string range $line [string length $level/] end]
  }
}
close $channel
hilomap -singleton -hicell sg13g2_tiehi L_HI -locell sg13g2_tielo L_LO
insbuf -buf sg13g2_buf_1 A X
check -assert -mapped
tee -q -o $build_dir/1_synth_flat.rpt stat -liberty $slow_lib

write_verilog -noattr -noexpr -nohex -nodec $build_dir/1_synth.v

# summary
proc read_text {path} {
  set channel [open $path r]
  set text [read $channel]
  close $channel
  return $text
}

set hierarchy [read_text $build_dir/1_synth_hierarchy.rpt]
set start [string first "=== design hierarchy ===" $hierarchy]
set section [string range $hierarchy $start [string first "\n\n" $hierarchy [expr {$start + 50}]]]
set lines [list "cells by module (hierarchical mapping), without buffers, submodules included" \
  [format "%8s  %s" cells module]]
foreach {match count module} [regexp -all -inline -line {^\s+(\d+)\s+\S+\s+(\S+)$} $section] {
  if {![string match clock_gate* $module]} {
    lappend lines [format "%8d  %s" $count $module]
  }
}

set flat [read_text $build_dir/1_synth_flat.rpt]
set totals [dict create cells 0 buffers 0 ties 0 flops 0]
foreach {match count area cell} [regexp -all -inline -line {^\s+(\d+)\s+(\S+)\s+(sg13g2_\w+|RM_\w+)$} $flat] {
  dict incr totals cells $count
  switch -glob $cell {
    sg13g2_buf_* { dict incr totals buffers $count }
    sg13g2_tie* { dict incr totals ties $count }
    sg13g2_*df* { dict incr totals flops $count }
  }
}
lappend lines "" [format "flat netlist cells %d, of which buffers %d, tie cells %d, flops %d" \
  [dict get $totals cells] [dict get $totals buffers] [dict get $totals ties] [dict get $totals flops]]
lappend lines [format "cells without buffers and tie cells %d" \
  [expr {[dict get $totals cells] - [dict get $totals buffers] - [dict get $totals ties]}]]
if {[info exists ::env(SYNTH_PARAMETERS)] && $::env(SYNTH_PARAMETERS) ne ""} {
  lappend lines "parameters $::env(SYNTH_PARAMETERS)"
}
set channel [open $build_dir/1_synth.rpt w]
puts $channel [join $lines "\n"]
close $channel
puts [join $lines "\n"]
