Run 022: release 1.1 from an empty build folder
===============================================

Run 022 is the clean sign-off run of release 1.1. A fresh clone of commit e8e92f5, whose build inputs are
those of f830f94, ran ``SIGNOFF_ARGS=--record make signoff THREADS=4`` from an empty build folder, without a
stop, from 10:27 to 14:01. The command rebuilt every stage, ran ``signoff run`` and every project check and
failing demonstration, and ended with ``make signoff exit 0``.

Release 1.1 had been signed off in run 020 (``run020_release.rst``), which carried run 019's routed database
on through the mended ECO stage. Run 021 tried the clean run before and was stopped in detailed route when
its session ended. Run 022 settles whether a single run of the committed flow gives the same design.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Ended
     - Database against the earlier runs
   * - synthesis, floorplan, scan, placement, tree, scan order
     - 10:39
     - equal to run 019's byte for byte
   * - repair
     - 10:45
     - equal to run 021's byte for byte; 3 bytes differ from run 019's (the instance flag seen in run 021)
   * - global route
     - 11:04
     - differs in bytes and in size (72,728,256 bytes, against 72,728,292 in run 019 and 72,728,300 in run
       021); the logs print the same timing, hold-buffer, SRAM-lead and rebalance lines as runs 019 and 021,
       and every report equals run 020's
   * - detailed route, 14 threads
     - 12:16
     - equal to run 019's byte for byte; 0 violations after the 6th iteration, as in run 019
   * - ECO (func, then shift at SS, TT and FF, one corner per session), ECO route
     - 12:45
     - equal to run 020's byte for byte; one hold buffer on scan_in[7]'s path, 2 nets routed in 19 minutes,
       0 violations
   * - final, GDS, views
     - 13:03
     - final database and netlist equal to run 020's; views equal to the ones committed in f830f94
   * - sign-off, project checks
     - 14:01
     - every figure equal to run 020's

The ECO's logs repeat run 020's lines::

   ports: budgets of scan_clk against u_regs/bin_index[85]$_SDFFE_PN0P_/CLK
   timing: ff   hold        -3.9         -3.9         1
   eco: 1 endpoints over all corners have setup under 20.0 ps or hold under 5.0 ps in shift before the ECO
   [INFO RSZ-0032] Inserted 1 hold buffers.
   eco_route: 0 violations after detailed routing

The final SPEF differs from run 020's in its ``*DATE`` line only. The GDS has the same size and the same
9,469,305 records as run 020's; a record-by-record comparison found only the dates of the library record and
of the 181 structure records differing. Every file in the build's reports folder equals run 020's.

Sign-off
--------

``signoff run signoff/zircon_dpd.toml --record``, as ``make signoff`` runs it (``run022_signoff.txt``)::

   PASS  rebuilt      7 of 7 items passed, 0 s
   PASS  slack        42 of 42 items passed, 124 s
   PASS  ir           2 of 2 items passed, 1195 s
   N/A   record       14 figures were written to runs/signoff.csv, not compared
   figures: bench_measure_cycles=8205 synth_cells=57639 die_area_um2=32741 core_area_um2=32741 cell_area_um2=9494.3 wire_length_um=4.3646e+05 power_mw=73.178 period_ns=0.88889 setup_slack_ns=0.041568 hold_slack_ns=0.007746 timed_endpoints=41616 exceptions=20 excepted_endpoints=4334 max_delays_ns=0.88889
   SIGNOFF PASS zircon_dpd: 29 passed; not applicable: frozen, antenna, levels, faults, record

The recorded figures left ``runs/signoff.csv`` unchanged. Each item of the report reads as in run 020, apart
from its build path and one figure that follows the machine's load: the bench's nine runs took 39.3 s of
simulation (run 019: 44.1 s, run 020: 34.4 s), against sign-off's guidance of 40 s.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 020
     - Run 022
   * - Setup at SS, func and shift (sign-off)
     - +41.6 / +175.0 ps
     - the same
   * - Hold in func at SS / TT / FF (sign-off)
     - +33.4 / +18.0 / +8.0 ps
     - the same
   * - Hold in shift at SS / TT / FF (sign-off)
     - +28.7 / +15.9 / +7.7 ps
     - the same
   * - Static IR drop, VDD and VSS (limit 1%)
     - 0.83% and 0.71%
     - the same
   * - Hold cells (project check)
     - 4,329, 315.6 um2, 3.36%; scan shift 45.7 um2
     - the same
   * - Coverage, lines and branches
     - 98.6% and 97.5%
     - the same
   * - Mutants
     - 30 of 30, and 18 of 20 control mutants
     - the same
   * - Bench simulation time
     - 34.4 s
     - 39.3 s
   * - Sign-off verdict
     - PASS
     - PASS

Project checks
--------------

Every project check passed, and every failing demonstration failed as intended::

   PASS check_scan_shift: 8 of 8 chains flushed intact (listed/measured 1211/1211, 1211/1211, 1211/1211, 1211/1211, 1211/1211, 1210/1210, 1210/1210, 1210/1210)
   PASS check_reset_unknown: 1098 checks of the control outputs, 0 unknown or failed
   PASS check_clock_tree: insertion 318.5 ps (core_clk ss), skew 66.9 ps (core_clk ss), SRAM lead 3.4 ps at ff (u_record/g_bank[5].u_bank/u_macro)
   PASS check_clock_tree shift: insertion 337.4 ps (core_clk ss), skew 66.9 ps (core_clk ss), sinks 9725 of func's 9725
   PASS check_hold_repair: 4329 hold cells, 315.6 um2 (3.36% of cells); 900 spare cells, 101.3 um2; ... scan shift 45.7 um2 ...
   PASS check_hold_margin: worst hold 7.8 ps (shift ff) at u_coef/write_pointer[0]$_SDFFE_PN0P_/SI
   PASS check_design_shares: hold cells 3.36% of cell area, SLVT 3.02% of cells, utilization 80.5%, chains 1211/1211/1211/1211/1211/1210/1210/1210, 4 lockups
   make signoff exit 0

Release check
-------------

``signoff run signoff/zircon_dpd.toml --release -j 8``, on run 022's build from the same clone, with its own
output folder, from 14:02 to 14:26::

   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS zircon_dpd: 30 passed; not applicable: frozen, antenna, levels, faults

What this run did not change
----------------------------

The weaknesses listed in run 020's record stand, since the design is the same: the ECO's func session and
the global-route sessions set the port budgets with three corners loaded, and the hold-margin check reads
shift hold at SS and TT higher than sign-off (+33.4 and +18.0 ps against +28.7 and +15.9 ps).
