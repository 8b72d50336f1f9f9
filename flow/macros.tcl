# Macro placement

# Collect each group's macros by master and name, in order of their index.
proc find_macros {master pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne $master} continue
    if {[regexp $pattern [$inst getName] -> index]} {
      lappend found [list $index $inst]
    }
  }
  return [lsort -integer -index 0 $found]
}

# Index the macros of every group
set macro_table [dict create]
foreach {group spec} $macro_groups {
  lassign $spec master pattern
  foreach entry [find_macros $master $pattern] {
    lassign $entry index inst
    dict set macro_table $group $index $inst
  }
  puts "macros: $group has [dict size [dict get $macro_table $group]] instances of $master"
}
set macro_count 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    incr macro_count
  }
}
set placed_count 0

# Round a coordinate up to a common multiple of the row height and the M4 track pitch.
proc snap_up {value step} {
  return [expr {ceil($value / $step - 1e-6) * $step}]
}

# Place one row of facing pairs, left to right.
proc place_pair_row {row x y} {
  global macro_table pair_channel placed_count
  set orientations {MY R0}
  set position 0
  foreach {group index} $row {
    set inst [dict get $macro_table $group $index]
    set orientation [lindex $orientations [expr {$position % 2}]]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
    $inst setPlacementStatus FIRM
    set box [$inst getBBox]
    puts "macros: [$inst getName] at [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]] $orientation"
    set x [expr {[ord::dbu_to_microns [$box xMax]] + ($position % 2 == 0 ? $pair_channel : 0.0)}]
    incr position
    incr placed_count
  }
}

# Place the south row, flush with the south edge
place_pair_row $south_row $south_row_x 0.0

# Place the north row, flush with the north edge
set north_height [ord::dbu_to_microns [[[dict get $macro_table record 4] getMaster] getHeight]]
place_pair_row $north_row $north_row_x [expr {$die_height - $north_height}]

# Stack the Jacobian banks at the east edge, pins facing west
set first [dict get $macro_table [lindex $east_column 0] [lindex $east_column 1]]
set column_width [ord::dbu_to_microns [[$first getMaster] getWidth]]
set bank_height [ord::dbu_to_microns [[$first getMaster] getHeight]]
set bank_count [expr {[llength $east_column] / 2}]
set column_height [expr {$bank_height * $bank_count + $east_column_gap * ($bank_count - 1)}]
set x [expr {$die_width - $column_width}]
set y [snap_up [expr {($die_height - $column_height) / 2}] 2.16]
set jacobian_bottom $y
foreach {group index} $east_column {
  set inst [dict get $macro_table $group $index]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation R0
  $inst setPlacementStatus FIRM
  puts "macros: [$inst getName] at $x $y R0"
  set y [expr {$y + $bank_height + $east_column_gap}]
  incr placed_count
}

if {$placed_count != $macro_count} {
  error "macros: placed $placed_count of $macro_count macros"
}
