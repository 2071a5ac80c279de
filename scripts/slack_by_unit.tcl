# Worst setup slack at SS and hold slack at FF of a level's ECO stage, by
# the unit of each endpoint, on the stage's SPEF. Prints one line a unit.

source $::env(FLOW_DIR)/lib/common.tcl

open_stage $::env(SLACK_STAGE)
foreach corner {ss ff} {
  read_spef -corner $corner $::env(SLACK_SPEF)
}
set ::clock_tree_built 1
read_constraints func

set worst {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  set name [$inst getName]
  if {[$master isBlock]} {
    set unit memories
  } elseif {[string match ICG* [$master getName]]} {
    set unit "clock gates"
  } elseif {[regexp {^(SDF|DFF)} [$master getName]]} {
    if {![regexp {^(u_[a-z_]+|g_lane)} $name unit]} {
      set unit "slice edge"
    }
  } else {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm getIoType] ne "INPUT" || [[$iterm getMTerm] getName] in {CLK clk wclk rclk}} continue
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
    set pin [sta::db_to_sta_pin $iterm]
    if {$pin eq "NULL" || $pin eq ""} continue
    set setup [get_property $pin slack_max]
    set hold [get_property $pin slack_min]
    if {![dict exists $worst $unit]} {
      dict set worst $unit [list 1e30 1e30]
    }
    lassign [dict get $worst $unit] best_setup best_hold
    if {[string is double -strict $setup]} {
      set best_setup [expr {min($best_setup, $setup)}]
    }
    if {[string is double -strict $hold]} {
      set best_hold [expr {min($best_hold, $hold)}]
    }
    dict set worst $unit [list $best_setup $best_hold]
  }
}
foreach unit [lsort [dict keys $worst]] {
  lassign [dict get $worst $unit] setup hold
  puts [format "slack %-14s setup %8.1f ps  hold %8.1f ps" $unit $setup $hold]
}
