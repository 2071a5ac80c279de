# Scan: flops swapped for their scan twins, and chains stitched by place

# The kit's scan flop of the same edge, drive and threshold voltage, or "" for
# a cell that has none
proc scan_twin {master_name} {
  if {[regexp {^DFF([HL])QNx([123])_ASAP7_75t_(L|R|SL)$} $master_name -> edge drive flavour]} {
    return SDF${edge}x${drive}_ASAP7_75t_$flavour
  }
  return ""
}

proc scan_candidates {exclude} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[scan_twin [[$inst getMaster] getName]] eq ""} continue
    set name [$inst getName]
    set skip 0
    foreach pattern $exclude {
      if {[string match $pattern $name]} {
        set skip 1
      }
    }
    if {!$skip} {
      lappend found $inst
    }
  }
  return $found
}

# The net on a port, made if the netlist left the port open
proc port_net {name} {
  set block [ord::get_db_block]
  set port [$block findBTerm $name]
  if {$port eq "NULL"} {
    error "scan: no port $name"
  }
  set net [$port getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $port connect $net
  }
  return $net
}

# Cell area that the swap adds, for sizing the outline before it is done
proc scan_area_gain {exclude} {
  set db [ord::get_db]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set gain 0.0
  foreach inst [scan_candidates $exclude] {
    set master [$inst getMaster]
    set twin [$db findMaster [scan_twin [$master getName]]]
    set gain [expr {$gain + (double([$twin getWidth]) - [$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  }
  return $gain
}

# Every candidate flop becomes its scan twin with SE on the scan_en port. SI
# stays open until the chains are stitched after the first placement. The
# twin has two pins more, which odb cannot swap in place, so the flop is
# made anew under its own name on the same nets and in the same group.
proc swap_scan_flops {exclude} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set enable [port_net scan_en]
  set count 0
  foreach inst [scan_candidates $exclude] {
    set twin [$db findMaster [scan_twin [[$inst getMaster] getName]]]
    set name [$inst getName]
    set group [$inst getGroup]
    set nets {}
    foreach pin {D CLK QN} {
      dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set scan [odb::dbInst_create $block $twin $name]
    dict for {pin net} $nets {
      if {$net ne "NULL"} {
        [$scan findITerm $pin] connect $net
      }
    }
    [$scan findITerm SE] connect $enable
    if {$group ne "NULL"} {
      $group addInst $scan
    }
    incr count
  }
  puts "scan: $count flops swapped"
  return $count
}

# Chains by place. The scan flops are cut into as many bands of equal count as
# there are chains, from south to north, and each band is walked in a snake
# of an even number of strips, so that a chain starts and ends on the east
# side where its ports are. Chain k runs from scan_in[k] to scan_out[k].
proc stitch_scan_chains {in_port out_port first count strips} {
  set block [ord::get_db_block]
  set flops {}
  foreach inst [$block getInsts] {
    if {[string match SDF* [[$inst getMaster] getName]]} {
      lassign [$inst getLocation] x y
      lappend flops [list $inst $x $y]
    }
  }
  set flops [lsort -integer -index 2 $flops]
  set total [llength $flops]

  for {set chain 0} {$chain < $count} {incr chain} {
    set band [lrange $flops [expr {$chain * $total / $count}] [expr {($chain + 1) * $total / $count - 1}]]
    set order {}
    for {set strip 0} {$strip < $strips} {incr strip} {
      set part [lrange $band [expr {$strip * [llength $band] / $strips}] [expr {($strip + 1) * [llength $band] / $strips - 1}]]
      if {$strip % 2 == 0} {
        lappend order {*}[lsort -integer -decreasing -index 1 $part]
      } else {
        lappend order {*}[lsort -integer -index 1 $part]
      }
    }

    set bit [expr {$first + $chain}]
    set previous [port_net "$in_port\[$bit\]"]
    foreach entry $order {
      set inst [lindex $entry 0]
      [$inst findITerm SI] connect $previous
      set previous [[$inst findITerm QN] getNet]
      if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block "[$inst getName]_scan"]
        [$inst findITerm QN] connect $previous
      }
    }

    # scan_out is tied low in the RTL; the tie goes once nothing reads it
    set port [$block findBTerm "$out_port\[$bit\]"]
    set tied [$port getNet]
    $port disconnect
    $port connect $previous
    if {$tied ne "NULL" && [llength [$tied getITerms]] == 1 && [llength [$tied getBTerms]] == 0} {
      set tie [[lindex [$tied getITerms] 0] getInst]
      odb::dbInst_destroy $tie
      odb::dbNet_destroy $tied
    }
    puts "scan: chain $bit has [llength $order] flops"
  }
}
