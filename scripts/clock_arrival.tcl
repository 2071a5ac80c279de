# Clock arrivals of the routed top at one corner, for the integration notes

proc setting {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "clock_arrival: $name is not set"
  }
  return $::env($name)
}

proc require_file {file} {
  if {![file exists $file]} {
    error "clock_arrival: no file $file"
  }
  return $file
}

set corner [setting ARRIVAL_CORNER]
set upper [string toupper $corner]
set figures {}

proc figure {args} {
  global figures
  lappend figures [join $args " "]
}

# views
foreach lib [concat [setting LIBS_$upper] [setting ARRIVAL_SLICE_LIB]] {
  read_liberty [require_file $lib]
}
read_verilog [require_file [setting ARRIVAL_NETLIST]]
link_design csir_top
read_spef [require_file [setting ARRIVAL_SPEF]]

set ::clock_tree_built 1
read_sdc [require_file [setting ARRIVAL_SDC]]
set_propagated_clock [all_clocks]

figure corner $corner

# The top's own registers, the slices aside. The clock multiplexer of the
# register domain gives its registers clk as well, so a register counts for
# clk only where clk_reg does not reach it.
set register_domain {}
foreach pin [all_registers -clock clk_reg -edge_triggered -clock_pins] {
  dict set register_domain [get_full_name $pin] 1
}
foreach clock {clk_reg clk} {
  set early 1e30
  set late -1e30
  set count 0
  foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
    set name [get_full_name $pin]
    if {[string match u_slice* $name]} continue
    if {$clock eq "clk" && [dict exists $register_domain $name]} continue
    set low [get_property $pin arrival_min_rise]
    set high [get_property $pin arrival_max_rise]
    if {![string is double -strict $low] || ![string is double -strict $high]} continue
    set early [expr {min($early, $low)}]
    set late [expr {max($late, $high)}]
    incr count
  }
  if {$count == 0} {
    error "clock_arrival: no register on $clock"
  }
  figure registers $clock $count [format "%.1f %.1f %.1f" $early [mean_clock_arrival $clock] $late]
}

# each slice's clk pin
foreach slice {u_slice0 u_slice1 u_slice2 u_slice3} {
  set pin [get_pins $slice/clk]
  figure slice_pin $slice [format "%.1f %.1f %.1f" \
    [get_property $pin arrival_min_rise] [get_property $pin arrival_max_rise] [get_property $pin slew_max_rise]]
}

# Worst slack between the two clocks in each direction. A later clk_reg adds
# its delay to the setup slack of clk to clk_reg and to the hold slack of
# clk_reg to clk, and takes it from the other two.
foreach {from to} {clk clk_reg clk_reg clk} {
  foreach delay {max min} {
    set paths [find_timing_paths -from [get_clocks $from] -to [get_clocks $to] -path_delay $delay -group_path_count 1]
    if {[llength $paths] == 0} {
      error "clock_arrival: no path from $from to $to"
    }
    set path [lindex $paths 0]
    figure crossing $from $to [expr {$delay eq "max" ? "setup" : "hold"}] \
      [format "%.1f" [get_property $path slack]] [get_full_name [get_property $path endpoint]]
  }
}

# written only once every figure is in
set output [open [setting ARRIVAL_OUT] w]
puts $output [join $figures \n]
close $output
