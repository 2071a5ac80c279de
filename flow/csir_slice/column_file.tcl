# Gram-Schmidt column file placed as an array ahead of global placement

# Each entry of the file takes one row of the box: its clock gate at the
# row's west end and its 32 registers after it in bit order, spread evenly
# over the box's width. The entries are spread evenly over the box's rows, so
# that the rows left free take the read multiplexers, which the global
# placer puts between the entries that they read. The cells are placed FIRM,
# so global placement works around them, and the placement stage sets them
# back to PLACED after it, for legal placement and repair.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
lassign [lmap value $column_file_box {expr {round($value * $dbu)}}] box_x0 box_y0 box_x1 box_y1

# entries by query (odb keeps the brackets of flat names escaped)
set entry_gate [dict create]
set entry_bits [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![regexp {^u_gram_schmidt\.g_column\\?\[([0-9]+)\\?\]\.g_entry\\?\[([0-9]+)\\?\]\.(.+)$} $name -> column bin rest]} continue
  set key [list $column $bin]
  if {[regexp {^entry_value\\?\[([0-9]+)\\?\]} $rest -> bit]} {
    dict lappend entry_bits $key [list $bit $inst]
  } elseif {[string match ICG* [[$inst getMaster] getName]]} {
    dict set entry_gate $key $inst
  }
}
if {[dict size $entry_bits] == 0} {
  error "column file: no entries found"
}
dict for {key bits} $entry_bits {
  if {![dict exists $entry_gate $key]} {
    error "column file: entry $key has no clock gate"
  }
}

# order of the rows
# The columns follow each other, and within a column the entries that share
# a write bus (one MAC lane, every fourth bin) stand in adjacent rows. The
# read multiplexers' first gates take entries of one column, so they stay
# within its stretch of the array. With the lanes' entries together instead,
# those gates joined entries 31 um apart and global routing failed. The write
# groups are found from the nets on bit 0's D pins.
set group_first [dict create]
dict for {key bits} $entry_bits {
  set flop [lindex [lsort -integer -index 0 $bits] 0 1]
  set net [[$flop findITerm D] getNet]
  lassign $key column bin
  if {![dict exists $group_first $net] || $bin < [dict get $group_first $net]} {
    dict set group_first $net $bin
  }
}
set order {}
dict for {key bits} $entry_bits {
  lassign $key column bin
  set flop [lindex [lsort -integer -index 0 $bits] 0 1]
  set group [dict get $group_first [[$flop findITerm D] getNet]]
  lappend order [list $group $column $bin $key]
}
set order [lsort -integer -index 2 $order]
set order [lsort -integer -index 0 $order]
set order [lsort -integer -index 1 $order]

# free sites of each row in the box
# Taps, other placed cells and blockages (the memory channels and pin
# keep-outs) are stepped over.
set taken [dict create]
foreach inst [$block getInsts] {
  if {![$inst isPlaced] || [[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  dict lappend taken [$box yMin] [list [$box xMin] [$box xMax]]
}
set blocked {}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend blocked [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

set rows {}
set row_heights {}
foreach row [$block getRows] {
  set box [$row getBBox]
  set y [$box yMin]
  if {$y < $box_y0 || [$box yMax] > $box_y1} continue
  set x0 [expr {max([$box xMin], $box_x0)}]
  set x1 [expr {min([$box xMax], $box_x1)}]
  if {$x1 <= $x0} continue
  if {$y in $row_heights} {
    error "column file: the row at [format %.3f [expr {double($y) / $dbu}]] um is cut inside the box"
  }
  lappend row_heights $y
  set site [[$row getSite] getWidth]
  set x0 [expr {[$box xMin] + (($x0 - [$box xMin] + $site - 1) / $site) * $site}]
  set busy {}
  if {[dict exists $taken $y]} {
    set busy [dict get $taken $y]
  }
  foreach area $blocked {
    lassign $area bx0 by0 bx1 by1
    if {$by0 < [$box yMax] && $by1 > $y} {
      lappend busy [list $bx0 $bx1]
    }
  }
  lappend rows [list $y $x0 $x1 $site [$row getOrient] [lsort -integer -index 0 $busy]]
}
set rows [lsort -integer -index 0 $rows]
set entries [llength $order]
if {[llength $rows] < $entries} {
  error "column file: $entries entries and [llength $rows] rows in the box"
}

# Cells of one row from x0 on, each after a gap of its share of the spare
# sites; a cell that would cover a busy span goes past it. Returns the cells'
# places, or the sites by which the last one runs past x1.
proc fill_row {cells x0 x1 site busy spare} {
  set count [llength $cells]
  set places {}
  set x $x0
  set index 0
  foreach inst $cells {
    set width [[$inst getMaster] getWidth]
    foreach span $busy {
      lassign $span bx0 bx1
      if {$x < $bx1 && $x + $width > $bx0} {
        set x [expr {$x0 + (($bx1 - $x0 + $site - 1) / $site) * $site}]
      }
    }
    lappend places $x
    set gap [expr {($spare * ($index + 1)) / $count - ($spare * $index) / $count}]
    set x [expr {$x + $width + $gap * $site}]
    incr index
  }
  set end [expr {[lindex $places end] + [[[lindex $cells end] getMaster] getWidth]}]
  if {$end > $x1} {
    return [list {} [expr {($end - $x1 + $site - 1) / $site}]]
  }
  return [list $places 0]
}

set column_file_cells {}
set index 0
foreach item $order {
  set key [lindex $item 3]
  lassign [lindex $rows [expr {($index * [llength $rows]) / $entries}]] y x0 x1 site orient busy
  set cells [list [dict get $entry_gate $key]]
  foreach bit [lsort -integer -index 0 [dict get $entry_bits $key]] {
    lappend cells [lindex $bit 1]
  }

  set need 0
  foreach inst $cells {
    incr need [expr {[[$inst getMaster] getWidth] / $site}]
  }
  set spare [expr {($x1 - $x0) / $site - $need}]
  foreach span $busy {
    lassign $span bx0 bx1
    set spare [expr {$spare - max(0, (min($bx1, $x1) - max($bx0, $x0) + $site - 1) / $site)}]
  }
  set places {}
  while {$spare >= 0} {
    lassign [fill_row $cells $x0 $x1 $site $busy $spare] places over
    if {$over == 0} break
    set spare [expr {$spare - $over}]
  }
  if {$places eq {}} {
    error "column file: entry $key does not fit in the box's row at [format %.3f [expr {double($y) / $dbu}]] um"
  }

  foreach inst $cells x $places {
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    lappend column_file_cells $inst
  }
  incr index
}

# The block pads the Gram-Schmidt unit's cells, which would spread the
# array apart in legal placement.
set_placement_padding -instances [get_cells u_gram_schmidt.g_column*] -left 0 -right 0

lappend placed_ahead {*}$column_file_cells
puts [format "column file: %d entries, %d cells in %d of %d rows of %.1f x %.1f um" $entries [llength $column_file_cells] \
  $entries [llength $rows] [expr {double($box_x1 - $box_x0) / $dbu}] [expr {double($box_y1 - $box_y0) / $dbu}]]
