# Flat timing of the assembled top: the top netlist with the slice netlist in
# each of the four instances, one corner and one mode a session

set failures 0
set passes 0
set report {}
set slices {u_slice0 u_slice1 u_slice2 u_slice3}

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
  note "flat timing: $passes passed, $failures failed"
  set channel [open [setting FLAT_OUT] w]
  puts $channel [join $report \n]
  close $channel
  exit [expr {$failures > 0 ? 1 : 0}]
}

proc require_file {file} {
  if {![file exists $file]} {
    error "no file $file"
  }
  return $file
}

# Port budgets count from the mean clock arrival at the top's own registers,
# as in the top's sign-off, where each slice is a timing model without
# registers. Read flat, the sign-off helper would take in the slices'
# registers too, which are clocked later, so the constraints are read with
# this procedure in its place.
proc at_mean_arrival {clock} {
  if {!$::clock_tree_built} {
    return [list -clock $clock]
  }
  # Every clock is propagated first, as the sign-off helper does. With clk_reg
  # still ideal, the router's timer put the mean arrival of the clk registers
  # 2.5 ps early at SS, and the sign-off timer did not.
  set_propagated_clock [all_clocks]
  set arrivals {}
  foreach pin [all_registers -rise_clock [get_clocks $clock] -edge_triggered -clock_pins] {
    set name [get_full_name $pin]
    if {[string match u_slice* $name]} continue
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    if {$early eq "" || $late eq ""} continue
    lappend arrivals [list $name [expr {($early + $late) / 2.0}]]
  }
  if {[llength $arrivals] == 0} {
    error "no register of the top on clock $clock"
  }
  set mean [expr {[tcl::mathop::+ {*}[lmap entry $arrivals {lindex $entry 1}]] / [llength $arrivals]}]
  set nearest [lindex [lsort -real -index 1 [lmap entry $arrivals {list [lindex $entry 0] [expr {abs([lindex $entry 1] - $mean)}]}]] 0 0]
  note [format "ports of %s count from %s, nearest the mean arrival %.1f ps of %d top registers" $clock $nearest $mean [llength $arrivals]]
  return [list -clock $clock -reference_pin [get_pins $nearest]]
}

# The mode's constraints without the line that sources the sign-off helper
proc read_top_constraints {sdc} {
  set channel [open $sdc]
  set text [read $channel]
  close $channel
  regsub -all -line {^\s*source\s+\S*/sdc\.tcl\s*$} $text "" text
  set copy [file rootname [setting FLAT_OUT]].sdc
  set channel [open $copy w]
  puts $channel $text
  close $channel
  read_sdc $copy
}

# Worst slack, total negative slack and failing endpoints of one check, over
# all endpoints, inside the slices and in each slice instance, at the top's
# own registers and at its output ports, and the worst endpoints. Each slice
# instance's worst path is written out in full beside the report.
proc slack_figures {delay corner mode} {
  global slices
  with_output_to_variable text {
    report_checks -path_delay $delay -format end -group_path_count 100000000 -endpoint_path_count 1 -digits 1
  }
  set check [expr {$delay eq "max" ? "setup" : "hold"}]
  # An endpoint timed in more than one path group counts once, at its worst.
  set found {}
  foreach line [split $text \n] {
    set line [string trim $line]
    if {[regexp {^(\S+).* (-?[0-9.]+) \((MET|VIOLATED)\)$} $line -> endpoint slack]} {
      if {![dict exists $found $endpoint] || $slack < [lindex [dict get $found $endpoint] 0]} {
        dict set found $endpoint [list $slack $line]
      }
    }
  }
  if {[dict size $found] == 0} {
    error "no timed endpoint for $check"
  }
  set entries {}
  dict for {endpoint entry} $found {
    lassign $entry slack line
    set parts {all top}
    if {[regexp {^(u_slice[0-3])/} $endpoint -> instance]} {
      set parts [list all slices $instance]
    } elseif {[string first / $endpoint] < 0} {
      set parts {all ports}
    }
    lappend entries [list $slack $parts $line $endpoint]
  }
  set entries [lsort -real -index 0 $entries]
  set paths [open [file rootname [setting FLAT_OUT]].$check.paths.txt w]
  foreach part [concat all slices $slices top ports] {
    set worst ""
    set total 0.0
    set failing 0
    set count 0
    foreach entry $entries {
      lassign $entry slack parts line endpoint
      if {$part ni $parts} continue
      incr count
      if {$worst eq ""} {
        set worst $slack
        set worst_endpoint $endpoint
      }
      if {$slack < 0} {
        set total [expr {$total + $slack}]
        incr failing
      }
    }
    if {$count == 0} {
      if {$part eq "ports"} continue
      error "no $check endpoint in the $part"
    }
    note [format "figure flat %s %s %s %s_wns_ps %.1f tns_ps %.1f failing %d of %d endpoints" $corner $mode $part $check $worst $total $failing $count]
    if {$part in $slices} {
      set pin [get_pins [string map {\[ \\\[ \] \\\]} $worst_endpoint]]
      with_output_to_variable report {
        report_checks -path_delay $delay -to $pin -format full_clock_expanded -fields {slew cap input_pins fanout} -digits 2
      }
      puts $paths "$part, worst $check endpoint\n$report"
    }
  }
  close $paths
  foreach entry [lrange $entries 0 7] {
    note "  [lindex $entry 2]"
  }
  return [lindex $entries 0 0]
}

if {[catch {
  set corner [setting FLAT_CORNER]
  set mode [setting FLAT_MODE]
  set top_netlist [require_file [setting FLAT_TOP_NETLIST]]
  set slice_netlist [require_file [setting FLAT_SLICE_NETLIST]]
  set sdc [require_file [setting FLAT_SDC constraints/csir_top.$mode.sdc]]
  note "flat timing: $corner corner, $mode mode, top $top_netlist, slice $slice_netlist in each of [llength $slices] instances, constraints $sdc"

  # Liberty of one corner alone, so the design links for timing only; taps
  # have no timing view and stay empty
  set upper [string toupper $corner]
  foreach lib [concat $::env(LIBS_$upper) $::env(MACRO_LIBS)] {
    read_liberty $lib
  }

  read_verilog $slice_netlist
  read_verilog $top_netlist
  link_design -hier csir_top

  # The timer is set to compute cell delays as the sign-off timer does.
  set timer [require_file [setting FLAT_TIMER]]
  source $timer
  note "timer settings from $timer"

  foreach slice $slices {
    if {[llength [get_cells -quiet $slice/*]] == 0} {
      error "instance $slice holds no cells after linking"
    }
  }

  # Parasitics go in ahead of the constraints, since the port reference is
  # the register nearest the mean clock arrival, which the wires move by
  # about 300 ps at SS.
  set top_spef [setting FLAT_TOP_SPEF none]
  set slice_spef [setting FLAT_SLICE_SPEF none]
  if {$top_spef ne "none"} {
    read_spef [require_file $top_spef]
    note "top parasitics from $top_spef"
  } else {
    note "no top SPEF: top wires carry no parasitics, only pin loads"
  }
  if {$slice_spef ne "none"} {
    require_file $slice_spef
    foreach slice $slices {
      read_spef -path $slice $slice_spef
    }
    note "slice parasitics from $slice_spef on each instance"
  } else {
    note "no slice SPEF: slice wires carry no parasitics, only pin loads"
  }

  # clocks: propagated once both levels have their tree
  set clocks [setting FLAT_CLOCKS]
  if {$clocks ni {ideal propagated}} {
    error "FLAT_CLOCKS must be ideal or propagated, not $clocks"
  }
  set ::clock_tree_built [expr {$clocks eq "propagated"}]
  read_top_constraints $sdc
  if {$::clock_tree_built} {
    set_propagated_clock [all_clocks]
    note "clocks propagated through both trees"
  } else {
    note "clocks ideal: the netlists are timed as before the clock tree"
  }

  # setup and hold at every corner
  set worst [slack_figures max $corner $mode]
  check "flat $corner $mode setup" [expr {$worst >= 0}] "worst slack $worst ps"
  set worst [slack_figures min $corner $mode]
  check "flat $corner $mode hold" [expr {$worst >= 0}] "worst slack $worst ps"

  # Worst slack across the slice edge by port group and instance, for the
  # slice's port budgets: paths through the group's pins
  foreach {group pattern} {hop {hop_data* hop_end hop_first hop_good hop_index* hop_restart hop_user* hop_valid} \
      hop_release {hop_release} cfg {cfg_* rst_n} est {est_data* est_index* est_last est_mode* est_user* est_valid} \
      sts {sts_*} est_credit {est_credit} scan {scan_in* scan_out*}} {
    foreach slice $slices {
      set pins {}
      foreach name $pattern {
        lappend pins {*}[get_pins -quiet $slice/$name]
      }
      if {![llength $pins]} {
        error "no pin of group $group on $slice"
      }
      foreach delay {max min} {
        with_output_to_variable text {
          report_checks -path_delay $delay -through $pins -format end -digits 1
        }
        set check [expr {$delay eq "max" ? "setup" : "hold"}]
        if {![regexp {(-?[0-9.]+) \((MET|VIOLATED)\)} $text -> slack]} {
          error "no $check path through group $group of $slice"
        }
        note "figure flat $corner $mode edge $group $slice ${check}_ps $slack over [llength $pins] pins"
      }
    }
  }

  set setup_file [file rootname [setting FLAT_OUT]].check_setup.txt
  check_setup -verbose > $setup_file
  set channel [open $setup_file]
  set lines [llength [lsearch -all -inline -not [split [read $channel] \n] {}]]
  close $channel
  note "check_setup: $lines lines in $setup_file"
} message]} {
  check "flat timing" 0 "cannot run: $message"
}
finish
