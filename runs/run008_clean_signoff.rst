Run 008: floorplan faults mended, split clock gates, and the first whole sign-off
==================================================================================

Run 008 builds the RTL of commit 97e0174 (unchanged since the freeze) from a clean clone with ``make signoff
THREADS=4 SIGNOFF_ARGS=--record`` up to the routed database, and from there with ``make signoff_built``
in the same build folder (see the ECO stage below). It fixes the two floorplan faults that run 006 left to the router and
the clock-tree faults that run 007 found, and it is the first run to reach fill, GDS, the hand-off views and
a whole ``signoff run``.

Changes from run 006
--------------------

Floorplan (commit 6da774c):

- The pins go in after the power grid, and ``flow/pins.tcl`` keeps them off every M5 strap track that
  reaches the north or south edge (84 strap spans on the north edge, 70 on the south). The floorplan stops
  if a signal pin touches a strap span. In run 006, seven AXI pins lay on strap tracks and left shorts
  that the router could not mend. The first try kept the pin centres out of the spans, which still let
  ``s_axi_rdata[15]`` overlap a span by 4 nm (``pins: s_axi_rdata[15] at x 168.048 to 168.072 lies on
  the M5 strap span 167.732 to 168.052``); each span now grows by the pin's half width.
- The four Jacobian banks of the east column sit 2.16 um apart (8 rows, 45 M4 tracks) instead of abutting.
  Run 006 left three M4 spacing markers at the read-data pins of their lower corners.

Clock tree (commit 6da774c):

- Clock gates with more than 140 registers are split into copies, each over a compact half of its
  registers' box until every group is within the limit. The four lane gates (523 registers each) became
  four copies each and the copy gate (235) two: 13 copies in all.
- The SRAM gates are tapped only on nets above the wrapper's highest clock gate, which mends the fault of
  run 007's trial C, and the lead aimed at FF falls from 30 ps to 12 ps.

The tree stage was run twice on the new placement, with and without the split gates (flow clock report at
SS after the tree, estimated wires):

.. list-table::
   :header-rows: 1

   * - Tree
     - core_clk min / mean / max (ps)
     - Skew SS / TT / FF (ps)
     - Setup after the tree (ps)
   * - run 006 (for reference, its own placement)
     - 279.2 / 339.6 / 381.8 (after repair)
     - 102.6 / 76.8 / 61.5
     - +0.1 after repair
   * - SRAM tap above the input gates, 12 ps lead, gates whole
     - 290.3 / 334.6 / 359.5
     - 69.1 / 52.8 / 44.8
     - -20.0
   * - the same with split gates (taken)
     - 274.3 / 318.8 / 344.1
     - 69.9 / 54.5 / 48.8
     - -12.5

The lead at FF came out at 1.9 to 16.3 ps (``5_cts_sram.txt``). The split gates take 15 ps off the latest
sink; the tap and the shorter lead take about 33 ps off the skew.

Flow (commits 183d0f5 to d0adc16):

- The ECO stage's detailed route takes the routing stage's 14 threads. On run 006 its first pass walked
  the whole block again: 30% in 14 minutes on 6 threads, at 22 GB. That probe was stopped to leave memory
  for this run's detailed route.
- Hold is repaired at global route with 12 ps of margin instead of 5, since run 006 lost 7.3 ps of FF hold
  between global route and the extracted routed design.
- Fill takes the cells of every threshold flavour in use. With LVT fill alone, ``filler_placement``
  stopped on the routed database of run 006 with ``[ERROR DPL-0050] No fillers found for RVTN.``

The clean clone was made at commit 183d0f5 and brought to commit d0adc16 while its tree and repair stages
ran, and to commit 80de7d2 during global route. These later commits change only ``flow/global_route.tcl``,
``flow/final.tcl`` and ``flow/eco.tcl``, each before the stage that reads it began, and every stage is keyed
on the content of its inputs, so the routed database is the one that a clean checkout of 80de7d2 builds.

Placement to global route
-------------------------

Placement matched run 005 closely: 57,304 cells in 18,474 um2 (56%), core_clk +5.8 ps at SS. After the tree,
repair left one setup endpoint at -1.9 ps at SS and met hold at every corner (``6_repair_corners.txt``).
Global route had no overflow, and its repair gave (``7_groute_corners.txt``)::

    corner check   worst_ps       tns_ps   failing
    ss   setup        0.5          0.0         0
    ss   hold        28.0          0.0         0
    tt   setup      227.7          0.0         0
    tt   hold        16.9          0.0         0
    ff   setup      258.8          0.0         0
    ff   hold         6.4          0.0         0

FF hold reached 6.4 ps, not the 12 ps asked: repair stops where a hold buffer would cost setup. The design
then held 67,503 cells in 19,539 um2 (60%), 1,739 of them SLVT (2.6%). Routing demand (``7_groute.log``)::

    layer  resource  demand   usage
    M2     264,758   129,633  49.0%
    M3     509,405   211,835  41.6%
    M4     513,925   185,430  36.1%
    M5     741,322   138,717  18.7%
    M6     580,045    82,210  14.2%
    M7     670,833     8,561   1.3%

Detailed route
--------------

Detailed routing (14 threads) finished with no marker after seven passes, in 1 hour 19 minutes of wall
time (16.3 hours of CPU) with a peak of 24.1 GB (``8_route.log``)::

    pass     0      1      2    3   4   5   6
    left  16,845  1,839  1,064  17   1   1   0

The pin and column changes removed all ten markers that run 006 could not mend, and the router stopped
after pass 6 instead of running all 64 (run 006: 2 hours 21 minutes). The routed design has 427,659 um of
signal wire and 643,029 vias.

ECO stage
---------

Timed from its own extraction, the routed design met setup and hold at every corner before any repair
(``9_eco_before.txt``)::

    corner check   worst_ps       tns_ps   failing
    ss   setup        1.1          0.0         0
    ss   hold        23.2          0.0         0
    tt   setup      229.7          0.0         0
    tt   hold        14.0          0.0         0
    ff   setup      272.5          0.0         0
    ff   hold         3.6          0.0         0

The 12 ps hold margin at global route left FF hold at +3.6 ps after routing, where run 006 had missed by
4.1 ps. The ECO's repair_design, with test_mode free, found 10 nets over the slew limit with its 10% margin
and buffered them with 20 cells. Two pins stay over 320 ps (``9_eco_electrical.txt``)::

    wire13783/A                           320.00  358.00  -38.00 (VIOLATED)
    u_axi_clk_mux/u_mux/B2                320.00  322.49   -2.49 (VIOLATED)

The 30 nets that the new buffers touch were then routed again, and that route walked the whole block: its
first pass took 33 minutes and left 231 markers, and its second had reached half the block after 13 minutes
(``9_eco.log``). The routed design already met setup and hold at every corner, and two pins would have stayed
over the slew limit anyway, so the run was stopped there. Commit 25ebd73 switches the ECO's slew repair off
until its route is confined to the touched nets; the stage now only reports the violators with test_mode
free. The build was taken on from the routed database with ``make signoff_built`` (commit 263aca7), which
makes each stage again only where its inputs changed: the ECO (with nothing to mend, so no routing), the
final database, fill, GDS, the views, the whole ``signoff run --record`` and the project's checks. So the
routed database comes from ``make signoff`` on the clean clone, and everything after it from the same
build folder at commit 263aca7.

Fill, GDS and views
-------------------

The final stage placed 75,431 fill cells of the three flavours, wrote the database, DEF, netlist and SPEF,
and timed the extracted design (``final_corners.txt``, equal to ``9_eco_before.txt`` above, since the ECO
changed nothing). KLayout wrote ``final.gds`` with 155 cells; the two SRAM masters stay empty cells, as the
kit has no layout for them. The views stage wrote the Liberty views at SS, TT and FF (one corner per
session), the constraints of both modes, the LEF abstract, GDS, netlist, SPEF, the hold report and the
worst paths of each mode at each corner (``run008_worst_paths.txt``). The routed picture is
``run008_final.png``.

Whole sign-off
--------------

``signoff run signoff/zircon_dpd.toml --record`` ran whole, before ``signoff/pending`` existed, and gave
``SIGNOFF FAIL zircon_dpd (not signed off): 26 passed; failed: slack, electrical; not applicable: frozen,
antenna, rebuilt, levels, faults, record`` (``run008_signoff.txt``). The record check wrote 14 figures to
``runs/signoff.csv``, which is that command's output and is committed as it wrote it. Against run 006's
routed database (the same checks run as a probe), the pin and column changes cleared routing (10 markers),
DRC (8 markers of 'M5 may not bend') and LVS (2 shorts), and the 12 ps hold margin cleared func hold at FF
(14 endpoints).

The two failed checks:

- slack: hold in shift mode misses by 108.7 ps at SS (8 endpoints), 86.8 ps at TT (20) and 78.1 ps at FF
  (138). The worst path runs from ``u_coef/read_gray[1]`` on the tx_clk tree to
  ``u_coef/u_read_sync/first_stage[1]`` on the core_clk tree; under scan_clk the core_clk tree arrives about
  200 ps later. Every missed endpoint is a synchronizer's first stage, on no chain. Func hold and setup
  pass at every corner (setup +1.1 ps at SS, hold +3.6 ps at FF).
- electrical: 32 pins over the 320 ps slew limit at SS (17 at TT, 8 at FF), worst 466.7 ps at
  ``u_obs_clk_mux/u_mux/B2``, on the test_mode net and the reset bypasses it feeds.

Both are listed in ``signoff/pending``. ``signoff run --only slack,electrical`` on the same build with that
list gave ``OPEN`` for both.

The project's checks
--------------------

``make signoff_built`` then ran every check target. On run 008:

- ``check_floorplan``: all checks pass; ``check_floorplan_fails`` fails on each planted fault.
- ``check_scan_shift``: 8 of 8 chains flushed intact through the final netlist.
- ``check_reset_unknown``: 1,098 checks of the control outputs, none unknown.
- ``check_hold_repair``: 7,807 hold cells, 569.1 um2, 5.93% of cell area (``run008_hold_repair.txt``)::

      class                    cells   area_um2   of cells %    of hold %
      within a domain           1016      62.01         0.65         10.9
      core_clk to axi_clk         58       3.68         0.04          0.6
      axi_clk to core_clk        610      39.26         0.41          6.9
      into SRAM pins            1870     114.03         1.19         20.0
      synchronizers                2       0.15         0.00          0.0
      scan shift                5201     350.01         3.65         61.5

- ``check_design_shares``: hold cells 5.93% of cell area, SLVT 2.58% of cells, chains of 1,210 to 1,211 flops
  with 4 lockup latches; it reports 80.5% utilization with taps, fill and macros counted.
- ``check_clock_tree``: fails, see below.

The first run of ``check_clock_tree`` gave core_clk at SS 142.0 / 206.7 / 227.4 ps, about 80 ps below the
flow's final report (232.1 / 288.1 / 323.6) and sign-off's mean arrival (288.1 ps). The script had annotated
the extraction straight from ``extract_parasitics`` in a session with three corners, which left the slow
corners without wires. It now writes the extraction to a SPEF and reads it for every corner, and on the same
database it gives the flow's and sign-off's figures (``run008_clock_tree.txt``)::

    clock     corner  sinks   min_ps  mean_ps   max_ps  skew_ps  verdict
    core_clk  ss       8020    232.1    288.1    323.6     91.5  over
    core_clk  tt       8020    173.4    218.2    250.9     77.5  ok
    core_clk  ff       8020    143.8    181.1    212.2     68.3  ok
    axi_clk   ss        437    320.9    323.5    325.7      4.8  ok
    obs_clk   ss       1195    121.9    126.8    138.6     16.7  ok
    tx_clk    ss         73    151.6    163.7    179.1     27.5  ok

Insertion is within 350 ps in every domain at every corner. core_clk skew misses at SS (91.5 ps; the
estimate after the tree was 69.9 ps). axi_clk's mean insertion lies 35.5 ps after core_clk's at SS and
23.9 ps at TT, against the plan's 20 ps, and the SRAM clock pins lead their inputs by -0.2 to 25.7 ps at FF
against the plan's 40 ps, which the flow does not aim at (see the SRAM clock lead in the tree settings). The
three misses stand in ``signoff/pending`` under the project's own keys. The corrected script (commit d1d5ae6)
was run on the build with ``make check_clock_tree`` after the sign-off run, and ``make
check_clock_tree_fails`` with it still failed on the planted late SRAM clock pin.

``make signoff_built`` ended with status 1, from the sign-off run's two failed checks and from
``check_clock_tree``. Every other check target passed, and each failing demonstration (``check_floorplan_fails``,
``check_scan_shift_fails``, ``check_reset_unknown_fails``, ``check_clock_tree_fails``,
``check_hold_repair_fails``, ``check_design_shares_fails``) saw its check fail on the planted fault.

What follows
------------

- Hold repair in shift mode, in the flow's repair or ECO stage, for the synchronizer first stages. A probe
  on run 008's ECO database, in a session of its own with only the shift constraints and the final SPEF,
  found the same misses as sign-off (8 / 20 / 138 endpoints at SS / TT / FF, worst -108.7 ps). Hold repair
  with a 5 ps margin added 591 cells and left 0 / 1 / 3 endpoints failing. The probe wrote nothing back and
  routed nothing, so the cells still need a place in the flow before routing.
- An ECO route that touches only the changed nets, so that the ECO's slew repair can come back on.
- core_clk skew at SS on routed wires: the tree is balanced on estimated wires and loses about 20 ps of
  skew in routing.
- The repair stage's own hold-class report (about 17 minutes) is superseded by ``make check_hold_repair``.
