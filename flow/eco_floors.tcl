# Floors of the timing ECO, shared by its repair and routing sessions

# Hold counts below the plan's 5 ps margin, which the chip's flat timing of four placements needs. Setup
# counts below 20 ps: the routed setup at SS is to stay at release 1.0's +15.4 ps or more, and the ECO's own
# route of the touched nets takes a few picoseconds. In trial 015 the routed design held setup at SS by one
# endpoint at +7.0 ps, with the next at +24.3, and an ECO that acted only below 0 ps left it there.
set hold_floor_ps 5.0
set setup_floor_ps 20.0

# Count the endpoints under the floors over all corners
proc failing_endpoints {} {
  global corners_all hold_floor_ps setup_floor_ps
  set count 0
  foreach corner $corners_all {
    foreach {delay floor} [list max $setup_floor_ps min $hold_floor_ps] {
      incr count [llength [find_timing_paths -path_delay $delay -scenes $corner -group_path_count 100000 -endpoint_path_count 1 -slack_max $floor]]
    }
  }
  return $count
}
