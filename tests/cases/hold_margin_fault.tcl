# Routed design with one hold cell taken out of a short path

source flow/openroad.tcl
load_libraries {ff}
read_db $::env(FAULT_SOURCE)
read_spef $::env(FAULT_SPEF)
set ::clock_tree_built 1
set mode func
if {[info exists ::env(FAULT_MODE)]} {
  set mode $::env(FAULT_MODE)
}
read_sdc constraints/$mode.sdc
set block [ord::get_db_block]

# Free scan_en in shift, as the check does, and aim at an SRAM pin
# With scan_en held at 1 these paths are not timed in shift at all.
set sram_only [expr {$mode eq "shift"}]
if {$sram_only} {
  unset_case_analysis [get_ports scan_en]
}

# Find a short path through a hold cell, away from the worst endpoint
set paths [find_timing_paths -path_delay min -group_path_count 400 -endpoint_path_count 1 -sort_by_slack]
set worst_end [get_full_name [get_property [lindex $paths 0] endpoint]]
set chosen ""
foreach path $paths {
  set end [get_full_name [get_property $path endpoint]]
  if {$end eq $worst_end} continue
  if {$sram_only && ![string match fakeram* [get_property [get_cells -of_objects [get_property $path endpoint]] ref_name]]} continue
  foreach pin [[$path path] pins] {
    set db_inst [sta::sta_to_db_inst [$pin instance]]
    if {$db_inst eq "NULL"} continue
    set leaf [lindex [split [$db_inst getName] /] end]
    if {[regexp {^hold[0-9]+$} $leaf] || [string match HB* [[$db_inst getMaster] getName]]} {
      set chosen [list $db_inst $end [get_property $path slack]]
      break
    }
  }
  if {$chosen ne ""} break
}
if {$chosen eq ""} {
  puts "fault: no hold cell on the 400 shortest $mode paths"
  exit 1
}
lassign $chosen cell end slack

# Bypass the cell and remove it
set input [[$cell findITerm A] getNet]
set output [[$cell findITerm Y] getNet]
set name [$cell getName]
set master [[$cell getMaster] getName]
foreach load [$output getITerms] {
  if {[$load getInst] ne $cell} {
    $load disconnect
    $load connect $input
  }
}
odb::dbInst_destroy $cell
odb::dbNet_destroy $output
puts [format "fault: removed %s (%s) from the path to %s, hold %.1f ps before" $name $master $end $slack]

write_db $::env(FAULT_DB)
