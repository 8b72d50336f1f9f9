# Final stage

source flow/openroad.tcl
source flow/report.tcl
source flow/clock_report.tcl
source flow/timing_report.tcl
source flow/zircon_dpd/clock.tcl
load_libraries $corners_all
read_db $build_dir/9_eco.odb

# Fill every row
# Fill goes in after routing, and the taps stay where the floorplan put them. The filler placer fills beside
# each threshold flavour with cells of that flavour, so every flavour in use gets its own fill cells (with LVT
# fill alone it stopped on DPL-0050, no fillers for RVT).
set fill_cells {}
foreach vt $vt_list {
  set tag [string map {VT {}} $vt]
  foreach base {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fill_cells ${base}_ASAP7_75t_$tag
  }
}
filler_placement $fill_cells
global_connect
check_placement -verbose

# Write the database, the DEF and the netlist
# Extraction drops the router's patches, so these come first.
write_db $build_dir/final.odb.tmp
file rename -force $build_dir/final.odb.tmp $build_dir/final.odb
write_def $build_dir/final.def
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $build_dir/final.v

# Extract the wires
# The kit has one set of extraction rules, so one SPEF serves all three corners.
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/final.spef
foreach corner $corners_all {
  read_spef -corner $corner $build_dir/final.spef
}

# Time the routed design in the flow's mode
set ::clock_tree_built 1
read_sdc constraints/func.sdc
unset_case_analysis [get_ports scan_en]

# Report the stage
report_stage final
report_corner_slacks $report_dir/final_corners.txt $corners_all
report_clock_trees $report_dir/final_clock.txt $clock_trees $corners_all
report_sram_leads $report_dir/final_sram.txt $sram_lead_corner
report_checks -path_delay max -group_path_count 3 -fields {fanout cap slew} -digits 1 > $report_dir/final_paths.txt
report_checks -path_delay min -group_path_count 3 -fields {fanout cap slew} -digits 1 >> $report_dir/final_paths.txt
save_layout_image $build_dir/final.png
