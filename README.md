# Zircon-DPD

Zircon-DPD is the spur-nulling predistortion engine of one direct-RF transmit chain. It captures the
observation receiver's view of a two-tone signal, averages up to 256 periods of 2,048 samples into eight
record banks, correlates the record against up to 16 harmonic and intermodulation bins in four
multiply-accumulate lanes, measures how each of the 24 predistorter coefficients moves those bins, and
steps the coefficients down the gradient. The block is hardened once as `zircon_dpd` on ASAP7 at 1.125 GHz,
flat, with 16 SRAM macros, and is placed four times on the chip.

![Routed and filled layout, run 009](runs/run009_final.png)

The block is **not signed off**. `signoff run` gives **SIGNOFF PASS** on run 009, but the project's own clock
tree check misses three of its targets, listed below and in `signoff/pending`. The RTL is frozen at commit
97e0174 (`runs/rtl_freeze.rst`), with a die of 222.912 x 146.880 um (core = die, 32,741.3 um2). The figures
below come from run 009 (`runs/run009_shift_hold_and_slew.rst`): that RTL, routed by `make signoff` on a clean
clone with the flow of commit 07d6c07, and taken from the routed database through the ECO, fill, GDS, views,
the whole `signoff run --record` and the project's checks with `make signoff_built` at commit d82bd63, whose
stages before the ECO are unchanged. The flow's later commits change only documents and the check records.

## Targets

| Target | Specification | Measured | Run |
|---|---|---|---|
| Setup at SS, core_clk | 888.9 ps with 5% OCV, 3% uncertainty | +11.6 ps worst slack (sign-off, func, SS); +135.3 ps in shift | run 009 |
| Setup at SS, axi_clk, obs_clk, tx_clk | their periods | +181.6, +853.1, +339.0 ps (flow timing on the final extraction) | run 009 |
| Hold in func at SS, TT and FF | no violation | +23.0 / +13.3 / +4.1 ps (sign-off) | run 009 |
| Hold in shift at SS, TT and FF | no violation | +23.0 / +13.3 / +0.7 ps (sign-off); the FF path is an obs_clk to core_clk word | run 009 |
| Slew | 320 ps (Liberty) | no pin over, worst 272.8 ps at SS (sign-off electrical check, 13 of 13 items) | run 009 |
| Clock-pin slew | at most 60 ps | 52.4 ps worst (sign-off clocks check, 16 of 16 items) | run 009 |
| Clock skew per domain, SRAM pins included | at most 80 ps | core_clk 89.1 ps at SS (missed, pending), 75.7 at TT, 67.1 at FF; axi_clk 8.3, obs_clk 16.5, tx_clk 28.1 at SS (`make check_clock_tree`) | run 009 |
| Insertion delay | at most 350 ps | latest 327.3 ps (axi_clk, SS); core_clk 320.0 ps latest at SS, 248.5 at TT, 210.0 at FF (`make check_clock_tree`) | run 009 |
| Hold buffers and delay cells | under 10% of cell area | 6.09% (8,083 cells, 589.3 um2), `make check_hold_repair` on the routed design | run 009 |
| SLVT cells | at most 28% | 2.6% (1,754 cells) at global route | run 009 |
| Scan chains | eight, within 10 flops, lockups between trees | 1,210 to 1,211 flops; all eight flushed intact in the final netlist (`make check_scan_shift`) | run 009 |
| Starting utilization | 54% | 53.3% at the floorplan, 56.4% after placement, 60% at global route | run 009 |
| Routing | no marker, no overflow | no overflow; 0 router markers; sign-off routing, DRC and LVS pass | run 009 |
| Static IR drop | 2% per rail | VDD 0.81%, VSS 0.70% (sign-off ir check) | run 009 |
| Power | reported | 73.3 mW on the workload (sign-off power check) | run 009 |
| Cells | about 50,000 | 57,648 at synthesis; 67,982 at global route with buffers and hold cells | run 009 |
| Measurement time | at most 8,224 core cycles | 8,205 (`bench_measure_cycles`, sign-off goals check) | run 009 |
| Coverage | 90% of lines and branches | 98.6% of lines (990 of 1,004), 97.0% of branches (389 of 401), sign-off coverage check | run 009 |

## Closed and open

Closed: the specification (`doc/plan.rst`), the interface (`doc/interface.rst`), the review table
(`doc/design_review.rst`), the reference model and its generated cases, the full RTL at four lanes (frozen),
the self-checking testbench, constraints for `func` and `shift`, the crossings, scan and latch entries of the
sign-off configuration, and the flow from synthesis to GDS and hand-off views, with hold repair in shift mode
and the test_mode net buffered. Run 009's whole sign-off run passes every check that applies (28): lock,
placement, size, structure, design, grid, crossings, macros, parasitics, electrical, slack, corners, bench,
equiv, coverage, lvs, constrained, clocks, exceptions, sdc, routing, drc, rtl, mutants, gatesim, power, ir and
goals; frozen, antenna, rebuilt, levels and faults have nothing to judge, and record wrote `runs/signoff.csv`.
The project's checks on run 009 pass for the floorplan, scan flush (8 of 8 chains), reset unknowns (1,098
checks), hold-repair shares and design shares; the clock-tree check fails on the three clock items below, so
`make signoff` ends with an error. Each of the six checks was seen to fail on its planted fault in the same
build, and the ECO stage's own check for nets left without a wire stopped one of run 009's ECO attempts.

Open. The first three items stand in `signoff/pending` under the project's own keys:

- core_clk skew 89.1 ps at SS on the routed design. The tree is balanced on placement estimates, and
  global-route parasitics already show the growth (`runs/run008_clock_skew_study.rst`). Rebalancing on
  global-route parasitics, tried outside the flow on run 009's repair database, read 74.2 ps there; it is
  not yet part of the flow and the routed result is not measured.
- axi_clk's mean insertion 36.1 ps after core_clk's at SS and 24.5 ps at TT, against the plan's 20 ps.
- The SRAM clock pins lead their inputs by -1.2 to 25.8 ps at FF against the plan's 40 ps, which the flow
  aims at 12 ps on purpose, because the plan's lead cannot stand with 80 ps of skew that counts the SRAM
  pins (runs 006 and 007).
- Thin hold margins for the chip: func hold at FF is +4.1 ps and shift hold at FF +0.7 ps, while flat timing
  at a top can read hold inside a block a few picoseconds worse than the block alone.
- Hold repair on global-route parasitics took 43 minutes in run 009, since each buffer routes its nets again.
- An ECO that adds or moves cells still runs the detailed router over the whole block (about 20 minutes a
  pass); only swaps in place avoid it now, and that path was not exercised in run 009.
- Lane count: at 5,803 cells a lane, three lanes (51,845 cells) come nearer 50,000 than four (57,648). The
  plan's rule would move LANES to 3 after the measurement goal is set again at 12,320 cycles in the locked
  limits. Until then LANES stays 4.
- The bench's six runs took 40 s in run 009's sign-off and 44 to 53 s under load earlier, against
  sign-off's 40 s.
- Two mutants of the first draw survive (48 of 50 caught, again in run 009), one in `capture_accumulate`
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
