# Zircon-DPD

Zircon-DPD is the spur-nulling predistortion engine of one direct-RF transmit chain. It captures the
observation receiver's view of a two-tone signal, averages up to 256 periods of 2,048 samples into eight
record banks, correlates the record against up to 16 harmonic and intermodulation bins in four
multiply-accumulate lanes, measures how each of the 24 predistorter coefficients moves those bins, and
steps the coefficients down the gradient. The block is hardened once as `zircon_dpd` on ASAP7 at 1.125 GHz,
flat, with 16 SRAM macros, and is placed four times on the chip.

![Run 010's final layout, which run 012 rebuilt byte for byte, cells coloured by unit: record banks R0 to R7, twiddle tables T0 to T3, Jacobian banks J0 to J3, and the keep-out of the sampling PLL (hatched)](runs/run010_units.png)

**Release 1.0 is commit 2ad72a5, and the block is signed off in its run.** Run 012 built that commit from
a clean clone with `SIGNOFF_ARGS=--record make signoff THREADS=4`, without a stop, from the frozen RTL of
commit 97e0174 (`runs/rtl_freeze.rst`) to the last project check. The whole `signoff run` gives **SIGNOFF
PASS** (29 checks passed, none failed), including the rebuilt check, which found the six committed views in
`views/` equal to the ones the run built. Every one of the project's own checks passes and every failing
demonstration fails as intended, so `signoff/pending` is empty (`runs/run012_release.rst`).

Run 012 repeats run 010, which built the same flow (commit 62fd61d) but was interrupted once. The detailed
route, the ECO and the final database of the two runs are identical byte for byte, so every figure below is
run 012's and equals run 010's. The die is 222.912 x 146.880 um (core = die, 32,741.3 um2).

## Targets

| Target | Specification | Measured | Run |
|---|---|---|---|
| Setup at SS | 888.9 ps with 5% OCV, 3% uncertainty | func +15.4 ps, shift +123.9 ps (sign-off) | run 012 |
| Hold at SS, TT and FF | no violation | func +30.3 / +17.6 / +7.4 ps, shift +30.3 / +17.6 / +7.4 ps (sign-off) | run 012 |
| Hold margin for the chip's flat timing (plan) | at least 5 ps, every corner, both modes | worst 7.4 ps at FF in both modes, into the g_lane[3] table's write data (sign-off, and `make check_hold_margin` of commits 8950145 and 0fe40c9 on run 012's database; the release's own check read shift FF +12.0 ps) | run 012 |
| Clock skew per domain, SRAM pins included | at most 80 ps | core_clk 59.5 / 55.4 / 53.6 ps at SS / TT / FF; axi_clk 7.9, obs_clk 16.6, tx_clk 27.8 at SS (`make check_clock_tree`) | run 012 |
| Insertion delay per functional domain | at most 350 ps | latest 328.3 ps (axi_clk, SS); core_clk 319.8 ps latest at SS (`make check_clock_tree`) | run 012 |
| SRAM clock lead at FF (plan) | at least 0 ps for each of the 16 macros | 5.0 to 15.5 ps (`make check_clock_tree`) | run 012 |
| axi_clk minus core_clk mean insertion (plan) | reported | 36.5 / 24.6 / 17.0 ps at SS / TT / FF | run 012 |
| Hold buffers and delay cells | under 10% of cell area | 8.69% (11,846 cells, 863.6 um2), scan shift 63.6% of it (`make check_hold_repair`) | run 012 |
| SLVT cells | at most 28% | 2.45% (1,761 of 71,751 cells) on the final netlist (`make check_design_shares`) | run 012 |
| Slew and clock-pin slew | 320 ps, 60 ps | no pin over; worst 310 ps and 52.0 ps (sign-off electrical and clocks checks) | run 012 |
| Scan chains | eight, within 10 flops, lockups between trees | 1,210 to 1,211 flops, 4 lockups; all eight flushed intact (`make check_scan_shift`) | run 012 |
| Starting utilization | 54% | 53.3% at the floorplan, 61% at global route | run 012 |
| Routing | no marker, no overflow | no overflow; 0 router markers; sign-off routing, DRC and LVS pass | run 012 |
| Static IR drop | 2% per rail | VDD 0.88%, VSS 0.70% (sign-off ir check) | run 012 |
| Power | reported | 73.6 mW on the workload at TT (sign-off power check), 49.0 mW of it in the macros | run 012 |
| Cells | about 58,000 at synthesis (plan) | 57,648 at synthesis; 71,751 placed with tree, buffers and hold cells | run 012 |
| Measurement time | at most 8,224 core cycles | 8,205 (`bench_measure_cycles`, sign-off goals check) | run 012 |
| Coverage | 90% of lines and branches | 98.6% of lines, 97.0% of branches (sign-off coverage check) | run 012 |
| Mutants | sign-off's bars | 30 of 30 caught, 18 of 20 control mutants | run 012 |

## Release 1.1, in progress

Release 1.1 changes the implementation only; the RTL stays frozen and the testbench and its cases are
locked. The flow, constraints and checks for it have landed, and no clean run of them has been made yet, so
every figure in this README is still release 1.0's run 012. What has landed:

- SRAM clock gates come off the root nets. A gate takes a net within 60 um of its macro's clock pin, and
  where none leads the input registers (lane 2's table and record banks 4 to 7, whose clock pins face the die
  edge 44 um from the nearest row) a tap buffer beside the gate is fed from the trunk above the root
  buffers. The global route takes the clock nets ahead of the signal nets (resistance-aware mode), on M5 and
  M6 with double spacing.
- The scan chains are ordered by clock leaf by default (`SCAN_ORDER=1`), and every shift repair session
  frees scan_en.
- Setup is repaired with a margin at every stage before routing: 20 ps at placement and at the repair
  stage, 25 ps at global route, which is the routed goal of +15.4 ps plus what detailed route took in run 012.
- scan_clk has a trunk of its own: a head buffer at the pin drives the core_clk and axi_clk muxes, and
  repeaters from a trunk buffer beside it reach the obs_clk and tx_clk muxes. The rebalance and the axi_clk
  chain search keep every tree's latest sink within 350 ps in shift as well as in func, and the clock-tree
  check judges shift per tree at SS, TT and FF with scan_en free (`check_clock_tree_shift_fails` shows it
  failing with scan_en held at 1).
- Every port has a minimum delay of 0 in shift, in the shift constraints and in the sign-off configuration.
- The repair stage places 25 clusters of spare cells (900 cells, about 1% of the cell area), fixed and
  dont_touch. The scan check names the spare flops and fails on any other flop off the chains, and the
  hold-repair check reports the spares on their own line and judges release 1.1's goals: hold cells at most
  6.0% of the cell area without spares, and the scan-shift class at most 274.8 um2.

Trials 014, 015 and 015b took the flow to global route (`runs/run015_release11_groute.rst`). In trials 015
and 015b, whose placements differ from the repair stage on, every SRAM lead at FF was 6.6 ps or more at the
first global route, before any trim, and no gate was on a root net. The worst setup at SS before the
global-route stage's repair was -16.4 and -9.8 ps, against release 1.0's -158.9 ps. The global-route hold
repair stopped on a tool fault (ODB-1200) in all three trials, each time trying to buffer a full adder's
carry net, so every hold repair now holds the nets of multiple-output cells for its length. Trial 015 ended global
route at +25.1 ps of setup at SS, and the hold-repair check on its global-route database read hold cells at
5.78% of the cell area (goal 6.0%) but the scan-shift class at 288.0 um2 (goal 274.8 um2), and failed on six
hold cells on the scan inputs that it could not classify (it now classes them as scan shift). The func session had been repairing the scan inputs with its own 16 ps
margin; trial 017 left them to the shift session and took the scan-shift hold cells to 42.0 um2 (a count by
loads, not the check), with every SI pin at +12.0 ps or more in func at FF. The flow now does that. Trial 015
was routed at the end of the session (0 violations): detailed route took 18.1 ps from its worst setup
endpoint, against 9.5 ps in run 012, and setup at SS read +7.0 ps on the ECO stage's extraction, under
release 1.0's +15.4 ps, with hold at +5.6 ps or more. One endpoint held it (a lane 1 multiply-accumulate
row at +7.0 ps, the next at +24.3 ps): its launching x1 flop's output net read 44% more capacitance routed
than at global route. The ECO stage now mends setup under 20 ps; on a copy of trial 015's routed database
it took setup at SS to +26.9 ps and hold at FF to +7.7 ps, 0 violations after a 44-minute reroute. The
clock-tree check passed on trial 015 in both modes: SRAM leads at FF 7.5 ps or more, core_clk skew 66.4 ps
at SS, and shift insertion at SS 343.1 ps for core_clk and 319.9 ps for axi_clk (release 1.0: 416.1 and
376.9 ps). Its hold-margin check failed in shift (-11.4 ps at FF, from scan_in[7] to its chain's first
flop): every session after the tree read the constraints before its parasitics, so the port budgets'
reference register, chosen when a budget is set, was chosen on bare pins, 26 ps later than the mean, and
the global-route repair read that path at +13.4 ps. Since commit 513149d those sessions set the port
budgets after their parasitics; the same database then reads the path at -12.3 ps, where the repair sees it
(`runs/run015_release11_groute.rst`). Run 018, the first full `make signoff` of that flow (`runs/run018_release11_candidate.rst`,
`runs/run018_worst_paths.txt`, `runs/run018_final.png`), reached sign-off: SIGNOFF FAIL on grid and ir (the
900 spare cells' supply pins were on no net) and on rebuilt (its views cannot equal the committed ones,
which are release 1.0's), with the other 26 checks passed. Its figures: every SRAM lead at FF 7.9 ps or
more at the first global route and 5.6 ps or more routed; setup at SS +25.1 ps at global route, +6.9 ps
routed and +27.1 ps after the ECO's 20 ps floor (sign-off); hold +2.8 ps (sign-off, shift at FF, an
observation FIFO word into the capture entry register, under the plan's 5 ps); hold cells 3.40% of the
cell area and 43.86 um2 of scan shift (goals 6.0% and 274.8 um2; release 1.0 8.69% and 549.6 um2); shift
insertion at SS 342.5 ps for core_clk (limit 350 ps; release 1.0 416.1 ps). Its ECO router stopped on a pin
without access point (DRT-1231) on a net that it had not touched, and a second attempt in the same session
left 24 router violations, which sign-off's routing and DRC checks did not find. Mended since, and not yet
in a full run: the spares' supply pins are tied (01e3841); the ECO routes in sessions of its own, stripping
the nets that the router names (01e3841, on trial); the global-route shift session gives the crossings'
capture registers 10 ps more hold (bc6d495); the hold-repair check follows a scan input through its input
buffer. Next: one more full candidate run, its views committed, then the release run. Until then `make
signoff` on the committed flow is expected to fail the rebuilt check.

## Closed and open

Closed: the specification (`doc/plan.rst`), the interface (`doc/interface.rst`), the review table
(`doc/design_review.rst`, rows 19 to 26 for the plan's changes after run 009 and rows 27 to 32 for release
1.1's), the integration notes
(`doc/integration.rst`, with run 010's figures, which run 012 repeats), the reference model and its generated cases, the
full RTL at four lanes (frozen), the self-checking testbench, constraints for `func` and `shift`, and the
flow from synthesis to GDS and hand-off views. The global-route stage now rebalances the clock trees on
global-route parasitics, trims SRAM leads under 0 ps and repairs shift hold in a session of its own; that
took core_clk skew at SS from 89.1 ps (run 009) to 59.5 ps routed. The lane count stays at four and the
planned size is about 58,000 cells at synthesis, with the count per unit in the plan. The project's checks
on run 012 all pass: floorplan, scan flush (8 of 8 chains), reset unknowns (1,098 checks), clock tree, hold
repair, hold margin and design shares, and each was seen to fail on its planted fault in the same build
(`runs/run012_release.rst`). The hand-off views are committed and rebuilt equal. CI passed on commit
2ad72a5, the release, on c0ab8f9 (16 minutes, empty HOME), on 0e33a8c (12 minutes, empty HOME) and on
9497830 (21 minutes at three threads, empty HOME) on 70e72f1 (25 minutes at one thread, empty HOME)
and on 6989b90, the flow after run 018's mends (28 minutes at one thread, empty HOME); the commits after
6989b90 change documents and run records only.

Open or weak:

- Placement repair sized one lockup latch, scan_lockup_7_3, to DLLx2 in run 012; the other three are DLLx1.
- Release 1.0's hold cells take 8.69% of its cell area, 63.6% of them on scan shift paths. Run 013 routed
  the chains ordered by clock leaf with shift repair that frees scan_en (6.03%, but setup at SS +2.8 ps,
  `runs/run013_scan_order_routed.rst`). Release 1.1's flow has both by default, with setup margins, and
  leaves the scan inputs to the shift sessions at global route; trials 015 and 017 read 5.78% and 317.8 um2
  of hold cells at global route, and run 018 routed reads 3.40% of the cell area and 43.86 um2 of scan
  shift (the hold-repair check of 01e3841 on its final database).
- In release 1.0 the clock gates of record banks 4, 6 and 7 hang directly on the register tree's root net, so
  their SRAM leads depend on how global route happens to route that net (248.5 um against 168.7 um in runs
  011 and 010, and 188.1 um in trial 013b, with the banks 22 to 50 ps late at FF;
  `runs/run011_scan_order_groute.rst`, `runs/sram_tap_trial.rst`). Release 1.1's flow takes every gate off
  the root nets; its leads at the first global route were 6.6 ps or more in trials 015 and 015b, and
  routed 5.6 ps or more at FF in run 018 (the clock-tree check).
- The axi_clk to core_clk mean difference read 20.2 / 12.2 / 6.7 ps on global-route parasitics and 36.5 /
  24.6 / 17.0 ps routed, so the chain search works from figures that the routed wires do not keep. Both
  crossing directions pass sign-off with hold at least +7.4 ps.
- Release 1.0's shift hold sessions read the shift constraints with scan_en held at 1, under which the
  timer passes no clock edge through a clock gate, so they never see the gated registers or the SRAM pins
  in shift (9,814 endpoints in run 010's database, which run 012 repeats). Those paths share their trees
  with func, whose repair covers them: sign-off reads shift hold of +7.4 ps at FF. Release 1.1's flow frees
  scan_en in those sessions. The hold-margin check had the same blind spot and read
  +12.0 ps there, also in the release's run 012; since commit 8950145 it frees scan_en in shift, and since
  0fe40c9 it also times the scan flops' D pins there, as sign-off does (`runs/shift_hold_check.rst`). On run
  013 the version without D pins read shift at +33.4 / +17.0 / +8.7 ps where sign-off read +30.9 / +17.0 /
  +8.1, on D pins; the current check reads sign-off's figures.
- scan_clk's mean arrival at its registers is 374.4 ps after its port at SS in shift (sign-off), and its
  latest core_clk sink 416.1 ps (the shift clock check on run 012's database). Release 1.1 holds the 350 ps
  insertion in shift too; run 018 routed reads 342.5 ps for core_clk at SS in shift (the clock-tree check).
- The bench's six runs take 41.6 s of CPU on a quiet machine and 46 s in run 012's sign-off, against
  sign-off's guidance of 40 s. 89% of the simulated time is set by the scenarios and 84% of the CPU goes to
  the block's own evaluation (`runs/bench_cpu_time.rst`). The bench keeps every scenario and comparison, so
  this stays open. Moving the workload's second iteration to a 4-bin run would bring the six runs to about
  34.6 s, but it drops the second 16-bin iteration's comparisons, so it was measured and not committed.
- An ECO that adds cells still runs the detailed router over the whole block (about 70 minutes of its first
  pass on 4 threads, 21 GB). Routing only the touched nets from the DEF, with the other nets held as
  special wiring, took 6.8 minutes but left four M2 shorts (`runs/eco_route_cost.rst`). Run 010's ECO made
  one threshold swap in place and routed nothing, as did run 012's. Run 013's ECO added one hold buffer,
  and its whole-block route took 44 minutes at 14 threads.
- The global-route stage's func session, whose hold repair is most of it, took 47 minutes in run 010 and 41 in run 012.
- Two mutants of the control draw survive (105, 109), argued unreachable in `doc/verification.rst`.
- scan_clk is never toggled by the functional bench; the scan path is covered by the project's flush of
  the final netlist only.

## Release

Release 1.0 is commit 2ad72a5. Its clean `make signoff` is run 012, and this README reports that run.

- Signed off for: one `zircon_dpd` block on ASAP7, placed four times on the chip, with core_clk at 1.125 GHz,
  axi_clk at 562.5 MHz, obs_clk at 500 MHz, tx_clk at 750 MHz and scan_clk at 100 MHz in shift, setup at SS
  and hold at SS, TT and FF in `func` and `shift`, with 5 ps of hold margin left for the chip's flat timing.
- Handed over: the Liberty views at SS, TT and FF, the LEF abstract and the SDC of `func` and `shift`, all
  committed in `views/`, and the GDS, netlist, SPEF, hold-repair report and worst paths, which
  `make views` builds from the same run. `doc/integration.rst` is the user guide for them.
- Still open: the items in the list above. None fails a target of the specification; the bench's CPU time
  (46 s) is over sign-off's 40 s guidance, which sign-off notes without failing. The SRAMs have typical
  views only, so figures that rest on them are estimates.

The commits after 2ad72a5 change the hold-margin check and its failing demonstrations, a Makefile comment,
the documents and the run records. They also mend the rebalance's removal of a clock buffer (EST-0104 in run
013), a path that release 1.0's runs never take, so the database and the views they build are unchanged.

`signoff run signoff/zircon_dpd.toml --release` on run 012's build gives SIGNOFF PASS: 30 checks passed,
the record among them (16 figures within 2% of `runs/signoff.csv`).

## Tools

The project needs the machine's `signoff` command (the project's sign-off; only SIGNOFF PASS is signed off),
Yosys with read_slang, OpenROAD, Verilator, Icarus Verilog, KLayout and its Python module, GNU make and
Python 3 with pytest. The ASAP7 platform is read where it is installed under `$FLOW_HOME/platforms/asap7`.

## Use

The test command, which CI runs on every landing:

    make ci THREADS=8

It checks the model's cases, runs the model's tests, runs `signoff run signoff/zircon_dpd.toml --only
lock,design,bench,mutants,coverage`, takes the flow through placement, and runs the placement gate, the floorplan
and scan check, their failing demonstrations and `signoff run --early` on the placed database.

Other targets: `make place` (synthesis to detailed placement), `make views` (every stage to the hand-off
views: GDS, LEF, Liberty per corner, constraints per mode, netlist, SPEF, hold report, and the worst setup
and hold paths of each mode at each corner), `make sources` (the supply feed points of the sign-off
configuration), `make test` (model and function checks only), `make signoff` (every stage from a clean
build, then `signoff run` and the project's own check scripts; `SIGNOFF_ARGS=--record` renews
`runs/signoff.csv`), `make signoff_built` (the same on what is built), `make checks`. The picture above comes
from `python3 scripts/layout_picture.py build/zircon_dpd/final.def -o runs/run010_units.png`.

## Layout

| Folder | Contents |
|---|---|
| `doc/` | plan, interface, design review, verification plan, integration notes |
| `rtl/`, `models/` | RTL, one module per file; behavioural models of the two SRAM macros |
| `model/`, `tests/` | reference model, case generator, generated cases, model tests |
| `tb/` | top-level testbench |
| `constraints/` | SDC for `func` and `shift` |
| `flow/` | Tcl flow library; `flow/zircon_dpd/` holds the block's setup, floorplan and clock settings |
| `scripts/` | the project's own checks and the layout picture |
| `signoff/` | sign-off configuration and the copy of the locked limits |
| `views/` | hand-off views of the release (Liberty, LEF, SDC), generated by `make views` |
| `runs/` | table of runs and their records |
