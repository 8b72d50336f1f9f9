Run 008: floorplan faults mended, split clock gates, and the first whole sign-off
==================================================================================

Run 008 builds the RTL of commit 97e0174 (unchanged since the freeze) from a clean clone with ``make signoff
THREADS=4 SIGNOFF_ARGS=--record``. It fixes the two floorplan faults that run 006 left to the router and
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
sink; the tap and the shorter lead take 33 ps off the skew.

Flow (commits 183d0f5 to d0adc16):

- The ECO stage's detailed route takes the routing stage's 14 threads. On run 006 its first pass walked
  the whole block again: 30% in 14 minutes on 6 threads, at 22 GB. That probe was stopped to leave memory
  for this run's detailed route.
- Hold is repaired at global route with 12 ps of margin instead of 5, since run 006 lost 7.3 ps of FF hold
  between global route and the extracted routed design.
- Fill takes the cells of every threshold flavour in use. With LVT fill alone, ``filler_placement``
  stopped on the routed database of run 006 with ``[ERROR DPL-0050] No fillers found for RVTN.``

The clean clone was made at commit 183d0f5 and brought to commit d0adc16 while its tree stage ran. The two
later commits change only ``flow/global_route.tcl`` and ``flow/final.tcl``, which no stage before global
route reads, and every stage is keyed on the content of its inputs, so the result is the one that a clean
checkout of d0adc16 builds.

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

The 30 nets that the new buffers touch were routed again.
