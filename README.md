# Zircon-DPD

Zircon-DPD is the spur-nulling predistortion engine of one direct-RF transmit chain. It captures the
observation receiver's view of a two-tone signal, averages up to 256 periods of 2,048 samples into eight
record banks, correlates the record against up to 16 harmonic and intermodulation bins in four
multiply-accumulate lanes, measures how each of the 24 predistorter coefficients moves those bins, and
steps the coefficients down the gradient. The block is hardened once as `zircon_dpd` on ASAP7 at 1.125 GHz,
flat, with 16 SRAM macros, and is placed four times on the chip.

![Run 020's final layout, which run 022 rebuilt byte for byte, cells coloured by unit: record banks R0 to R7, twiddle tables T0 to T3, Jacobian banks J0 to J3, and the keep-out of the sampling PLL (hatched)](runs/run020_units.png)

**Release 1.1 is signed off in run 022, a clean `make signoff` of commit e8e92f5.** From an empty build
folder and without a stop, `SIGNOFF_ARGS=--record make signoff THREADS=4` rebuilt every stage, and `signoff
run` gave **SIGNOFF PASS** (29 checks passed, none failed), under the limits of static IR drop within 1% per
rail and a planned size of 50,000 cells, with the hand-off views committed in `views/` found equal to the
ones the run built. Every one of the project's own checks passes, every failing demonstration fails as
intended, and `signoff/pending` is empty (`runs/run022_clean_signoff.rst`). `signoff run --release` on the same
build gives SIGNOFF PASS with 30 checks, the record among them (16 figures within 2% of `runs/signoff.csv`).

The RTL is frozen at commit 212e040 (`runs/rtl_freeze.rst`). The views were committed in f830f94 from run
020, which carried run 019's routed database on through the mended ECO stage (`runs/run020_release.rst`).
Run 022's routed database equals run 019's byte for byte, and its ECO and final databases, netlist and
reports equal run 020's, so every figure below is the same in both runs. The die is 222.912 x 146.880 um
(core = die, 32,741.3 um2).

## Targets

| Target | Specification | Measured | Run |
|---|---|---|---|
| Setup at SS | 888.9 ps with 5% OCV, 3% uncertainty | func +41.6 ps, shift +175.0 ps (sign-off) | run 022 |
| Hold at SS, TT and FF | no violation | func +33.4 / +18.0 / +8.0 ps, shift +28.7 / +15.9 / +7.7 ps (sign-off) | run 022 |
| Hold margin for the chip's flat timing (plan) | at least 5 ps, every corner, both modes | worst +7.7 ps, shift at FF, scan_in[7] into the first flop of chain 7 (sign-off; `make check_hold_margin` reads +7.8 ps there) | run 022 |
| Clock skew per domain, SRAM pins included | at most 80 ps | core_clk 66.9 / 56.5 / 51.0 ps at SS / TT / FF; axi_clk 11.0, obs_clk 12.3, tx_clk 10.3 at SS (`make check_clock_tree`) | run 022 |
| Insertion delay per domain | at most 350 ps, func and shift | latest 318.5 ps in func (core_clk, SS), 337.4 ps in shift (core_clk tree, SS) (`make check_clock_tree`) | run 022 |
| SRAM clock lead at FF (plan) | at least 0 ps for each of the 16 macros | 3.4 ps (record bank 5) to 27.5 ps (`make check_clock_tree`) | run 022 |
| axi_clk minus core_clk mean insertion (plan) | reported | 13.6 / 8.3 / 4.3 ps at SS / TT / FF | run 022 |
| Hold buffers and delay cells | under 10% of cell area; release 1.1 at most 6.0% and 274.8 um2 of scan shift | 3.36% (4,329 cells, 315.6 um2), 45.7 um2 of it on scan shift; 900 spare cells apart (`make check_hold_repair`) | run 022 |
| SLVT cells | at most 28% | 3.02% of the cells on the final netlist (`make check_design_shares`) | run 022 |
| Slew and clock-pin slew | 320 ps, 60 ps | no pin over; worst 284.5 ps and 36.5 ps (sign-off electrical and clocks checks) | run 022 |
| Scan chains | eight, within 10 flops, lockups between trees | 1,210 to 1,211 flops, 4 lockups; all eight flushed intact (`make check_scan_shift`) | run 022 |
| Starting utilization | 54% | 53.3% at the floorplan, 59% at global route | run 022 |
| Routing | no marker, no overflow | no overflow; 0 router markers; sign-off routing, DRC and LVS pass | run 022 |
| Static IR drop | 1% per rail, the block's share of 2% | VDD 0.83%, VSS 0.71% (sign-off ir check) | run 022 |
| Power | reported | 73.2 mW on the workload at TT (sign-off power check), 49.0 mW of it in the macros | run 022 |
| Cells | planned 50,000; synthesis at most 75,000 | 57,639 at synthesis, 53,573 without buffers and ties (sign-off size check) | run 022 |
| Measurement time | at most 8,224 core cycles | 8,205 (`bench_measure_cycles`, sign-off goals check) | run 022 |
| Coverage | 90% of lines and branches | 98.6% of lines, 97.5% of branches (sign-off coverage check) | run 022 |
| Mutants | sign-off's bars | 30 of 30 caught, 18 of 20 control mutants | run 022 |

## Release 1.1

Release 1.1 (views of commit f830f94, signed off in run 022) follows release 1.0 (commit 2ad72a5, run 012).
Changes:

- RTL, frozen again at 212e040: the marker timeout runs while a failed settle waits for the observation reset
  to end, so a reset held without end reaches the repeat limit (TIMEOUT and REPEAT every 8,192 core cycles,
  then the restore word, ERROR and DONE) instead of stopping the run. Three bench runs were added:
  `test=obs_reset_hold` and `test=obs_reset_settle_start` fail on the first freeze and pass on this one, and
  `test=repeat_timing` catches the mutant that swaps where a failed settle and a failed capture resume.
- Sign-off limits: static IR drop at most 1% per rail, the block's share of the 2% in the requirements, and
  a planned size of 50,000 cells.
- SRAM clock gates come off the root nets. Each gate takes a net within 60 um of its macro's clock pin, or a
  tap buffer fed from the trunk, and the clock nets are routed ahead of the signal nets on M5 and M6.
- The scan chains are ordered by clock leaf after the tree, and every shift repair session frees scan_en.
  Hold cells fall from 8.69% of the cell area (549.6 um2 of scan shift) to 3.36% (45.7 um2).
- Setup is repaired with margins before routing (20 ps at placement and repair, 25 ps at global route).
- scan_clk has a trunk of its own, and every tree holds 350 ps of insertion in shift as in func (release
  1.0: 416.1 ps latest in shift).
- Every port has a minimum delay of 0 in shift.
- 25 clusters of spare cells (900 cells, 101.3 um2) for metal-only ECOs, listed in
  `views/zircon_dpd_spare_cells.txt`.
- The global-route shift session gives the crossings' capture registers 10 ps more hold, and the ECO stage
  repairs shift hold on the routed wires, one corner per session, as sign-off times it.
- Documents: the interface closes the rules it left open (register latency, BUSY and DONE, settle periods,
  STATUS fields, resets), the plan states the correlation and Jacobian bounds as reached, and the
  integration notes give the chip's grid the other 1% of static drop.

The hand-off views in `views/` (Liberty at SS, TT and FF, LEF, SDC of `func` and `shift`, spare cells) were
committed in f830f94 from run 020, and run 022 built them again byte for byte. The commits after f830f94
change documents and run records only, and renew `runs/signoff.csv` from run 020; run 022's recorded
figures left it unchanged. The GDS, netlist, SPEF, hold-repair report and worst paths are built by `make
views`. `doc/integration.rst` is the user guide for them.

## Closed and open

Closed: the specification (`doc/plan.rst`), the interface (`doc/interface.rst`), the review table
(`doc/design_review.rst`), the integration notes (`doc/integration.rst`, with the figures of runs 020 and 022), the
reference model and its generated cases, the full RTL at four lanes (frozen at 212e040), the self-checking
testbench (nine runs), constraints for `func` and `shift`, the flow from synthesis to GDS and hand-off
views, and the project's checks, each seen to fail on its planted fault in runs 020 and 022
(`runs/run022_clean_signoff.rst`).
CI passed on b4d7344, the RTL and bench of this release (17 minutes at two threads, empty HOME), on
fce2d07, after the ECO's mend (15 minutes at four threads, empty HOME), on f475045, the release's
documents and records (15 minutes at eight threads, empty HOME), and on d027d4b, run 022's record (12 minutes
at eight threads, empty HOME).

Open or weak:

- The ECO's func session and the global-route sessions set the port budgets with three corners loaded, so
  the register that the budgets count from is chosen at one corner. In run 019 this hid a shift hold miss at
  FF until sign-off, and the ECO's shift sessions now load one corner each. In runs 020 and 022 no func path is
  under the 5 ps floor by sign-off's reading.
- The hold-margin check chooses the port budgets' reference register in its own sessions and reads shift
  hold at SS and TT higher than sign-off (+33.4 and +18.0 ps against +28.7 and +15.9 ps in run 022), so it
  is weaker than sign-off on shift port paths at those corners. Both are above the plan's 5 ps.
- The bench's nine runs took 44.1, 34.4 and 39.3 s of simulation in the sign-off of runs 019, 020 and 022,
  against sign-off's guidance of 40 s; the figure follows the machine's load (`runs/bench_cpu_time.rst`).
- Two mutants of the control draw survive (105, 109), argued unreachable in `doc/verification.rst`.
- Two one-cycle cases of the held observation reset are reached by no bench run (`doc/verification.rst`).
- Placement repair sizes one lockup latch, scan_lockup_7_3, to DLLx2; the other three are DLLx1.
- The axi_clk to core_clk mean difference is reported, not bounded (13.6 / 8.3 / 4.3 ps routed).
- scan_clk is never toggled by the functional bench; the scan path is covered by the project's flush of
  the final netlist only.
- The SRAMs have typical views only, so every figure that rests on them is an estimate.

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
`runs/signoff.csv`), `make signoff_built` (the same on what is built), `make checks`. The release was built
with `THREADS=4`; the detailed router runs at 14 threads whatever `THREADS` says. The picture above comes
from `python3 scripts/layout_picture.py build/zircon_dpd/final.def -o runs/run020_units.png`.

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
| `views/` | hand-off views of the release (Liberty, LEF, SDC, spare cells), generated by `make views` |
| `runs/` | table of runs and their records |
