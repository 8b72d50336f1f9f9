# Floorplan stage

source flow/openroad.tcl
source flow/zircon_dpd/floorplan.tcl

# Read the netlist
load_libraries $corners_place
read_verilog $build_dir/synth.v
link_design $design_name
read_sdc constraints/func.sdc
set_flow_parasitics
set_dont_use $dont_use_cells

# Remove the buffers that synthesis inserted
# ABC buffers high-fanout nets as chains of small buffers, up to ten deep. Placement repair buffers them again
# from their real loads.
remove_buffers

# Outline, rows and tracks
initialize_floorplan -die_area [list 0 0 $die_width $die_height] -core_area [list 0 0 $die_width $die_height] -site asap7sc7p5t
source $platform_dir/openRoad/make_tracks.tcl
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_routing_layer-$max_routing_layer

# Split tie cells so that each load has its own
repair_tie_fanout -separation 2 [get_lib_pins [lindex $tie_low_cell 0]/[lindex $tie_low_cell 1]]
repair_tie_fanout -separation 2 [get_lib_pins [lindex $tie_high_cell 0]/[lindex $tie_high_cell 1]]

# Macros
source flow/macros.tcl

# Keep-out for the receiver's sampling PLL
# Cells, signal wires and supply wires are all kept out, so the obstruction covers every routing layer.
set block [ord::get_db_block]
lassign [lmap value $keepout {ord::microns_to_dbu $value}] keepout_x1 keepout_y1 keepout_x2 keepout_y2
odb::dbBlockage_create $block $keepout_x1 $keepout_y1 $keepout_x2 $keepout_y2
foreach layer [[$block getTech] getLayers] {
  if {[$layer getType] eq "ROUTING"} {
    odb::dbObstruction_create $block $layer $keepout_x1 $keepout_y1 $keepout_x2 $keepout_y2
  }
}

# Start the rows beside the keep-out at its east edge
# The tap cell inserter cuts rows at macros but not at placement blockages.
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMin] >= $keepout_y2 || [$box xMin] >= $keepout_x2} continue
  set site [$row getSite]
  set site_width [$site getWidth]
  set skipped [expr {($keepout_x2 - [$box xMin] + $site_width - 1) / $site_width}]
  set name [$row getName]
  set orientation [$row getOrient]
  set count [expr {[$row getSiteCount] - $skipped}]
  set x [expr {[$box xMin] + $skipped * $site_width}]
  set y [$box yMin]
  odb::dbRow_destroy $row
  odb::dbRow_create $block $name $site $x $y $orientation HORIZONTAL $count $site_width
}

# Drop the bottom row
# Its VSS rail lies on the die edge, half outside the core, and pdngen joins it to no strap. The row is under
# the keep-out and the south macros except for 35 um in the south-east corner.
foreach row [$block getRows] {
  if {[[$row getBBox] yMin] == 0} {
    odb::dbRow_destroy $row
  }
}

# Taps and end caps
# Rows narrower than 14 um are dropped. That clears the sliver beside the keep-out and the 11 um rows between
# facing macros, whose channels then stay free for the macro pins' wiring.
set tap_cell TAPCELL_ASAP7_75t_[string map {VT {}} [lindex $vt_list 0]]
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell -halo_width_x $macro_halo -halo_width_y $macro_halo -row_min_width 14

# Power grid, then the pins on tracks clear of its straps
source flow/power.tcl
source flow/pins.tcl

# Save the stage
report_design_area
write_db $build_dir/2_floorplan.odb.tmp
file rename -force $build_dir/2_floorplan.odb.tmp $build_dir/2_floorplan.odb
