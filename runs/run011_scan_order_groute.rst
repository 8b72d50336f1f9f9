Run 011: scan chains ordered by leaf, stopped at global route
==============================================================

Run 011 built the frozen RTL (commit 97e0174) with the flow of commit 1ee4dd7 from a clean clone, with
``make signoff THREADS=4``. It was the first run with the scan chains ordered by clock leaf once the tree
stands (``scan_reorder_trial.rst``), the lockup latches kept at DLLx1, the abstract's upper layers freed
outside the keep-out and the rebalance fault of run 010's development mended. It was started beside run 010
so that it would reach detailed routing as run 010 left it, and it was stopped during the global-route stage,
because the trees came out of global route far outside the skew and insertion limits.

Results before global route
---------------------------

The order stage traced eight chains of 1,211 and 1,210 flops, every scan flop on one chain and no fault.
The repair stage then added 2,643 hold cells in the func session and 474 in the shift session, against 6,162
and 608 in run 010, and ended with +3.4 ps of setup at SS (run 010: +7.3 ps). On placement estimates the
core_clk tree read 66.8 ps of skew at SS with its latest sink at 337.9 ps (run 010: 70.1 and 341.1 ps).

Global route
------------

.. code-block:: text

   clock      corner  sinks   min_ps  mean_ps   max_ps  skew_ps
   core_clk   ss     8020    263.9    331.6    391.4    127.5
   core_clk   ff     8020    162.7    210.9    266.7    104.0

   sram                                 corner   pin_ps first_ps  lead_ps inputs
   u_record/g_bank[4].u_bank            ff      243.2    202.3    -40.9     74
   u_record/g_bank[6].u_bank            ff      238.3    201.6    -36.6     74
   u_record/g_bank[7].u_bank            ff      246.2    194.0    -52.3     74

The clock pins of record banks 4, 6 and 7 arrived about 50 ps later at FF than the repair stage's estimate
(194.1 to 243.2 ps for bank 4), and the core_clk mean rose by 17 ps at SS. The three SRAM gates are the ones
that the tree stage taps on ``clknet_0_core_clock_regs``, the root net of the register tree, and they sit at
their macros on the north row, so that net's global route sets their arrival. Run 010 tapped the
same three gates on the same net and read -2.7 to 5.8 ps of lead there. The rebalance brought the skew to
94.7 ps at SS, with the latest sink still at 391.4 ps and record bank 7 at -34.2 ps of lead, which no
routed result could bring within 80 ps of skew and 350 ps of insertion.

Cause
-----

The late pins come from the global route of ``clknet_0_core_clock_regs``, the register tree's root net, and
not from the scan order. The tree stage taps the clock gates of record banks 4, 6 and 7 directly on that
net in both runs, with the same driver, the same five loads and the same double-spacing rule, and its
placement estimate is 23.6 to 23.8 fF in both. The order stage changed no clock net (the clock-net dumps of
run 011's ``5_cts.odb`` and ``5_order.odb`` are identical; its 68 removed repeaters are all on scan nets),
and the repair stage put no buffer on a clock net. Global route then gave the root net 168.7 um in run 010
and 248.5 um in run 011, a detour south and a staircase back on M5 and M6:

=======================================  =================  =====================  =============================
clknet_0_core_clock_regs                 run 010            run 011                run 011 tree, no order stage
=======================================  =================  =====================  =============================
HPWL (um)                                136.3              134.3                  134.3
global route length (um)                 168.7              248.5                  244.5
wire to record bank 4 gate, FF (ps)      23.6               62.1                   not read
leads of banks 4 / 6 / 7, FF (ps)        4.1 / 5.8 / -11.7  -40.9 / -36.6 / -52.3  -37.0 / -34.0 / -41.1
core_clk skew at SS, first route (ps)    87.1               127.5                  123.7
=======================================  =================  =====================  =============================

The last column is run 011's own tree taken through repair and global route without the order stage: the
three banks are just as late, so the trigger is run 011's placement, which the DLLx2/DLLx3 dont_use moved by
1.5 to 1.8 um. Trunk clock nets detour 50 to 100 um in every global route examined, 1.32 to 1.34 times
their HPWL overall; in run 011 the detour fell on the root net, which has nothing between it and three SRAM
gates, and the rebalance cannot raise a lead whose gate already hangs on the top net. The other 7 to 15 ps
of the lateness is on the 47 to 56 um gate-to-macro nets on M2 and M3, which the M5 clock-wire estimate
reads short in both runs.

One trial at global route allowed clock nets on M5 to M7. The root net took 210.3 um (none of it on M7),
skew after the rebalance was 72.6 ps at SS and the three leads -9.5, -5.7 and -4.3 ps, so the gain came from
a different route by chance and the change was not kept. The fix at the source belongs to the tree stage:
tap an SRAM gate only on a net whose driver sits near it (or give the north-row record gates a buffer of
their own beside them), and place those gates next to their macro clock pins. It was not tried.

Not checked
-----------

Why the router sent the root net south in run 011 and north in run 010 was not traced inside the router;
the signal load around it differs little between the runs. No detailed route was made of the no-order run
or of the M5 to M7 trial, and the tree-stage fix above is untried.
