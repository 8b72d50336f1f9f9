Run 019: the RTL freeze of 212e040 from an empty build folder
==============================================================

Run 019 builds the RTL frozen at commit 212e040, whose sequencer runs the marker timeout while a failed
settle waits for the observation reset to end (``runs/rtl_freeze.rst``), under the sign-off limits of commit
12009c0: static IR drop at most 1% per rail and a planned size of 50,000 cells. A fresh clone of 212e040 ran
``make views THREADS=4`` from an empty build folder at 05:19. Its views were committed (9100b16), and the
same clone, pulled to that commit, ran ``SIGNOFF_ARGS=--record make signoff_built THREADS=4`` at 07:26. The
commits between change the bench, ``design.json``'s list of bench runs and documents only: synthesis ran
again on the changed ``design.json`` and wrote a netlist equal byte for byte to the first, so no later stage
ran again.

Stages
------

Synthesis to the end of the repair stage's shift session took 17 minutes (05:19 to 05:36), global route 19,
detailed route 67 (14 threads) and the ECO, final, GDS and views stages 21. Synthesis counted 57,639 cells,
and sign-off's size check read 53,573 without buffers and ties, against at most 75,000.

At global route, setup at SS was +24.0 ps and func hold +44.6 / +26.8 / +13.1 ps at SS / TT / FF, with no
overflow and 19,409 um2 (59%). The shift session, whose first repair gave the crossings' capture registers
10 ps more hold (197 registers, 324 cells) and whose second added 3, left shift hold at +33.9 / +19.9 /
+12.0 ps. Every SRAM lead at FF was 5.4 ps or more at the first global route (record bank 5 the least).

Detailed route ended with 0 violations. This time it gained setup: +41.6 ps at SS on the ECO stage's
extraction, against +24.0 ps at global route (run 018 lost 18.2 ps). The ECO found no endpoint under its
floors in func (setup 20 ps, hold 5 ps) and changed nothing::

   timing: ss   setup       41.6          0.0         0
   timing: ss   hold        33.4          0.0         0
   timing: tt   hold        18.0          0.0         0
   timing: ff   hold         8.0          0.0         0
   eco: 0 endpoints over all corners have setup under 20.0 ps or hold under 5.0 ps before the ECO

Sign-off
--------

::

   FAIL  slack        41 of 42 items passed, 136 s
         fail hold/shift/FF: -0.003939 ns (at least 0), scan_in[7] to u_coef/write_pointer[0]$_SDFFE_PN0P_/SI; 1 of 20691 endpoints miss, by 0.003939 ns in all
   PASS  ir           2 of 2 items passed, 1134 s
   SIGNOFF FAIL zircon_dpd (not signed off): 28 passed; failed: slack; not applicable: frozen, antenna, levels, faults, record

Every other check passed: rebuilt (7 of 7, the views of 9100b16), bench (16 of 16, 44 s in all), coverage,
mutants (survivors 105 and 109 only), gatesim, equiv, routing, DRC, LVS, clocks, electrical. Static IR drop
read VDD 0.83% and VSS 0.71% against the new 1% limit, and power 73.18 mW on the workload at TT, 49.0 mW of it
in the macros.

The project's checks all passed except the hold-margin check, which read the same path::

   shift  ff         -3.9  below   scan_in[7]    u_coef/write_pointer[0]$_SDFFE_PN0P_/SI

Clock tree: latest sink 318.5 ps (core_clk at SS) in func and 337.4 ps in shift, core_clk skew 66.9 ps,
every SRAM lead at FF 3.4 ps or more. Hold repair: 4,328 cells, 315.5 um2, 3.36% of the cell area, 45.6 um2
of it on scan shift. SLVT 3.02% of the cells. Scan flush 8 of 8 chains, reset unknowns 1,098 checks.

Cause and fix
-------------

Shift hold was last repaired at global route, where the path read +12.0 ps or more at FF, and the ECO timed
func alone. The port budgets count from the register nearest the mean clock arrival, chosen when the
budgets are set. Sign-off and the hold-margin check load one corner per session and chose at FF a lane 1
register whose arrival set the scan inputs' hold at -3.9 ps. The global-route shift session, with three
corners loaded, had chosen another register.

Commit dc1955e adds a shift session to the ECO stage after the func session, and ee26b3f makes it one session
per corner. On run 019's routed database the FF session chose u_regs/bin_index[85], whose arrival at FF
is close to that of sign-off's lane register, and read the path at -3.9 ps, as sign-off does, where a first trial with three corners loaded read +2.6 ps against
u_capture/words[221] (that trial was stopped before its route). Run 020 carries run 019 on from its routed
database with that ECO.

Weakness left: the ECO's func session and the global-route sessions still set the port budgets with three
corners loaded. In run 019 that left no func path under the floors by sign-off's reading.
