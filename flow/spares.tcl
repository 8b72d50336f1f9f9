# Spare cells

source flow/zircon_dpd/floorplan.tcl
set block [ord::get_db_block]
set db [ord::get_db]

# Cluster contents
# The grid below finds room for 25 clusters on this floorplan, so 1% of run 012's 9,943 um2 of standard cells
# gives about 4 um2 a cluster. The flop, the buffer and the two tie cells take 0.55 um2, and four sets of one
# small and one larger inverter, NAND2, NOR2 and AO22 (0.87 um2 a set) bring a cluster to 4.05 um2.
set spare_pitch 30.0
set spare_mix {
  inv      INVx1_ASAP7_75t_L    4
  inv_big  INVx4_ASAP7_75t_L    4
  nand     NAND2x1_ASAP7_75t_L  4
  nand_big NAND2x2_ASAP7_75t_L  4
  nor      NOR2x1_ASAP7_75t_L   4
  nor_big  NOR2x2_ASAP7_75t_L   4
  ao       AO22x1_ASAP7_75t_L   4
  ao_big   AO22x2_ASAP7_75t_L   4
  buf      BUFx8_ASAP7_75t_L    1
  dff      DFFHQNx1_ASAP7_75t_L 1
  tie_low  TIELOx1_ASAP7_75t_L  1
  tie_high TIEHIx1_ASAP7_75t_L  1
}
set cluster_rows 6

# Tie NOR inputs high and all other inputs low
# Either level leaves two off transistors in series in each gate's stack, which keeps the leakage down.
set tied_high {nor nor_big}

# Return the area of a master in um2.
proc master_area {master} {
  return [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
}

# Measure the standard cells
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} continue
  set cell_area [expr {$cell_area + [master_area $master]}]
}

# Pack one cluster into its rows
# Cells go widest first into the row with the least width so far, which gives offsets inside the cluster.
set cells {}
foreach {kind name count} $spare_mix {
  set master [$db findMaster $name]
  if {$master eq "NULL"} {
    error "spares: no master $name"
  }
  for {set index 0} {$index < $count} {incr index} {
    lappend cells [list [expr {$count > 1 ? "$kind$index" : $kind}] $kind $master [$master getWidth]]
  }
}
set row_widths [lrepeat $cluster_rows 0]
set layout {}
foreach cell [lsort -integer -decreasing -index 3 $cells] {
  set row 0
  for {set candidate 1} {$candidate < $cluster_rows} {incr candidate} {
    if {[lindex $row_widths $candidate] < [lindex $row_widths $row]} {
      set row $candidate
    }
  }
  lappend layout [list {*}$cell $row [lindex $row_widths $row]]
  lset row_widths $row [expr {[lindex $row_widths $row] + [lindex $cell 3]}]
}

# Rows by height, and the boxes a cluster stays clear of
set site [[lindex [$block getRows] 0] getSite]
set site_width [$site getWidth]
set row_height [$site getHeight]
set rows [dict create]
foreach row [$block getRows] {
  set box [$row getBBox]
  dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient]]
}
set row_base [expr {[lindex [[lindex [$block getRows] 0] getOrigin] 1] % $row_height}]
set width [tcl::mathfunc::max {*}$row_widths]
set height [expr {$cluster_rows * $row_height}]
set halo [ord::microns_to_dbu $macro_halo]
set blocked [list [lmap value $keepout {ord::microns_to_dbu $value}]]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend blocked [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
  }
}

# Tell whether a cluster with its lower left corner at x y lies on rows and clear of macros, halos and the keep-out.
proc cluster_fits {x y} {
  global rows blocked width height row_height cluster_rows
  for {set row 0} {$row < $cluster_rows} {incr row} {
    set row_y [expr {$y + $row * $row_height}]
    set covered 0
    if {[dict exists $rows $row_y]} {
      foreach segment [dict get $rows $row_y] {
        lassign $segment x1 x2
        if {$x1 <= $x && $x + $width <= $x2} {
          set covered 1
        }
      }
    }
    if {!$covered} {
      return 0
    }
  }
  foreach box $blocked {
    lassign $box x1 y1 x2 y2
    if {$x < $x2 && $x1 < $x + $width && $y < $y2 && $y1 < $y + $height} {
      return 0
    }
  }
  return 1
}

# Find one cluster place per tile of the core
# The core is cut into tiles of about the pitch. Each cluster goes to the free place nearest its tile's
# centre, and a tile with no room within a third of the pitch is left to its neighbours.
set core [$block getCoreArea]
set columns [expr {max(1, round([ord::dbu_to_microns [$core dx]] / $spare_pitch))}]
set tile_rows [expr {max(1, round([ord::dbu_to_microns [$core dy]] / $spare_pitch))}]
set tile_width [expr {[$core dx] / double($columns)}]
set tile_height [expr {[$core dy] / double($tile_rows)}]
set reach [expr {min($tile_width, $tile_height) / 3.0}]
set step_x [expr {10 * $site_width}]
set offsets {}
for {set dx [expr {-int($reach / $step_x)}]} {$dx <= int($reach / $step_x)} {incr dx} {
  for {set dy [expr {-int($reach / $row_height)}]} {$dy <= int($reach / $row_height)} {incr dy} {
    set distance [expr {hypot($dx * $step_x, $dy * $row_height)}]
    if {$distance <= $reach} {
      lappend offsets [list $distance [expr {$dx * $step_x}] [expr {$dy * $row_height}]]
    }
  }
}
set offsets [lsort -real -index 0 $offsets]
set places {}
set skipped {}
for {set tile_row 0} {$tile_row < $tile_rows} {incr tile_row} {
  for {set column 0} {$column < $columns} {incr column} {
    set centre_x [expr {[$core xMin] + ($column + 0.5) * $tile_width - $width / 2.0}]
    set centre_y [expr {[$core yMin] + ($tile_row + 0.5) * $tile_height - $height / 2.0}]
    set x0 [expr {[$core xMin] + round(($centre_x - [$core xMin]) / $site_width) * $site_width}]
    set y0 [expr {$row_base + round(($centre_y - $row_base) / $row_height) * $row_height}]
    set found ""
    foreach offset $offsets {
      lassign $offset distance dx dy
      if {[cluster_fits [expr {$x0 + $dx}] [expr {$y0 + $dy}]]} {
        set found [list [expr {$x0 + $dx}] [expr {$y0 + $dy}]]
        break
      }
    }
    if {$found eq ""} {
      lappend skipped "$column,$tile_row"
    } else {
      lappend places $found
    }
  }
}
set dbu [$block getDbUnitsPerMicron]
puts [format "spares: %d of %d tiles of %.1f x %.1f um take a cluster, no room in %s" [llength $places] [expr {$columns * $tile_rows}] \
  [expr {$tile_width / $dbu}] [expr {$tile_height / $dbu}] $skipped]

# Make the clusters
set spares {}
set cluster 0
foreach place $places {
  lassign $place x y
  set prefix [format "spare_%02d" $cluster]
  set low [odb::dbNet_create $block ${prefix}_low]
  set high [odb::dbNet_create $block ${prefix}_high]
  foreach cell $layout {
    lassign $cell name kind master cell_width row offset
    set inst [odb::dbInst_create $block $master ${prefix}_$name]
    set row_y [expr {$y + $row * $row_height}]
    foreach segment [dict get $rows $row_y] {
      lassign $segment x1 x2 orient
      if {$x1 <= $x && $x < $x2} {
        $inst setOrient $orient
      }
    }
    $inst setLocation [expr {$x + $offset}] $row_y
    $inst setPlacementStatus PLACED
    switch $kind {
      tie_low {
        [$inst findITerm L] connect $low
      }
      tie_high {
        [$inst findITerm H] connect $high
      }
      default {
        foreach iterm [$inst getITerms] {
          if {[$iterm isInputSignal]} {
            $iterm connect [expr {$kind in $tied_high ? $high : $low}]
          }
        }
      }
    }
    lappend spares [list $inst [expr {$x + $offset}] $row_y]
  }
  incr cluster
}

# Legalize with the rest of the design
detailed_placement
set moved 0.0
foreach spare $spares {
  lassign $spare inst x y
  lassign [$inst getLocation] placed_x placed_y
  set moved [expr {max($moved, abs($placed_x - $x) + abs($placed_y - $y))}]
}
puts [format "spares: legalized, largest move %.2f um" [expr {$moved / $dbu}]]

# Connect the spares' supply pins
# Cells created here join no supply net, and the final stage's global_connect leaves dont_touch cells alone:
# run 018's sign-off grid check found all 1,800 supply pins of its 900 spares on no net. Each is tied here.
set supply_nets [dict create VDD [$block findNet VDD] VSS [$block findNet VSS]]
dict for {name net} $supply_nets {
  if {$net eq "NULL"} {
    error "spares: the design has no $name net"
  }
}
foreach spare $spares {
  set inst [lindex $spare 0]
  dict for {name net} $supply_nets {
    set iterm [$inst findITerm $name]
    if {$iterm eq "NULL"} {
      error "spares: [$inst getName] has no $name pin"
    }
    $iterm connect $net
  }
}

# Fix the spares against repair and placement
# Placement keeps FIXED cells (FIRM in the database) where they are, and repair leaves dont_touch cells and
# nets alone. Both are kept in the database, so the later sessions need nothing of their own. Note that
# remove_buffers still removes a dont_touch buffer that it is given by name.
set spare_area 0.0
foreach spare $spares {
  set inst [lindex $spare 0]
  $inst setPlacementStatus FIRM
  set spare_area [expr {$spare_area + [master_area [$inst getMaster]]}]
}
set_dont_touch [get_cells spare_*]
set_dont_touch [get_nets spare_*]

# List the spares
set listing [open $report_dir/spare_cells.txt w]
puts $listing "# spare cell, master, lower left x and y in um"
foreach spare $spares {
  set inst [lindex $spare 0]
  lassign [$inst getLocation] x y
  puts $listing [format "%s %s %.3f %.3f" [$inst getName] [[$inst getMaster] getName] [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
}
close $listing
puts [format "spares: %d clusters, %d cells, %.1f um2 (%.2f%% of standard-cell area)" [llength $places] [llength $spares] \
  $spare_area [expr {100.0 * $spare_area / $cell_area}]]
