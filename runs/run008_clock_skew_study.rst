Run 008: where the core_clk skew grows on the routed tree
=========================================================

Run 008's core_clk tree was balanced to 70 ps of skew at SS on estimated wires, and the project's clock tree
check measured 91.5 ps on the extracted routed design, against the specification's 80 ps. The growth was
traced on run 008's own databases, with SS alone loaded and the functional constraints, at all 8,020 register
and SRAM clock pins. The views are the repair database on placement estimates, the global-route database on
global-route parasitics and the final database with its SPEF. The analysis sessions and their scripts were
not committed. Only SS was measured, and the changes below were worked out on measured latencies and never
timed again.

Sinks
-----

.. list-table::
   :header-rows: 1

   * - View
     - Min (ps)
     - Mean (ps)
     - Max (ps)
     - Skew (ps)
   * - Placement estimate
     - 272.6
     - 316.8
     - 342.8
     - 70.2
   * - Global-route parasitics
     - 270.3
     - 323.7
     - 357.8
     - 87.5
   * - Routed, extracted
     - 232.1
     - 288.1
     - 323.6
     - 91.5

Every sink is 17.8 to 44.2 ps earlier on the routed wires. The common 18.5 ps of that lies on the core_clk
port net ahead of the clock mux and leaves the skew alone. The g_lane[2] table SRAM clock pin is the earliest
sink in every view and gains 22 ps beyond the common shift, 14.0 ps of it on its own 36 um clock net, which
the router put on M6 while the estimate used the signal wire model (28.4 ps estimated, 14.5 ps routed). The
390 registers under clkbuf_leaf_25 gain 41.9 ps on average, 14.3 ps of it on one connection. The latest sinks
sit behind the ungated register tree's delay chain, which gains little beyond the common shift.

Clock wires
-----------

Routed clock wire is 1.04 times the estimate, so detours do not explain the growth. The nets that drive tree
cells run 90% on M5 to M7, with the estimate's resistance (ratio 1.01) and 18% less capacitance because of
the double spacing. The leaf nets, the SRAM clock nets among them, run 99% on M2 to M4, although the flow's
comment in the global-route stage says clock nets keep to M5 and M6. The estimate gives them the signal wire
model, and the router gives them 1.67 times the estimated resistance, with vias carrying 53% of all clock-net
resistance. A different ``set_wire_rc -clock`` model does not help. M6, a capacitance-corrected M5 and a
fitted M5/M6 model all leave the estimated skew between 70.7 and 72.7 ps.

Diagnosis
---------

A few nets that route unlike their estimate make two early branches earlier still, and the tree stage
balances on estimates that see none of it. Global-route parasitics show most of the growth at the same sinks
(87.5 ps), so they are the place to balance.

.. list-table::
   :header-rows: 1

   * - Change, worked on measured latencies
     - Estimate (ps)
     - Global route (ps)
     - Routed (ps)
   * - None
     - 70.2
     - 87.5
     - 91.5
   * - A: one buffer fewer in the ungated chain delaybuf_14 to delaybuf_17
     - 73.4
     - 74.7
     - 75.9
   * - B: one delay buffer ahead of the g_lane[2] SRAM clock gate
     - 61.9
     - 73.9
     - 75.2
   * - A and B
     - 73.4
     - 69.0
     - 65.4

The placement estimate calls A a loss while global route and the routed design agree that it helps.

Next
----

- Balance the gate moves, gate delay buffers, SRAM taps and the ungated chain again on global-route
  parasitics, ahead of the incremental global route, and confirm on the extracted design. Global route reads
  some long M5-M6 stages 7 to 10 ps slow.
- A lowers the core_clk mean by 4.5 ps, so the axi_clk balance chain must lose a buffer with it, or axi_clk
  trails core_clk by about 40 ps at SS.
- Bring the six SRAM clock gates that sit 21 to 47 um from their pins next to them. Their nets' estimate
  errors run from -13.9 to +5.7 ps, while the ten short SRAM nets match within 1.5 ps.
- Correct the global-route stage's comment on clock layers, which holds only for the nets that drive tree
  cells.

Prototype on run 009's repair database
--------------------------------------

A rebalance script was tried outside the flow on run 009's repair database. It repeats the global-route
stage's route, walks each tree whose SS skew is over 60 ps, and ranks moves of one delay stage (a BUFx2
SLVT added ahead of a gate, branch buffer or SRAM clock gate, or a single-load buffer removed) by the skew
they predict on global-route parasitics. It passes over any move that would take an SRAM's lead at FF more
than 5 ps under the 12 ps aim, or the latest sink over 350 ps, and undoes a round that does not lower the
measured skew. It then sizes the axi_clk balance chain. It made two moves, a delay buffer ahead of the
g_lane[2] table SRAM clock gate (change B) and one buffer fewer in the axi_clk chain, and took 143 s.
Every figure below is on global-route parasitics, before the stage's own repair, one corner per session.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - core_clk skew SS / TT / FF (ps)
     - 87.1 / 75.0 / 66.9
     - 74.2 / 67.3 / 63.0
   * - core_clk min / mean / max at SS (ps)
     - 267.3 / 321.0 / 354.3
     - 280.2 / 320.8 / 354.3
   * - axi_clk mean after core_clk's, SS / TT / FF (ps)
     - 20.8 / 12.7 / 7.2
     - 4.1 / 0.4 / -2.6
   * - SRAM leads at FF (ps)
     - -11.7 to 25.9
     - -11.7 to 18.7

It passed over change A, since the u_jacobian/g_bank[0] SRAM's lead at FF would fall from 14.3 to 1.1 ps;
A needs that SRAM's gate tapped one level higher in the same round. The routed design was not built, shift
mode and the repair that follows were not timed, and the script is not part of the flow.

In the study on run 008, TT, FF, the port net's shift, and the setup, hold, axi_clk and SRAM effects of A
and B were not checked.
