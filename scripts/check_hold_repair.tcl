# Hold repair by path class

# Release targets
# Both are judged on the cell area without the spare cells, which are counted on their own line.
set hold_share_target 6.0
set scan_shift_target_um2 274.8
set spare_pattern {^spare_[0-9]+_}

source flow/openroad.tcl

# Return the verdict lines of the targets for a hold share in percent and a scan shift area in um2
proc target_verdicts {hold_share scan_shift} {
  global hold_share_target scan_shift_target_um2
  set lines {}
  lappend lines [format "%s hold share: %.2f%% of the cell area without spares, at most %.1f%%" \
    [expr {$hold_share <= $hold_share_target ? "PASS" : "FAIL"}] $hold_share $hold_share_target]
  lappend lines [format "%s scan shift: %.2f um2, at most %.1f um2" \
    [expr {$scan_shift <= $scan_shift_target_um2 ? "PASS" : "FAIL"}] $scan_shift $scan_shift_target_um2]
  return $lines
}

# Return the mismatches between a report's class rows and its total line
# A cell that serves several classes is split among them, in count as in area, so the rows add up to the total
# within the rounding of the printed figures.
proc sum_mismatches {file} {
  set channel [open $file]
  set lines [split [read $channel] "\n"]
  close $channel
  set rows 0
  set cells 0.0
  set area 0.0
  set total ""
  set in_table 0
  foreach line $lines {
    if {[regexp {^class\s+cells\s+area_um2} $line]} {
      set in_table 1
    } elseif {$in_table && [regexp {^total\s+([0-9.]+)\s+([0-9.]+)\s+[0-9.]+$} $line -> total_cells total_area]} {
      set total [list $total_cells $total_area]
      break
    } elseif {$in_table && [regexp {^(.+?)\s+([0-9.]+)\s+([0-9.]+)\s+[0-9.]+\s+[0-9.]+$} $line -> class count class_area]} {
      incr rows
      set cells [expr {$cells + $count}]
      set area [expr {$area + $class_area}]
    } elseif {$in_table} {
      return [list "unparsed line in $file: $line"]
    }
  }
  if {!$rows || $total eq ""} {
    return [list "$file has no class table with a total line"]
  }
  lassign $total total_cells total_area
  set mismatches {}
  if {abs($cells - $total_cells) > 0.05 * $rows + 1e-6} {
    lappend mismatches [format "class rows add up to %.1f cells, total says %s" $cells $total_cells]
  }
  if {abs($area - $total_area) > 0.005 * $rows + 1e-6} {
    lappend mismatches [format "class rows add up to %.2f um2, total says %s" $area $total_area]
  }
  return $mismatches
}

# Check the sums and targets of a report that is already written
if {[info exists ::env(HOLD_SUMS)]} {
  set file $::env(HOLD_SUMS)
  puts "check_hold_repair: adding up the class rows of $file"
  if {![file exists $file]} {
    puts "FAIL check_hold_repair: $file does not exist"
    exit 1
  }
  set mismatches [sum_mismatches $file]
  set channel [open $file]
  set text [read $channel]
  close $channel
  if {![regexp -line {^total\s+[0-9.]+\s+[0-9.]+\s+([0-9.]+)$} $text -> hold_share] ||
      ![regexp -line {^scan shift\s+[0-9.]+\s+([0-9.]+)\s} $text -> scan_shift]} {
    puts "FAIL check_hold_repair: $file has no total share or no scan shift row"
    exit 1
  }
  set misses 0
  foreach line [target_verdicts $hold_share $scan_shift] {
    puts $line
    incr misses [string match FAIL* $line]
  }
  if {[llength $mismatches]} {
    puts "FAIL check_hold_repair: [join $mismatches {; }]"
    exit 1
  }
  if {$misses} {
    puts "FAIL check_hold_repair: the class rows of $file add up to its total, and $misses targets are missed"
    exit 1
  }
  puts "PASS check_hold_repair: the class rows of $file add up to its total, and the targets are met"
  exit
}

set report_file $report_dir/hold_repair.txt
if {[info exists ::env(CHECK_REPORT)]} {
  set report_file $::env(CHECK_REPORT)
}
set report [open $report_file w]

proc say {line} {
  global report
  puts $line
  puts $report $line
}

proc give_up {message} {
  global report
  say "FAIL check_hold_repair: $message"
  close $report
  exit 1
}

# Read the routed database
set database $::env(HOLD_DB)
if {![file exists $database]} {
  give_up "$database does not exist, so there is no routed run to report"
}
puts "check_hold_repair: reading $database"
load_libraries {ff}
read_db $database
set block [ord::get_db_block]
set ::clock_tree_built 1
read_sdc constraints/func.sdc
set_flow_parasitics

# Tell whether repair inserted an instance to fix hold
# Hold repair names its buffers hold<N> inside the parent's hierarchy, and delay cells are HB*.
proc is_hold_cell {inst} {
  set leaf [lindex [split [$inst getName] /] end]
  return [expr {[regexp {^hold[0-9]+$} $leaf] || [string match HB* [[$inst getMaster] getName]]}]
}

proc cell_area {master} {
  return [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
}

# Tell whether a register belongs to a synchronizer, by the module that holds it
# Scan replacement puts the flops it swaps in the top module, so a flop in the top module is looked up by the
# hierarchy of its name.
proc in_synchronizer {inst} {
  global block
  set module [$inst getModule]
  if {$module eq [$block getTopModule]} {
    set scopes [lrange [split [$inst getName] /] 0 end-1]
    while {[llength $scopes]} {
      set module_inst [$block findModInst [join $scopes /]]
      if {$module_inst ne "NULL"} {
        set module [$module_inst getMaster]
        break
      }
      set scopes [lrange $scopes 0 end-1]
    }
  }
  while {$module ne "NULL"} {
    if {[regexp {^(bit_sync|reset_sync)} [$module getName]]} {
      return 1
    }
    set parent [$module getModInst]
    if {$parent eq "NULL"} {
      return 0
    }
    set module [$parent getParent]
  }
  return 0
}

# Return the pins and ports beyond a hold cell and any hold cells chained after it
proc endpoints {inst} {
  set found {}
  set pending [list $inst]
  while {[llength $pending]} {
    set pending [lassign $pending current]
    foreach iterm [$current getITerms] {
      if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
      set net [$iterm getNet]
      foreach bterm [$net getBTerms] {
        lappend found [list port [$bterm getName]]
      }
      foreach load [$net getITerms] {
        if {![$load isInputSignal]} continue
        if {[is_hold_cell [$load getInst]]} {
          lappend pending [$load getInst]
        } else {
          lappend found [list pin $load]
        }
      }
    }
  }
  return $found
}

# Tell whether a hold cell is fed from a scan input port, directly or through the port's input buffer, and
# through other hold cells
# These cells serve the scan input's hold check in shift, where every port's minimum delay is 0, and the
# scan ports have no clock in func. Run 018's global-route shift session put one (hold10359) behind the input
# buffer of scan_in[7], which the check had left unclassified.
proc on_scan_input {inst} {
  set buffers 0
  while {1} {
    set input [$inst findITerm A]
    if {$input eq "NULL" || [$input getNet] eq "NULL"} {
      return 0
    }
    set net [$input getNet]
    foreach bterm [$net getBTerms] {
      if {[string match scan_in* [$bterm getName]]} {
        return 1
      }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return 0
    }
    if {![is_hold_cell $driver]} {
      # The port's own input buffer, passed once; hold cells may stand on either side of it
      if {$buffers > 0 || ![string match BUF* [[$driver getMaster] getName]]} {
        return 0
      }
      incr buffers
    }
    set inst $driver
  }
}

# Return the class of a register, macro or latch pin that a hold path ends on, or an empty string when only the
# clocks of the path can tell
proc endpoint_class {inst pin} {
  set master [[$inst getMaster] getName]
  if {[[$inst getMaster] isBlock]} {
    return "into SRAM pins"
  }
  if {($pin eq "SI" && [string match SDF* $master]) || ($pin eq "D" && [string match DLL* $master])} {
    return "scan shift"
  }
  if {[regexp {^(DFF|SDF)} $master] && [in_synchronizer $inst]} {
    return "synchronizers"
  }
  return ""
}

proc clock_class {launch capture} {
  if {$launch eq $capture} {
    return "within a domain"
  }
  if {$launch eq "core_clk" && $capture eq "axi_clk"} {
    return "core_clk to axi_clk"
  }
  if {$launch eq "axi_clk" && $capture eq "core_clk"} {
    return "axi_clk to core_clk"
  }
  return "$launch to $capture"
}

# Return the classes of the shortest paths through a hold cell, one path per endpoint
proc timed_classes {inst} {
  set classes {}
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal]} continue
    set input [sta::find_pin "[$inst getName]/[[$iterm getMTerm] getName]"]
    foreach path [find_timing_paths -path_delay min -through $input -group_path_count 1000 -endpoint_path_count 1] {
      set endpoint [get_property $path endpoint]
      set pin [lindex [split [get_full_name $endpoint] /] end]
      set class ""
      if {[$endpoint instance] ne "NULL"} {
        set class [endpoint_class [sta::sta_to_db_inst [$endpoint instance]] $pin]
      } elseif {[string match scan_out* $pin]} {
        set class "scan shift"
      }
      if {$class eq ""} {
        set class [clock_class [get_name [get_property $path startpoint_clock]] [get_name [get_property $path endpoint_clock]]]
      }
      lappend classes $class
    }
  }
  return $classes
}

# Map every register and macro to its functional clocks
set register_clocks [dict create]
foreach clock [all_clocks] {
  foreach register [all_registers -clock [get_name $clock] -cells] {
    dict lappend register_clocks [get_full_name $register] [get_name $clock]
  }
}

# Return the clocks of the registers that a net's cone reaches, forward to loads or back to drivers
proc cone_clocks {net direction} {
  global register_clocks
  set clocks {}
  set pending [list $net]
  set seen [dict create]
  while {[llength $pending] && [dict size $seen] < 5000} {
    set pending [lassign $pending current]
    if {[dict exists $seen [$current getName]]} continue
    dict set seen [$current getName] 1
    foreach iterm [$current getITerms] {
      if {$direction eq "forward" ? ![$iterm isInputSignal] : ![$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      if {[dict exists $register_clocks [$inst getName]]} {
        lappend clocks {*}[dict get $register_clocks [$inst getName]]
        continue
      }
      foreach next [$inst getITerms] {
        if {[$next getNet] eq "NULL" || [[$next getNet] isSpecial]} continue
        if {$direction eq "forward" ? [$next isOutputSignal] : [$next isInputSignal]} {
          lappend pending [$next getNet]
        }
      }
    }
  }
  return [lsort -unique $clocks]
}

# Return the classes of a cell that the functional constraints leave untimed
# The asynchronous crossings are timed in shift mode only, where every tree carries scan_clk, and the
# shift-mode hold repair puts cells on them. Such a cell is classed by the functional clocks of the registers
# that launch into it and capture from it.
proc crossing_classes {inst} {
  set launch {}
  set capture {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] eq "NULL"} continue
    if {[$iterm isInputSignal]} {
      lappend launch {*}[cone_clocks [$iterm getNet] back]
    } elseif {[$iterm isOutputSignal]} {
      lappend capture {*}[cone_clocks [$iterm getNet] forward]
    }
  }
  set classes {}
  foreach from [lsort -unique $launch] {
    foreach to [lsort -unique $capture] {
      if {$from ne $to} {
        lappend classes "$from to $to"
      }
    }
  }
  return $classes
}

# Classify every hold cell by the endpoints it serves
# Loads that are SRAM, scan or synchronizer pins are classed from the netlist. Any other load, a register or
# logic ahead of one, is classed by the shortest timed paths through the cell.
set class_order {"within a domain" "core_clk to axi_clk" "axi_clk to core_clk" "into SRAM pins" "synchronizers" "scan shift"}
set cell_total 0.0
set hold_total 0.0
set hold_count 0
set shared_count 0
set spare_count 0
set spare_area 0.0
set areas [dict create]
set counts [dict create]
set unclassified {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} continue
  set area [cell_area $master]
  if {[regexp $spare_pattern [$inst getName]]} {
    incr spare_count
    set spare_area [expr {$spare_area + $area}]
    continue
  }
  set cell_total [expr {$cell_total + $area}]
  if {![is_hold_cell $inst]} continue
  set hold_total [expr {$hold_total + $area}]
  incr hold_count
  if {$hold_count % 500 == 0} {
    puts "check_hold_repair: $hold_count hold cells classified"
  }

  set classes {}
  set timed 0
  if {[on_scan_input $inst]} {
    set classes [list "scan shift"]
  } else {
    foreach endpoint [endpoints $inst] {
      lassign $endpoint kind item
      if {$kind eq "port"} {
        if {[string match scan_out* $item]} {
          lappend classes "scan shift"
        } else {
          set timed 1
        }
        continue
      }
      set class [endpoint_class [$item getInst] [[$item getMTerm] getName]]
      if {$class eq ""} {
        set timed 1
      } else {
        lappend classes $class
      }
    }
  }
  if {$timed} {
    set found [timed_classes $inst]
    if {![llength $found]} {
      set found [crossing_classes $inst]
    }
    if {![llength $found]} {
      lappend unclassified "[$inst getName] has no timed path to its loads and sits on no crossing"
    }
    lappend classes {*}$found
  }

  # Split the cell among the classes it serves
  set classes [lsort -unique $classes]
  if {[llength $classes] > 1} {
    incr shared_count
  }
  foreach class $classes {
    if {$class ni $class_order} {
      lappend class_order $class
    }
    dict set counts $class [expr {([dict exists $counts $class] ? [dict get $counts $class] : 0.0) + 1.0 / [llength $classes]}]
    dict set areas $class [expr {([dict exists $areas $class] ? [dict get $areas $class] : 0.0) + $area / [llength $classes]}]
  }
  if {![llength $classes] && !$timed} {
    lappend unclassified "[$inst getName] drives no endpoint"
  }
}

# Report
say "Hold repair cells of $database by path class"
say "A cell that serves endpoints of several classes is split equally among them, in count and in area."
say ""
say [format "%-22s %9s %10s %12s %12s" class cells area_um2 "of cells %" "of hold %"]
foreach class $class_order {
  set count [expr {[dict exists $counts $class] ? [dict get $counts $class] : 0.0}]
  set area [expr {[dict exists $areas $class] ? [dict get $areas $class] : 0.0}]
  say [format "%-22s %9.1f %10.2f %12.2f %12.1f" $class $count $area [expr {100.0 * $area / $cell_total}] \
    [expr {$hold_total > 0 ? 100.0 * $area / $hold_total : 0.0}]]
}
say [format "%-22s %9d %10.2f %12.2f" total $hold_count $hold_total [expr {100.0 * $hold_total / $cell_total}]]
say [format "cells split between classes: %d of %d" $shared_count $hold_count]
say [format "cell area %.2f um2 without macros, taps, fill and spare cells" $cell_total]
say [format "spare cells: %d cells, %.2f um2, not in the cell area" $spare_count $spare_area]
say ""
foreach entry [lrange $unclassified 0 9] {
  say "unclassified: $entry"
}

# Add up the rows as printed
flush $report
set mismatches [sum_mismatches $report_file]
foreach entry $mismatches {
  say "sums: $entry"
}

# Judge the release targets
set hold_share [expr {100.0 * $hold_total / $cell_total}]
set scan_shift [expr {[dict exists $areas "scan shift"] ? [dict get $areas "scan shift"] : 0.0}]
set misses 0
foreach line [target_verdicts $hold_share $scan_shift] {
  say $line
  incr misses [string match FAIL* $line]
}

set figures [lmap class $class_order {format "%s %.1f um2" $class [expr {[dict exists $areas $class] ? [dict get $areas $class] : 0.0}]}]
set faults {}
if {[llength $unclassified]} {
  lappend faults "[llength $unclassified] hold cells not classified"
}
if {[llength $mismatches]} {
  lappend faults "the class rows and the total disagree"
}
if {$misses} {
  lappend faults "$misses targets missed"
}
set summary [format "%d hold cells, %.1f um2 (%.2f%% of cells); %d spare cells, %.1f um2; %s" $hold_count $hold_total \
  $hold_share $spare_count $spare_area [join $figures {, }]]
if {[llength $faults]} {
  say "FAIL check_hold_repair: [join $faults {, }]; $summary"
  close $report
  exit 1
}
say "PASS check_hold_repair: $summary"
close $report
