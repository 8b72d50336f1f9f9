# Zircon-DPD

Zircon-DPD is the spur-nulling predistortion engine of one direct-RF transmit chain. It captures the
observation receiver's view of a two-tone signal, averages up to 256 periods of 2,048 samples into eight
record banks, correlates the record against up to 16 harmonic and intermodulation bins in four
multiply-accumulate lanes, measures how each of the 24 predistorter coefficients moves those bins, and
steps the coefficients down the gradient. The block is hardened once as `zircon_dpd` on ASAP7 at 1.125 GHz,
flat, with 16 SRAM macros, and is placed four times on the chip.

![Routed and filled layout, run 008](runs/run008_final.png)

The block is **not signed off**. The RTL is frozen at commit 97e0174 (`runs/rtl_freeze.rst`), with a die
of 222.912 x 146.880 um (core = die, 32,741.3 um2). The figures below come from run 008
(`runs/run008_clean_signoff.rst`): that RTL, routed by `make signoff` on a clean clone with the flow of commit
80de7d2 and taken from the routed database to GDS, views, the whole `signoff run` and the project's checks
with `make signoff_built` at commit 263aca7. The whole sign-off run gave **SIGNOFF FAIL** with 26 checks
passed and two failed, slack and electrical; both now stand in `signoff/pending` with their figures, and
`signoff run --only slack,electrical` with that list gives OPEN for both.

## Targets

| Target | Specification | Measured | Run |
|---|---|---|---|
| Setup at SS, core_clk | 888.9 ps with 5% OCV, 3% uncertainty | +1.1 ps worst slack (sign-off, func, SS); +169.1 ps in shift | run 008 |
| Setup at SS, axi_clk, obs_clk, tx_clk | their periods | +190.8, +854.4, +332.5 ps (flow timing on the final extraction) | run 008 |
| Hold in func at SS, TT and FF | no violation | +23.2 / +14.0 / +3.6 ps (sign-off) | run 008 |
| Hold in shift at SS, TT and FF | no violation | -108.7 / -86.8 / -78.1 ps, 8 / 20 / 138 endpoints, all into synchronizer first stages across trees (missed, pending) | run 008 |
| Slew | 320 ps (Liberty) | 32 pins over at SS, worst 466.7 ps on the test_mode net (missed, pending) | run 008 |
| Clock-pin slew | at most 60 ps | 55.4 ps worst (sign-off clocks check, 16 of 16 items) | run 008 |
| Clock skew per domain, SRAM pins included | at most 80 ps | core_clk 91.5 ps at SS (missed, pending), 77.5 at TT, 68.3 at FF; axi_clk 4.8, obs_clk 16.7, tx_clk 27.5 at SS (`make check_clock_tree`) | run 008 |
| Insertion delay | at most 350 ps | latest 325.7 ps (axi_clk, SS); core_clk 323.6 ps latest at SS, 250.9 at TT, 212.2 at FF (`make check_clock_tree`) | run 008 |
| Hold buffers and delay cells | under 10% of cell area | 5.93% (7,807 cells, 569.1 um2), `make check_hold_repair` on the routed design | run 008 |
| SLVT cells | at most 28% | 2.6% (1,739 cells) at global route | run 008 |
| Scan chains | eight, within 10 flops, lockups between trees | 1,210 to 1,211 flops, 4 DLLx1 lockups; all eight flushed intact in the final netlist (`make check_scan_shift`) | run 008 |
| Starting utilization | 54% | 53.3% at the floorplan, 56% after placement, 59.7% routed (sign-off) | run 008 |
| Routing | no marker, no overflow | no overflow; 0 router markers; sign-off routing, DRC and LVS pass | run 008 |
| Static IR drop | 2% per rail | VDD 0.81%, VSS 0.70% (sign-off ir check) | run 008 |
| Power | reported | 73.2 mW on the workload, 49.0 of it in the SRAM macros (sign-off power check) | run 008 |
| Cells | about 50,000 | 57,648 at synthesis; 67,503 placed with buffers and hold cells | run 008 |
| Measurement time | at most 8,224 core cycles | 8,205 (`bench_measure_cycles`, sign-off goals check) | run 008 |
| Coverage | 90% of lines and branches | 98.6% of lines (990 of 1,004), 97.0% of branches (389 of 401), sign-off coverage check | run 008 |

## Closed and open

Closed: the specification (`doc/plan.rst`), the interface (`doc/interface.rst`), the review table
(`doc/design_review.rst`), the reference model and its generated cases, the full RTL at four lanes (frozen),
the self-checking testbench, constraints for `func` and `shift`, the crossings, scan and latch entries of the
sign-off configuration, and the flow from synthesis to GDS and hand-off views. In run 008's whole sign-off
run these checks pass: lock, design, bench, coverage, mutants, gatesim, size, equiv, rtl, structure,
crossings, placement, macros, grid, routing, power, ir, drc, lvs, corners, parasitics, clocks, sdc,
constrained, exceptions and goals; frozen, antenna, rebuilt, levels and faults have nothing to judge, and
record wrote `runs/signoff.csv`. The project's checks on run 008 pass for the floorplan, scan flush, reset
unknowns, hold-repair shares and design shares; the clock-tree check fails on the three clock items below
(see `runs/run008_clean_signoff.rst`). Each of the six checks was seen to fail on its planted fault in the
same build.

Open. The first three items stand in `signoff/pending` with their figures (sign-off's keys for the first two,
the project's own keys for the clock items):

- Hold in shift mode: every miss ends on a synchronizer's first stage, which is on no chain and is fed
  from another tree; under scan_clk the core_clk tree arrives about 200 ps after the tx_clk and obs_clk
  trees. The flow repairs hold in func mode only. Hold repair in shift mode is the next flow change; a
  probe on run 008's routed database, not written back, left 0 / 1 / 3 of the 8 / 20 / 138 endpoints
  failing at SS / TT / FF with 591 added cells.
- Slew on the test_mode net (32 pins at SS). The ECO stage's repair_design fixed all but two on the routed
  wires, but routing its 30 touched nets again walked the whole block at 25 to 33 minutes a pass, so it is
  switched off until the ECO route is confined to the touched nets.
- core_clk skew 91.5 ps at SS on the routed design (the estimate after the tree was 69.9 ps); axi_clk's
  mean insertion 35.5 ps after core_clk's at SS and 23.9 ps at TT against the plan's 20 ps; the SRAM clock
  pins lead their inputs by -0.2 to 25.7 ps at FF against the plan's 40 ps, which the flow aims at 12 ps
  on purpose, because the plan's lead cannot stand with 80 ps of skew that counts the SRAM pins (runs 006
  and 007).
- The repair stage still calls the flow's own hold-class report, which takes about 17 minutes, undercounts,
  and is superseded by `make check_hold_repair`.
- Lane count: at 5,803 cells a lane, three lanes (51,845 cells) come nearer 50,000 than four (57,648). The
  plan's rule would move LANES to 3 after the measurement goal is set again at 12,320 cycles in the locked
  limits. Until then LANES stays 4.
- The bench's six runs took 35 s of CPU on a quiet machine and 44 to 53 s under load, against sign-off's 40 s.
- Two mutants of the first draw survive (48 of 50 caught, again in run 008), one in `capture_accumulate`
  and one in `jacobian_unit`; `doc/verification.rst` says why no run can see them.
- scan_clk is never toggled by the functional bench; the scan path is covered by the project's flush of
  the final netlist only.

## Tools

The project needs the machine's `signoff` command (the project's sign-off; only SIGNOFF PASS is signed off),
Yosys with read_slang, OpenROAD, Verilator, Icarus Verilog, KLayout, GNU make and Python 3 with pytest. The
ASAP7 platform is read where it is installed under `$FLOW_HOME/platforms/asap7`.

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
`runs/signoff.csv`), `make signoff_built` (the same on what is built), `make checks`.

## Layout

| Folder | Contents |
|---|---|
| `doc/` | plan, interface, design review, verification plan |
| `rtl/`, `models/` | RTL, one module per file; behavioural models of the two SRAM macros |
| `model/`, `tests/` | reference model, case generator, generated cases, model tests |
| `tb/` | top-level testbench |
| `constraints/` | SDC for `func` and `shift` |
| `flow/` | Tcl flow library; `flow/zircon_dpd/` holds the block's setup, floorplan and clock settings |
| `scripts/` | the project's own checks |
| `signoff/` | sign-off configuration and the copy of the locked limits |
| `runs/` | table of runs and their records |
