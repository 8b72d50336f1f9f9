Run 018: first full run of release 1.1's flow
============================================

Run 018 is the first ``make signoff`` of release 1.1's whole flow from an empty build folder. It started
from a fresh clone of commit 513149d (the deferred port budgets and the ECO's setup floor) with
``SIGNOFF_ARGS=--record make signoff THREADS=4`` at 16:31, built the frozen RTL (commit 97e0174) and ran
without a stop to the ECO stage, where the detailed router stopped on a pin without access point (below).
The ECO stage was mended in commit ca85123 and the run was resumed from the ECO stage at 19:37 with
``make signoff_built`` in the same clone at that commit, which changes no input of the earlier stages. It is
a candidate, not the release: its hand-off views cannot equal the committed ones (release 1.0's), so
sign-off's rebuilt check fails in it by construction; the views are to be committed from this flow and
rebuilt equal in the release run.

Stages up to detailed route
---------------------------

Stage times at four threads (detailed route at fourteen): synthesis to the end of the repair stage's shift
session 17 minutes (16:31 to 16:48), global route 20 minutes (its func session 18), detailed route 76 minutes.
The global-route stage was less than half of run 012's 43 minutes, since its func hold repair inserted 744
buffers (708 endpoints) now that the SI pins are left to the shift session.

Every SRAM lead at FF at the first global route, before any trim, was 7.9 ps or more (record bank 5 the
least; banks 4 to 7, which the tap buffers feed, 22.6, 7.9, 25.4 and 16.3 ps), as in trial 015, whose
placement run 018 repeats up to the tree.

The port budgets were set on each session's own parasitics (``ports:`` lines of the logs). In the
global-route shift session the scan_in paths now showed before its repair::

   ss   hold         8.9          0.0         0
   tt   hold        -1.6         -1.6         1
   ff   hold       -13.2        -23.0         3

and the session's repair (208 cells at a 12 ps margin) left shift hold at +33.4 / +20.0 / +12.0 ps at SS /
TT / FF. The func session ended at setup +25.1 ps at SS and hold +37.6 / +25.7 / +15.1 ps; 64,915 cells,
19,422 um2 (59%).

Hold cells inserted by stage (the flow's own counts; the classes come from the project's check below): repair
stage func 2,874, its shift session 553, global route func 744, its shift session 208.

Detailed route and the ECO
--------------------------

Detailed route ended with 0 violations. On the ECO stage's extraction before the ECO::

   timing: ss   setup        6.9          0.0         0
   timing: ss   hold        31.2          0.0         0
   timing: tt   hold        17.0          0.0         0
   timing: ff   hold         3.9          0.0         0
   eco: 8 endpoints over all corners have setup under 20.0 ps or hold under 5.0 ps before the ECO

Detailed route took 18.2 ps of setup at SS, as in trial 015 (18.1). The endpoints under 20 ps at SS were
``u_record/sample_i[15]`` from ``u_sequencer/avg_log2[0]`` (+6.9 ps), trial 015's lane 1 path from
``sin_fifth[1]`` (+9.5 ps), two lane 1 ``u_mac_i`` rows from ``cos_fifth[11]`` (+11.5, +15.1 ps) and three
more ``sample_i`` bits (+17.5 to +18.8 ps). Hold at FF under 7 ps: ``u_update/partial_real[0]`` SI (+3.9
ps) and two more at +5.5 ps. The ECO swapped three cells' threshold flavour for setup and inserted three
hold buffers, and six nets went back to the router.

The router then stopped seven minutes into its first pass::

   [ERROR DRT-1231] Pin g_lane\[0\].u_lane/u_mac_i/carry_row\[22\]$_DFF_P_/SE does not have access point
   Error: eco.tcl, 164 DRT-1231

The pin's net was not among the six. The ECO keeps the wires of untouched nets, and this one ended at a pin
that had lost its access point beside the changed cells. Commit ca85123 has the stage read the router's log
when it stops, take the wires off the net of each pin that DRT-1231 names, and route again, up to four
attempts; any other error still stops it.

The resumed ECO
---------------

The resumed ECO made the same repair (three threshold swaps, three hold buffers, six nets to route). The
router stopped again on the same pin after seven minutes, the stage took the wires off its net (``net5653``,
a branch of the scan_en tree) and routed again. The second attempt passed that point but did not converge:
90 violations after its first pass and 24 from then on, unchanged through more than 60 passes::

   eco: attempt 1 stopped on g_lane\[0\].u_lane/u_mac_i/carry_row\[22\]$_DFF_P_/SE without access point; its net net5653 goes back to the router
   eco: 24 violations after detailed routing in 2 attempts
   eco: 0 endpoints over all corners have setup under 20.0 ps or hold under 5.0 ps after the ECO

The 24 are 11 shorts, 12 end-of-line keep-outs and one end-of-line spacing, most of them around lane 1's
``cos_fifth[11]`` net (one of the setup endpoints' startpoints), the rest in ``u_sequencer`` and ``u_regs``.
Trial 015's ECO, whose router did not stop, routed two nets to 0 violations. The second attempt ran in the
session whose router had stopped, and its track assignment walked every net again; whether the stopped
attempt left state behind that the second one could not clear has not been found. On the ECO stage's
extraction the timing was met with margin::

   ss   setup       27.1          0.0         0
   ss   hold        31.2          0.0         0
   tt   hold        17.1          0.0         0
   ff   hold         7.2          0.0         0

So run 018's final database carries 24 routing violations, and its sign-off routing and DRC checks are
expected to fail. The run went on to the final stage, the views, sign-off and the project checks; their
results are recorded below as they come.

Shift hold after routing
------------------------

The ECO times func only. A probe on the routed database before the ECO (the ECO's own extraction, one
corner per session, scan_en free, as the hold-margin check times it) read shift hold at FF::

   path shift ff 2.8 u_obs_capture/storage[293]$_DFFE_PP_/QN -> u_capture/entry[33]$_DFFE_PP_/D
   path shift ff 3.9 g_lane[1].u_lane/u_mac_i/accumulator[5]$_DFF_P_/QN -> u_update/partial_real[0]$_DFF_P_/SI
   path shift ff 4.6 u_obs_capture/storage[297]$_DFFE_PP_/QN -> u_capture/entry[37]$_DFFE_PP_/D

The second is one of the ECO's three hold endpoints (its SI check is the same in both modes). The first and
third are the observation FIFO words into the capture entry registers, whose ends sit on the obs_clk and
core_clk trees, both on scan_clk in shift. At the global-route shift session the first read +13.0 ps at FF,
so it lost 10.2 ps to the routed wires, as run 009 lost 9.3 ps on the same kind of path. The plan's hold
margin of 5 ps is therefore missed in shift at FF, though sign-off's 0 ps is met.

The flow after commit 47f3b75 repairs the global-route shift session twice: first with 10 ps more hold
uncertainty on the clock pins of the crossings' capture registers (the entry registers, the coefficient
output registers and the synchronizers' first stages), their SI pins left out, then with the mode's own
uncertainty on every endpoint. That session, run by hand on run 018's global-route database (its func session's output), added 402 cells
in the first repair (294 endpoints) and 4 in the second, 406 in all against the 208 of run 018's own
session, and ended at the same figures (+33.4 / +20.0 / +12.0 ps at SS / TT / FF), now with the crossings'
capture registers at 22 ps or more of their mode's hold at global route. A first version that set the extra
uncertainty on the SI pins too added 566 cells. Neither has been routed.

Hold-repair check
-----------------

The hold-repair check, which the views stage runs, read on run 018's final database::

   PASS hold share: 3.40% of the cell area without spares, at most 6.0%
   PASS scan shift: 43.79 um2, at most 274.8 um2
   FAIL check_hold_repair: 1 hold cells not classified, the class rows and the total disagree; 4382 hold cells, 319.4 um2 (3.40% of cells); 900 spare cells, 101.3 um2; ...

Both of release 1.1's hold-area goals are met with room (release 1.0: 8.69% and 549.6 um2; trial 015 at
global route: 5.78% and 288.0 um2): 4,382 hold cells, 319.4 um2, of which 95.8 um2 within a domain, 117.2
into SRAM pins, 48.9 from axi_clk to core_clk and 43.8 on scan shift. The check failed on one cell,
``hold10359``, between the input buffer of scan_in[7] and the chain's first flop: the check classed hold
cells between a scan input port and its input buffer as scan shift, and this one stands behind the buffer.
The check now follows a scan input through the port's own input buffer as well; its rerun on run 018's
final database is recorded below.

Sign-off
--------

``signoff run`` on run 018's build (``SIGNOFF_ARGS=--record``, at commit ca85123 in the run's clone)::

   SIGNOFF FAIL zircon_dpd (not signed off): 26 passed; failed: grid, ir, rebuilt; not applicable: frozen, antenna, levels, faults, record

- grid: ``1800 supply pins are on no net of their kind``, every VDD and VSS pin of the 900 spare cells. The
  spares are created by odb in the repair stage, and the final stage's global_connect leaves dont_touch
  cells alone. ir stopped on the same cause (``the current of spare_00_nand_big1 ... and 897 more cannot
  be counted``). Commit 01e3841 ties each spare's supply pins where it is created; on run 018's tree
  database all 1,800 were tied.
- rebuilt: the committed views are release 1.0's, as expected for a run of a new flow.
- routing and drc passed, against the 24 violations that the ECO's router reported (11 shorts, 13
  end-of-line rules). The router's own rule set and sign-off's do not agree here; the difference has not
  been read further. slack passed with setup +27.1 ps and hold +2.8 ps (the shift miss above);
  clocks, sdc, constrained, exceptions, electrical, lvs, equiv, rtl, gatesim, power, bench, coverage and
  mutants passed. mutants passed with two survivors noted by sign-off: ``rtl/jacobian_unit.sv:80``
  (``|arrive`` stuck at 1) and ``rtl/capture_accumulate.sv:237`` (``rst_n`` stuck at 1 in the capture
  unit). The testbench and its cases are locked for this release, so no test was added for them; they stay
  listed as weaknesses.

Figures that sign-off wrote (``runs/signoff.csv`` in the run's clone, not committed): cell area 9,499.2 um2,
wire length 438,560 um, power 73.2 mW, setup slack +27.1 ps, hold slack +2.8 ps, 41,616 timed endpoints,
measure_cycles 8,205.

Project checks
--------------

- check_floorplan: passed, the scan part on the final database too (9,685 of 9,685 scan flops on 8
  chains of 1,210 or 1,211, 25 spare flops and 20 reset-synchronizer flops off the chains);
  check_floorplan_fails failed on each fault.
- check_scan_shift: 8 of 8 chains flushed intact. check_reset_unknown: 1,098 checks, none unknown.
- check_clock_tree: passed in both modes::

     PASS check_clock_tree: insertion 318.2 ps (core_clk ss), skew 73.1 ps (core_clk ss), SRAM lead 5.6 ps at ff (g_lane[2].u_lane/u_table/u_macro)
     PASS check_clock_tree shift: insertion 342.5 ps (core_clk ss), skew 73.1 ps (core_clk ss), sinks 9725 of func's 9725

  Shift insertion at SS is 342.5 ps against the 350 ps limit (release 1.0: 416.1 ps).
- check_hold_repair: failed in the run on the one unclassified cell above. The check of commit 01e3841,
  which follows a scan input through its input buffer with hold cells on either side, run on run 018's
  final database afterwards::

     PASS hold share: 3.40% of the cell area without spares, at most 6.0%
     PASS scan shift: 43.86 um2, at most 274.8 um2
     PASS check_hold_repair: 4382 hold cells, 319.4 um2 (3.40% of cells); 900 spare cells, 101.3 um2; ...

  (The check's first mend, which passed only a buffer fed straight from the port, still left that cell
  unclassified: a hold cell stands between the port and its input buffer as well.)
- check_hold_margin: failed in shift at FF, as the probe foretold::

     func   ff          7.2  ok      u_record/g_bank[6].u_bank/write_data_held[17]$_DFF_P_/QN u_capture/samples[41]$_DFF_P_/SI
     shift  tt         14.3  ok      u_obs_capture/storage[293]$_DFFE_PP_/QN              u_capture/entry[33]$_DFFE_PP_/D
     shift  ff          2.8  below   u_obs_capture/storage[293]$_DFFE_PP_/QN              u_capture/entry[33]$_DFFE_PP_/D
     FAIL check_hold_margin: 1 of 6 views below 5.0 ps: shift ff 2.8 ps to u_capture/entry[33]$_DFFE_PP_/D

  Func at SS and TT and shift at SS read +31.2, +17.1 and +31.2 ps. The global-route shift session of
  bc6d495 is the mend.
- check_design_shares: passed (hold cells 3.40% of the cell area, SLVT 2.80% of the cells, utilization
  80.5%, chains 1,210 or 1,211, four lockup latches).
- Every failing demonstration failed as intended: scan flush (one chain cut), reset unknowns (30 of
  1,098), clock tree in func (the planted tree fault) and in shift with scan_en held at 1 (3,481 of 9,725
  sinks), hold repair (two planted cells unclassified, the sums, release 1.0's report against both
  targets), hold margin in func and in shift (-1.1 ps at FF on a planted SRAM input) and design shares
  (hold cells 20.19%, three lockups). The make target ended with a failure, from sign-off, the hold-repair
  check (before its mend) and the hold-margin check.

ECO routing in sessions of their own
------------------------------------

The ECO of commit 01e3841 was run by hand on a copy of run 018's routed database (its repair session, then
the Makefile's loop of routing sessions, at 14 threads beside run 018's checks). The repair session made
the same repair and saved the design with six nets for the router. The first routing session stopped on
the same pin and listed its net (``net5653``); the second, a fresh session that stripped that net first,
passed that point and read 66 violations after its first pass (the in-session attempt of run 018: 90). It
was still routing when this record was written; its end is for the next record.

