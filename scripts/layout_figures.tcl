# Utilization, SLVT share and clock-tree slew of one level's layout

set failures 0
set passes 0
set report {}

# SLVT share limit of the specification, per level and flat
set slvt_limit_pct 25.0

proc note {line} {
  global report
  lappend report $line
  puts $line
}

proc check {name ok detail} {
  global failures passes
  if {$ok} {
    incr passes
    note "pass $name: $detail"
  } else {
    incr failures
    note "FAIL $name: $detail"
  }
}

proc setting {name {default ""}} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  if {$default eq ""} {
    error "$name is not set"
  }
  return $default
}

proc finish {} {
  global failures passes report
  note "layout figures: $passes passed, $failures failed"
  set channel [open [setting FIGURES_OUT] w]
  puts $channel [join $report \n]
  close $channel
  exit [expr {$failures > 0 ? 1 : 0}]
}

proc area_um2 {master dbu} {
  expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}
}

# Standard cells are the netlist's cells: taps and fillers are left out.
proc counted {master} {
  expr {[string match CORE* [$master getType]] && [$master getType] ni {CORE_WELLTAP CORE_SPACER CORE_ANTENNACELL}}
}

proc read_layout {file} {
  if {![file exists $file]} {
    error "no layout $file"
  }
  if {[file extension $file] eq ".def"} {
    read_lef $::env(TECH_LEF)
    foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS) [setting BLOCK_LEFS " "]] {
      read_lef $lef
    }
    read_def $file
  } else {
    read_db $file
  }
  if {[ord::get_db_block] eq "NULL"} {
    error "no design in $file"
  }
}

# Area and threshold-voltage mix
proc area_figures {level} {
  global slvt_limit_pct
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set cells 0
  set slvt 0
  set cell_area 0.0
  set macro_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + [area_um2 $master $dbu]}]
      continue
    }
    if {![counted $master]} continue
    incr cells
    if {[string match *_SL [$master getName]]} {
      incr slvt
    }
    set cell_area [expr {$cell_area + [area_um2 $master $dbu]}]
  }
  set core [$block getCoreArea]
  set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
  if {$cells == 0 || $core_area <= $macro_area} {
    error "no standard cells or no free core area in the layout"
  }

  set utilization [expr {100.0 * $cell_area / ($core_area - $macro_area)}]
  note [format "figure %s utilization_pct %.1f (standard cells %.1f um2, core %.1f um2, macros %.1f um2)" \
    $level $utilization $cell_area $core_area $macro_area]
  note "figure $level cells $cells"
  note "figure $level slvt_cells $slvt"
  set share [expr {100.0 * $slvt / $cells}]
  check "$level SLVT share" [expr {$share <= $slvt_limit_pct}] [format "%.1f%% of %d cells, at most %.0f%%" $share $cells $slvt_limit_pct]

  # flat: the top's own cells and four times the slice's
  if {$level eq "csir_top"} {
    set slice_file [setting FIGURES_SLICE]
    set channel [open $slice_file]
    set text [read $channel]
    close $channel
    if {![regexp -line {^figure csir_slice cells (\d+)$} $text -> slice_cells]
        || ![regexp -line {^figure csir_slice slvt_cells (\d+)$} $text -> slice_slvt]
        || ![regexp -line {^layout of csir_slice: (.*)$} $text -> slice_layout]} {
      error "no slice cell counts in $slice_file"
    }
    set flat_cells [expr {$cells + 4 * $slice_cells}]
    set flat_slvt [expr {$slvt + 4 * $slice_slvt}]
    set flat_share [expr {100.0 * $flat_slvt / $flat_cells}]
    note "figure flat cells $flat_cells (slice from $slice_layout)"
    check "flat SLVT share" [expr {$flat_share <= $slvt_limit_pct}] [format "%.1f%% of %d cells, at most %.0f%%" $flat_share $flat_cells $slvt_limit_pct]
  }
}

# Clock-path slew limits of an SDC, as {clock limit}; "*" for all clocks
proc clock_slew_limits {sdc} {
  set channel [open $sdc]
  set text [read $channel]
  close $channel
  set limits {}
  foreach line [split [string map {"\\\n" " "} $text] \n] {
    set line [string trim $line]
    if {![string match set_max_transition* $line] || [string first -clock_path $line] < 0} continue
    if {![regexp {\s([0-9.]+)\s} "$line " -> value]} {
      error "unread clock slew limit in $sdc: $line"
    }
    if {[regexp {get_clocks\s+\{?([^\]\}]+)} $line -> names]} {
      foreach name $names {
        lappend limits $name $value
      }
    } else {
      lappend limits * $value
    }
  }
  return $limits
}

# Every pin of the clock tree: from each clock's source through every cell
# whose output still carries the clock, down to the clock pins of registers,
# gates and macros
proc clock_tree_pins {} {
  set pins {}
  set queue {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend pins $source [get_name $clock]
      lappend queue [list $source [get_name $clock]]
    }
  }
  set seen {}
  while {[llength $queue]} {
    set queue [lassign $queue entry]
    lassign $entry driver clock
    set net [get_nets -quiet -of_objects $driver]
    if {$net eq ""} {
      error "[get_full_name $driver] of clock $clock drives no net"
    }
    if {[dict exists $seen [get_full_name $net]]} continue
    dict set seen [get_full_name $net] 1
    foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
      lappend pins $load $clock
      foreach output [get_pins -quiet -of_objects [get_property $load instance] -filter "direction == output"] {
        if {[llength [get_property $output clocks]] && [get_nets -quiet -of_objects $output] ne ""} {
          lappend pins $output $clock
          lappend queue [list $output $clock]
        }
      }
    }
  }
  return $pins
}

proc slew_figures {level corner mode} {
  set sdc [setting FIGURES_SDC [file join constraints $level.$mode.sdc]]
  set limits [clock_slew_limits $sdc]

  set upper [string toupper $corner]
  foreach lib [concat $::env(LIBS_$upper) $::env(MACRO_LIBS) [setting BLOCK_LIBS_$upper " "]] {
    read_liberty $lib
  }
  read_sdc $sdc
  set_propagated_clock [all_clocks]
  source $::env(PLATFORM_DIR)/setRC.tcl
  if {[info exists ::env(FIGURES_SPEF)] && $::env(FIGURES_SPEF) ne ""} {
    read_spef $::env(FIGURES_SPEF)
    set wires "SPEF $::env(FIGURES_SPEF)"
  } else {
    estimate_parasitics -placement
    set wires "wires estimated from placement"
  }

  set worst {}
  set over 0
  set listed {}
  set count 0
  foreach {pin clock} [clock_tree_pins] {
    set name [get_full_name $pin]
    set slew [get_property $pin slew_max]
    incr count
    set kind tree
    if {![get_property $pin is_port]} {
      set inst [[ord::get_db_block] findInst [get_full_name [get_property $pin instance]]]
      if {$inst ne "NULL" && [[$inst getMaster] isBlock]} {
        set kind macro
      }
    }
    if {![dict exists $worst "$clock $kind"] || $slew > [lindex [dict get $worst "$clock $kind"] 0]} {
      dict set worst "$clock $kind" [list $slew $name]
    }
    set limit ""
    if {[dict exists $limits $clock]} {
      set limit [dict get $limits $clock]
    } elseif {[dict exists $limits *]} {
      set limit [dict get $limits *]
    }
    if {$limit ne "" && $slew > $limit} {
      incr over
      if {[llength $listed] < 10} {
        lappend listed [format "%s %.1f" $name $slew]
      }
    }
  }
  if {$count == 0} {
    error "no clock tree pins found"
  }
  dict for {key entry} $worst {
    lassign $key clock kind
    note [format "figure %s %s %s %s clock_slew_ps_%s %.1f at %s (%s)" $level $corner $mode $clock $kind {*}$entry $wires]
  }
  if {[dict size $limits] == 0} {
    note "no clock-path slew limit in $sdc: $count clock tree pins measured, not judged"
    return
  }
  check "$level $corner $mode clock slew" [expr {$over == 0}] "$over of $count clock tree pins over the limits $limits of $sdc"
  foreach line $listed {
    note "  over: $line"
  }
}

if {[catch {
  set level [setting FIGURES_LEVEL]
  set layout [setting FIGURES_DB]
  read_layout $layout
  note "layout of $level: $layout"
  set corner [setting FIGURES_CORNER none]
  if {$corner eq "none"} {
    area_figures $level
  } else {
    slew_figures $level $corner [setting FIGURES_MODE]
  }
} message]} {
  check "figures" 0 "cannot run: $message"
}
finish
