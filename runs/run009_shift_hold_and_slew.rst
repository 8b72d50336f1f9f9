Run 009: shift-mode hold and test_mode slew repaired in the flow
================================================================

Run 009 builds the frozen RTL of commit 97e0174 from a clean clone with ``make signoff THREADS=4
SIGNOFF_ARGS=--record``. It takes on the two sign-off misses of run 008, hold in shift mode and slew on the
test_mode net, in the flow itself. The clone was made at commit 6d4c019 and brought to 07d6c07 during its
tree stage, before the repair stage that reads the one changed script began, and it ran without a stop to
the routed database. Its ECO stage took five attempts, and the first four stopped for the reasons given
below. The build was taken on from the routed database with ``make signoff_built`` at commit d82bd63, which
redoes only the ECO and the stages after it, so every stage up to detailed routing is the one that a clean
checkout of d82bd63 builds.

Changes from run 008
--------------------

- Shift-mode hold repair (commits 6d4c019, 07d6c07). The repair stage writes ``6_repair_func.odb``, and a
  second session, ``flow/shift_hold.tcl``, reads only the shift constraints and repairs hold at every
  corner with 10 ps of margin before global route. A trial on run 008's repair database with a 20 ps margin
  inserted 3,181 buffers (+1.2% of area), nearly all on chain paths that the functional repair had left
  between 10 and 20 ps; at 10 ps it inserted 627.
- test_mode slew. The global-route stage's first repair_design ran before any parasitics existed (EST-0027,
  wire load models) and found nothing, and the one after global route skipped the test_mode net under its
  case analysis. The repair stage and both global-route repairs now lift the case analysis while they
  buffer, with a 20% slew margin.
- The repair stage no longer writes its 17-minute hold-class estimate. ``make check_hold_repair`` reports
  the classes on the routed design.

Placement to global route
-------------------------

Synthesis, placement and the tree are those of run 008 (57,304 placed cells, core_clk +5.8 ps at SS). The
functional repair met setup at SS (+7.3 ps) and hold at every corner (``6_repair_corners.txt``). The shift
session then found the same misses that sign-off found on run 008's routed design, and mended them with 608
buffers (``6_repair_shift_before.txt``, ``6_repair_shift.txt``)::

    corner check   before_ps  failing   after_ps
    ss     hold       -114.8        8       31.1
    tt     hold        -93.5        8       17.5
    ff     hold        -84.8      115       10.0

Global route had no overflow. Its first estimate showed 11 slew misses, which the repair with test_mode free
buffered with 22 cells, leaving none (run 008: 29 left). Hold repair on global-route parasitics inserted
1,313 buffers and took about 43 minutes of the stage's 53 (run 008: 17 minutes for the whole stage), since
every buffer routes its nets again before the next is timed. The stage ended with (``7_groute_corners.txt``)::

    corner check   worst_ps       tns_ps   failing
    ss   setup       -8.4         -8.4         1
    ss   hold        27.8          0.0         0
    tt   setup      210.9          0.0         0
    tt   hold        17.6          0.0         0
    ff   setup      241.7          0.0         0
    ff   hold         8.5          0.0         0

The design then held 67,982 cells in 19,606 um2 (60%), 1,754 of them SLVT (2.6%).

Detailed route
--------------

Detailed routing (14 threads) ended with no marker after seven passes, in 1 hour 20 minutes (16.1 hours of
CPU, peak 24.5 GB)::

    pass     0      1     2   3  4  5  6
    left  16,990  1,675  998  25  8  8  0

The routed design has 428,010 um of signal wire and 645,493 vias.

ECO stage
---------

Timed from its own extraction, the routed design missed setup at SS by 4.6 ps at one endpoint
(``u_record/sample_i[15]``) and met hold at every corner (SS / TT / FF +23.0 / +13.3 / +4.1 ps). With test_mode
free it found no slew or capacitance miss. Setup repair swapped the start flop ``u_sequencer/avg_log2[0]``
from LVT to SLVT, which gave +11.6 ps.

The first attempt routed the flop's five nets again, and the detailed router walked the whole block: its
first pass took 20 minutes at 14 threads and left 16 markers, and its second was no faster. It was stopped.
Commit 37771eb then kept the wires of a cell swapped in place, since every cell's pin and outline shapes are
the same in the L, R and SL LEFs (all 212 compared). That ECO finished without routing, but sign-off found
the five nets open::

    FAIL  parasitics   0 of 3 items passed
            fail SS: 5 of 70417 loaded nets have no or partial parasitics (unrouted or open?): u_sequencer/_0196_, ...
    FAIL  lvs          6 of 7 items passed
            fail opens: 5 of 70487 nets open: u_sequencer/_0452_ (u_sequencer/avg_log2[0]$_SDFF_PN0_/D on V1 ...

A probe on the routed database showed that a plain swap keeps the wires and that ending the incremental
global route takes the wires off every net changed while it was open. Opening it only after repair (commit
c50e5f1) crashed the swap (signal 11 in ``GlobalRouter::addDirtyNet``). Leaving it open through repair and
unended (commit 9f15417) still lost the wires, since each timing update under it routes the changed nets
again, and a new check at the end of the stage stopped it (``eco: 5 nets have no wire``). Commit d82bd63 detaches every routed wire before repair and attaches it again after,
except on nets whose pins changed, and the stage stops if any net is left without a wire. That ECO put all
70,417 wires back, routed nothing, and ended with setup +11.6 ps at SS and hold unchanged
(``9_eco_after.txt``).

Fill, GDS and views
-------------------

The final stage placed 75,252 fill cells and timed the extracted design as the ECO left it
(``final_corners.txt``). KLayout wrote ``final.gds`` with 153 cells, the two SRAM masters as empty cells.
The views stage wrote the Liberty views one corner a session, the constraints of both modes, the abstract,
the netlist, SPEF, the hold report and the worst paths of each mode at each corner
(``run009_worst_paths.txt``). The routed picture is ``run009_final.png``.

Whole sign-off
--------------

``signoff run signoff/zircon_dpd.toml --record`` gave ``SIGNOFF PASS zircon_dpd: 28 passed; not applicable:
frozen, antenna, rebuilt, levels, faults, record`` (``run009_signoff.txt``), with ``signoff/pending``
holding only the project's three clock-tree items. Slack and electrical, the two checks that failed in run
008, pass in both modes at every corner:

.. list-table::
   :header-rows: 1

   * - Check
     - Run 008
     - Run 009
   * - Hold in shift mode, SS / TT / FF
     - -108.7 / -86.8 / -78.1 ps (8 / 20 / 138 endpoints)
     - +23.0 / +13.3 / +0.7 ps
   * - Hold in func mode, SS / TT / FF
     - +23.2 / +14.0 / +3.6 ps
     - +23.0 / +13.3 / +4.1 ps
   * - Setup in func mode at SS
     - +1.1 ps
     - +11.6 ps
   * - Pins over the 320 ps slew limit at SS
     - 32 (worst 466.7 ps)
     - 0
   * - Power on the workload
     - 73.2 mW
     - 73.3 mW
   * - Static IR drop, VDD / VSS
     - 0.81% / 0.70%
     - 0.81% / 0.70%
   * - Clock-pin slew, worst
     - 55.4 ps
     - 52.4 ps

The record check wrote 14 figures to ``runs/signoff.csv``. The worst shift-mode hold path at FF runs from
``u_obs_capture/storage[342]`` to ``u_capture/entry[82]``, an obs_clk to core_clk word that only shift mode
times, and keeps 0.7 ps. The 10 ps margin of the shift repair was set from the synchronizer paths, which the
placement estimate reads about 10 ps pessimistic; these word paths lost nearly all of it.

The sign-off run on the ECO with the five open nets was stopped once its parasitics and lvs failures were
read, and none of its figures is used here.

The project's checks
--------------------

``make signoff_built`` then ran every check target. On run 009:

- ``check_floorplan``: all checks pass; ``check_floorplan_fails`` fails on each planted fault.
- ``check_scan_shift``: 8 of 8 chains flushed intact through the final netlist.
- ``check_reset_unknown``: 1,098 checks of the control outputs, none unknown.
- ``check_clock_tree``: fails on 19 items (``run009_clock_tree.txt``). core_clk skew is 89.1 ps at SS
  (75.7 at TT, 67.1 at FF), axi_clk's mean trails core_clk's by 36.1 ps at SS and 24.5 ps at TT, and the
  SRAM clock pins lead their inputs by -1.2 to 25.8 ps at FF against 40 ps. Insertion stays within 350 ps
  everywhere (latest 327.3 ps, axi_clk at SS).
- ``check_hold_repair``: 8,083 hold cells, 589.3 um2, 6.09% of cell area (``run009_hold_repair.txt``)::

      class                    cells   area_um2   of cells %    of hold %
      within a domain           1381      89.55         0.93         15.2
      core_clk to axi_clk         49       3.13         0.03          0.5
      axi_clk to core_clk        568      36.54         0.38          6.2
      into SRAM pins            1841     113.15         1.17         19.2
      synchronizers               22       1.60         0.02          0.3
      scan shift                4982     335.80         3.47         57.0
      obs_clk to core_clk        130       9.44         0.10          1.6
      core_clk to obs_clk          1       0.04         0.00          0.0

  The check as it stood at commit 37771eb failed in that attempt's views stage: 149 cells of
  the shift-mode repair had no functional timed path. Commit 4c8ec86 finds synchronizers whose flops scan
  replacement moved to the top module by the hierarchy of their names, and classes cells on crossings that
  only shift mode times by the functional clocks before and after them. The last two rows are those cells.
- ``check_design_shares``: hold cells 6.09% of cell area, SLVT 2.58% of cells, chains of 1,210 to 1,211 flops
  with 4 lockup latches; it reports 80.5% utilization with taps, fill and macros counted.

Each check's failing demonstration (``check_*_fails``) failed on its planted fault in the same build, and
``make signoff_built`` ended with an error because ``check_clock_tree`` failed.

What is open
------------

- The three clock-tree items stay in ``signoff/pending`` with run 009's figures. Rebalancing on global-route
  parasitics (``run008_clock_skew_study.rst``) is the next tree change.
- Hold at FF is thin for the chip: +4.1 ps in func and +0.7 ps in shift, while flat timing at a top can read
  a block's internal hold a few picoseconds worse.
- Hold repair on global-route parasitics took 43 minutes of the global-route stage.
- The ECO stage with added or moved cells still routes them with a detailed route over the whole block; only
  swaps in place now avoid it. That path was not run in run 009.
