# Pin placement

# Return the ports that match a list of patterns.
proc ports_of {patterns} {
  set names {}
  foreach pattern $patterns {
    foreach port [get_ports $pattern] {
      lappend names [get_full_name $port]
    }
  }
  return $names
}

set keepout_top [lindex $keepout 3]
set north_macro_bottom [expr {$die_height - $north_height}]
set north_last [dict get $macro_table [lindex $north_row end-1] [lindex $north_row end]]
set north_macro_end [ord::dbu_to_microns [[$north_last getBBox] xMax]]

# Supply straps at the north and south edges
# The pins go in after the power grid, and no vertical pin may sit on a track that an M5 strap reaching the
# edge takes. In run 006 seven AXI pins on the north edge lay on strap tracks, which left shorts that the
# router could not mend.
set strap_margin 0.1
set strap_spans {top {} bottom {}}
set block [ord::get_db_block]
set die [$block getDieArea]
set edge_reach [ord::microns_to_dbu 1.0]
foreach net [$block getNets] {
  if {![$net isSpecial]} continue
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia] || [[$wire getTechLayer] getName] ne "M5"} continue
      set x1 [expr {[ord::dbu_to_microns [$wire xMin]] - $strap_margin}]
      set x2 [expr {[ord::dbu_to_microns [$wire xMax]] + $strap_margin}]
      if {[$wire yMax] >= [$die yMax] - $edge_reach} {
        dict lappend strap_spans top [list $x1 $x2]
      }
      if {[$wire yMin] <= [$die yMin] + $edge_reach} {
        dict lappend strap_spans bottom [list $x1 $x2]
      }
    }
  }
}
set strap_excludes {}
foreach edge {top bottom} {
  foreach span [dict get $strap_spans $edge] {
    lassign $span x1 x2
    # The pin placer keeps pin centres out of an excluded span, so the span grows by the pin's half width.
    lappend strap_excludes -exclude $edge:[format %.3f [expr {$x1 - 0.024}]]-[format %.3f [expr {$x2 + 0.024}]]
  }
}
if {[llength [dict get $strap_spans top]] == 0} {
  error "pins: no M5 strap reaches the north edge, so the power grid must come before the pins"
}
puts "pins: [llength [dict get $strap_spans top]] M5 strap spans kept free on the north edge, [llength [dict get $strap_spans bottom]] on the south edge"

# Return 1 when a north-edge position lies in a strap span.
proc on_strap {x} {
  global strap_spans
  foreach span [dict get $strap_spans top] {
    if {$x >= [lindex $span 0] && $x <= [lindex $span 1]} {
      return 1
    }
  }
  return 0
}

# Observation input on the west edge, between the keep-out and the north macros
set_io_pin_constraint -pin_names [ports_of $obs_pins] -region left:[expr {$keepout_top + 2}]-[expr {$north_macro_bottom - 2}]

# Coefficient port on the east edge, below the Jacobian column
set_io_pin_constraint -pin_names [ports_of $coef_pins] -region right:2-[expr {$jacobian_bottom - 2}]

# Test port on the north edge, just east of the north macros
set test_end [expr {$north_macro_end + 16}]
set_io_pin_constraint -pin_names [ports_of $test_pins] -region top:[expr {$north_macro_end + 2}]-$test_end

# Register port on the north edge, in the north-east corner
set_io_pin_constraint -pin_names [ports_of $axi_pins] -region top:[expr {$test_end + 2}]-[expr {$die_width - 2}]

# Main clock and reset at the centre of the north edge
# The pin placer finds no slot over the north macros, so these two go on M5 tracks by hand. M5 passes over the macros.
set pin_length 0.192
set track_x [expr {0.012 + 0.048 * round(($die_width / 2 - 0.012) / 0.048)}]
while {[on_strap $track_x] || [on_strap [expr {$track_x + 0.48 * ([llength $core_pins] - 1)}]]} {
  set track_x [expr {$track_x + 0.48}]
}
foreach name $core_pins {
  place_pin -pin_name $name -layer M5 -location [list $track_x [expr {$die_height - $pin_length / 2}]] -pin_size [list 0.024 $pin_length]
  set track_x [expr {$track_x + 0.48}]
}

# Place the remaining pins by their constraints
place_pins -hor_layers M4 -ver_layers M5 -min_distance 2 -min_distance_in_tracks {*}$strap_excludes

# No vertical pin may touch a strap span
set on_straps 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getName] ne "M5"} continue
      foreach span [concat [dict get $strap_spans top] [dict get $strap_spans bottom]] {
        if {[ord::dbu_to_microns [$box xMax]] > [lindex $span 0] && [ord::dbu_to_microns [$box xMin]] < [lindex $span 1]} {
          puts [format "pins: %s at x %.3f to %.3f lies on the M5 strap span %.3f to %.3f" [$bterm getName] \
            [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box xMax]] {*}$span]
          incr on_straps
        }
      }
    }
  }
}
if {$on_straps > 0} {
  error "pins: $on_straps pins on M5 strap tracks"
}
