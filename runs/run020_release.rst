Run 020: release 1.1
====================

Run 020 is release 1.1's sign-off run. It carries run 019 (``runs/run019_obs_reset_freeze.rst``) on from its
routed database with the ECO stage of commit ee26b3f, which repairs shift hold on the routed wires one corner
per session. The build folder of run 019 was copied at 07:36, a fresh clone of ee26b3f ran ``make views``
on it, which ran the ECO stage and every later stage again and nothing before, and its views were committed
(f830f94). The same clone, pulled to that commit, then ran ``SIGNOFF_ARGS=--record make signoff_built
THREADS=4``, which rebuilt nothing. The stages up to detailed route are run 019's, built from an empty folder
at commit 212e040; no later commit changes their inputs. A first try of the shift session with three
corners loaded (commit dc1955e) was stopped before its route, as run 019's record explains.

The ECO
-------

The func session found nothing under its floors, as in run 019. Each shift session loaded one corner and set
the port budgets on the routed parasitics with scan_en held, then freed scan_en::

   ports: budgets of scan_clk against u_regs/bin_index[85]$_SDFFE_PN0P_/CLK
   timing: ff   hold        -3.9         -3.9         1
   eco: 1 endpoints over all corners have setup under 20.0 ps or hold under 5.0 ps in shift before the ECO
   [INFO RSZ-0032] Inserted 1 hold buffers.
   eco: repaired design saved after the shift session, 2 nets for the router

The SS and TT sessions read +30.3 and +12.1 ps and changed nothing. The router took the two nets in one
session of 21 minutes at 14 threads and ended with 0 violations. Func timing on the ECO's extraction was
unchanged (setup +41.6 ps at SS, hold +33.4 / +18.0 / +8.0 ps).

Sign-off
--------

::

   PASS  rebuilt      7 of 7 items passed, 0 s
   PASS  slack        42 of 42 items passed, 104 s
   PASS  ir           2 of 2 items passed, 1062 s
   figures: bench_measure_cycles=8205 synth_cells=57639 die_area_um2=32741 core_area_um2=32741 cell_area_um2=9494.3 wire_length_um=4.3646e+05 power_mw=73.178 period_ns=0.88889 setup_slack_ns=0.041568 hold_slack_ns=0.007746 timed_endpoints=41616 exceptions=20 excepted_endpoints=4334 max_delays_ns=0.88889
   SIGNOFF PASS zircon_dpd: 29 passed; not applicable: frozen, antenna, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 019
     - Run 020
   * - Hold in shift at SS / TT / FF (sign-off)
     - +18.9 / +6.0 / -3.9 ps
     - +28.7 / +15.9 / +7.7 ps
   * - Worst shift hold path at FF
     - scan_in[7] to u_coef/write_pointer[0] SI
     - the same path
   * - Hold in func at SS / TT / FF (sign-off)
     - +33.4 / +18.0 / +8.0 ps
     - the same
   * - Setup at SS in func and shift (sign-off)
     - +41.6 / +175.0 ps
     - the same
   * - Static IR drop, VDD and VSS (limit 1%)
     - 0.83% and 0.71%
     - the same
   * - Hold cells (project check)
     - 4,328, 315.5 um2, 3.36%; scan shift 45.6 um2
     - 4,329, 315.6 um2, 3.36%; scan shift 45.7 um2
   * - Sign-off verdict
     - FAIL (slack)
     - PASS

Every other figure of sign-off equals run 019's: power 73.18 mW on the workload at TT (49.0 mW in the
macros), 0 router violations, DRC and LVS passed, the bench's nine runs in 44 s, coverage 98.6% of lines and
97.5% of branches, mutants 30 of 30 and 18 of 20 (survivors 105 and 109).

Project checks
--------------

Every project check passed, and each failing demonstration failed as intended (``signoff_built exit 0``)::

   PASS check_scan_shift: 8 of 8 chains flushed intact
   PASS check_reset_unknown: 1098 checks of the control outputs, 0 unknown or failed
   PASS check_clock_tree: insertion 318.5 ps (core_clk ss), skew 66.9 ps (core_clk ss), SRAM lead 3.4 ps at ff (u_record/g_bank[5].u_bank/u_macro)
   PASS check_clock_tree shift: insertion 337.4 ps (core_clk ss), skew 66.9 ps (core_clk ss), sinks 9725 of func's 9725
   PASS check_hold_repair: 4329 hold cells, 315.6 um2 (3.36% of cells); 900 spare cells, 101.3 um2; ... scan shift 45.7 um2 ...
   PASS check_hold_margin: worst hold 7.8 ps (shift ff) at u_coef/write_pointer[0]$_SDFFE_PN0P_/SI
   PASS check_design_shares: hold cells 3.36% of cell area, SLVT 3.02% of cells, utilization 80.5%, chains 1211/1211/1211/1211/1211/1210/1210/1210, 4 lockups

The hold-margin check reads shift at SS and TT at +33.4 and +18.0 ps, where sign-off reads +28.7 and +15.9 ps on
the s_axi_wstrb[1] input: each session chooses the register that the port budgets count from for itself. The
check is therefore weaker than sign-off on shift port paths at those corners. Both stay above the plan's 5 ps.
The demonstration ``check_hold_margin_shift_fails``, which failed in run 019 only because the real -3.9 ps path
hid its planted fault, now names the SRAM pin that lost its hold cell (-2.4 ps).

Release check
-------------

``signoff run signoff/zircon_dpd.toml --release`` on run 020's build, from the clone at f830f94 with the
renewed ``runs/signoff.csv``::

   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS zircon_dpd: 30 passed; not applicable: frozen, antenna, levels, faults

The report excerpts are ``run020_signoff.txt``, ``run020_worst_paths.txt`` and ``run020_hold_repair.txt``.

Not run
-------

Run 021, a clean ``SIGNOFF_ARGS=--record make signoff THREADS=4`` from a fresh clone of f475045, started at
09:25 and was stopped in detailed route when the session ended. Its synthesis netlist and its floorplan,
scan, placement, tree and scan-order databases equal run 019's byte for byte. Its repair-stage database
differs from run 019's in 3 bytes of 37.9 MB, a flag of one instance (g_lane[1].u_lane/u_mac_q/_1335) and
two bytes near it, and its global-route func database in size by 8 bytes. The repair, shift-hold and
global-route logs print the same hold-buffer counts, timing lines, SRAM leads, cell counts and rebalance
lines as run 019's. Whether the difference reaches the routed design was not seen.

No single run has built the release commit from an empty folder without a stop: run 020 joins run 019's
stages up to detailed route, whose inputs the later commits leave unchanged, to the ECO and later stages of
ee26b3f. The ECO's func session still sets its port budgets with three corners loaded.
