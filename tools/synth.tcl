# Synthesis of one level with gatesyn, driven by the variables that the Makefile exports

set top $::env(SYNTH_TOP)
set out $::env(SYNTH_OUT)
file mkdir $out
set_thread_count $::env(SYNTH_THREADS)

# libraries
# The first file sets the time unit (ps), so the LVT sequential library comes
# first and the memories' views (in ns) come last.
foreach lib $::env(LIBS_SS) {
  read_liberty $lib
}
foreach lib $::env(MACRO_LIBS) {
  read_liberty $lib
}

# cells kept out of the netlist
# DFFHQx4 and DFFLQx4 have no scan twin, so every register must map to a
# flop that the scan swap can replace. Scan flops and extra clock gates are
# added by the layout, never by synthesis.
set_dont_use {DFFHQx4_* DFFLQx4_* SDF* ICGx*DC_* *x1p*_ASAP7* *xp*_ASAP7*}

# registers as written
# Constant and equal registers stay, so that every register of the RTL
# pairs by name with a flop of the netlist.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# sources
set params {}
if {[info exists ::env(SYNTH_PARAMS)]} {
  foreach assignment $::env(SYNTH_PARAMS) {
    lappend params -parameter $assignment
  }
}
set boxes {}
if {[info exists ::env(SYNTH_BLACKBOXES)]} {
  foreach box $::env(SYNTH_BLACKBOXES) {
    lappend boxes -blackbox $box
  }
}
read_rtl -top $top -library_dir $::env(SYNTH_LIBRARY_DIR) {*}$params {*}$boxes $::env(SYNTH_SOURCES)

# Logic is optimised across module borders, and each cell is then put back
# into a module, so that the flat netlist names it by its unit.
set_keep_hierarchy -all -across

# constraints
read_sdc -read_dir $::env(SIGNOFF_SDC_DIR) $::env(SYNTH_SDC)

# clock gates
# An enable that is tied on would let the gate go, and the plan keeps every
# instantiated gate for its test enable.
set gates [get_cells -hierarchical -filter "ref_name =~ ICG*"]
if {[llength $gates]} {
  set_dont_touch $gates
}

# build
synthesize -effort $::env(SYNTH_EFFORT) -stages $out/stages
report_results > $out/results.txt
report_estimate -path_count 4 > $out/estimate.txt
report_checks -path_count 20 > $out/paths.txt
report_cell_usage > $out/cell_usage.txt
write_netlist -flat -paths $out/$top.v

# A hardened block has one build, which its views carry, and the layout's
# netlist reader refuses parameters on its instances (OUT-019), so they are
# dropped from the black boxes' instances.
if {[llength $boxes]} {
  set file [open $out/$top.v]
  set text [read $file]
  close $file
  foreach box $::env(SYNTH_BLACKBOXES) {
    regsub -all [format {\m%s #\((\.\w+\([^()]*\)(, )?)+\) } $box] $text "$box " text
  }
  set file [open $out/$top.v w]
  puts -nonewline $file $text
  close $file
}
write_register_record -flat $out/registers.tsv

# cells by unit and by threshold voltage
# The unit is the first instance below the top, with generate indexes
# dropped, so the lanes add up to one line.
set units {}
set flavours {}
foreach cell [get_cells *] {
  set name [get_full_name $cell]
  set master [get_property $cell ref_name]
  if {[regexp {^([^./]+)[./]} $name -> unit]} {
    regsub -all {\[[0-9]+\]} $unit {} unit
  } else {
    set unit (top)
  }
  dict incr units $unit
  dict incr flavours [lindex [split $master _] end]
}
set report [open $out/cells_by_unit.txt w]
puts $report [format "%-40s %8s" unit cells]
foreach {unit count} [lsort -stride 2 -index 1 -integer -decreasing $units] {
  puts $report [format "%-40s %8d" $unit $count]
}
puts $report [format "%-40s %8d" total [llength [get_cells *]]]
close $report

set report [open $out/cells_by_vt.txt w]
foreach {flavour count} $flavours {
  puts $report [format "%-6s %8d" $flavour $count]
}
close $report
