# Power of a slice layout on the simulated workload, with wires estimated
# from placement or read from a SPEF

proc setting {name {default ""}} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  if {$default eq ""} {
    error "$name is not set"
  }
  return $default
}

proc need {file} {
  if {![file exists $file]} {
    error "no file $file"
  }
  return $file
}

if {[catch {

# views and layout
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}
foreach lib [concat $::env(LIBS_TT) $::env(MACRO_LIBS)] {
  read_liberty $lib
}
read_def [need [setting POWER_DEF]]
if {[ord::get_db_block] eq "NULL"} {
  error "no design in [setting POWER_DEF]"
}

# constraints and wires
read_sdc [need [setting POWER_SDC]]
source $::env(PLATFORM_DIR)/setRC.tcl
source [need [setting POWER_SETUP]]
set_wire_rc -clock -layer $clock_wire_layer

# A layout with a tree has clock buffers on the clock net; before the tree
# the clock stays ideal and the tree's power is missing.
set tree_built 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match clkbuf_* [$inst getName]]} {
    set tree_built 1
    break
  }
}
if {$tree_built} {
  set_propagated_clock [all_clocks]
}

set spef [setting POWER_SPEF none]
if {$spef ne "none"} {
  read_spef [need $spef]
  set wires "read from [file tail $spef]"
} else {
  estimate_parasitics -placement
  set wires "estimated from placement"
}

# activity
read_saif -scope [setting POWER_SCOPE] [need [setting POWER_SAIF]]
set pins 0
set origins {}
foreach pin [get_pins -hierarchical *] {
  if {[get_property $pin direction] eq "internal"} continue
  incr pins
  dict incr origins [lindex [get_property $pin activity] 2]
}
# The timer gives the pins of the ungated clock network the clock's own
# activity in place of the file's, which is the same.
set annotated 0
foreach origin {saif clock} {
  if {[dict exists $origins $origin]} {
    incr annotated [dict get $origins $origin]
  }
}

# stated estimates of the memories, added per instance as sign-off does
set estimates {}
set limits [open [need [setting POWER_LIMITS]]]
foreach line [split [read $limits] \n] {
  if {[regexp {^\s*macro_mw\.(\S+)\s*=\s*([0-9.]+)} $line -> cell value]} {
    dict set estimates $cell $value
  }
}
close $limits

# power by instance, as sign-off lists it
set table [open [setting POWER_INSTANCES] w]
puts $table "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"
set estimate_w 0.0
foreach inst [sta::network_leaf_instances] {
  set cell [get_property $inst ref_name]
  puts $table [join [list [string map {\\ {}} [get_full_name $inst]] $cell {*}[sta::instance_power $inst [sta::cmd_scene]]] \t]
  if {[dict exists $estimates $cell]} {
    set estimate_w [expr {$estimate_w + [dict get $estimates $cell] / 1e3}]
  }
}
close $table

# power by group
# The total is the sum of the groups, as sign-off's is the sum of the
# instances; the timer's own total row came out 0.02 mW lower.
set result [sta::design_power [sta::cmd_scene]]
set groups {sequential 4 combinational 8 clock 12 macro 16 pad 20}
set report [open [setting POWER_OUT] w]
set figures {}
set sums {0.0 0.0 0.0 0.0}
foreach {group first} $groups {
  set values [lrange $result $first [expr {$first + 3}]]
  dict set figures $group $values
  set sums [lmap sum $sums value $values {expr {$sum + $value}}]
}
dict set figures total $sums
proc mw {watts} {
  format %.2f [expr {$watts * 1e3}]
}
set lines {}
lappend lines "power estimate of [file tail [setting POWER_DEF]], wires $wires, activity of [file tail [setting POWER_SAIF]]"
lappend lines [format "activity: %d of %d pins from the simulation or the clock (%.1f %%), %s" $annotated $pins \
  [expr {100.0 * $annotated / max($pins, 1)}] $origins]
lappend lines [format "%-28s %9s %9s %9s %9s" group internal switching leakage total]
foreach {group first} $groups {
  lassign [dict get $figures $group] internal switching leakage total
  lappend lines [format "%-28s %9s %9s %9s %9s" $group [mw $internal] [mw $switching] [mw $leakage] [mw $total]]
}
lassign [dict get $figures macro] internal switching leakage total
lappend lines [format "%-28s %9s %9s %9s %9s" "macro with stated estimates" "" "" "" [mw [expr {$total + $estimate_w}]]]
lassign [dict get $figures total] internal switching leakage total
lappend lines [format "%-28s %9s %9s %9s %9s" "total with stated estimates" [mw $internal] [mw $switching] [mw $leakage] \
  [mw [expr {$total + $estimate_w}]]]
foreach line $lines {
  puts $report $line
  puts $line
}
close $report

# With fewer than 95 % of the pins from the simulation the figure would
# rest on the timer's guesses, as sign-off's bar has it.
if {$annotated < 0.95 * $pins} {
  error "only $annotated of $pins pins have activity from the simulation"
}

} message]} {
  puts "power_estimate: FAIL $message"
  exit 1
}
exit 0
