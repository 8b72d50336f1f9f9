SRAM clock taps away from the root net: trial at global route
=============================================================

Run 011 showed that the SRAM leads of record banks 4, 6 and 7 depend on how global route happens to route the
register tree's root net, on which the tree stage taps their gates (``run011_scan_order_groute.rst``). This
trial changed the tap in the tree stage and judged it at global route. It was not kept.

Change tried
------------

Each SRAM gate was placed at its macro's clock pin and legalized before the tap. A gate then tapped a tree net
directly only where that net's driver sat within 45 um of it, since clock nets under 45 um of HPWL ran at most
28 um over it in the global routes of runs 010 and 011. A gate farther away got a chain of its own BUFx4 SLVT
repeaters from the chosen net, the first beside the tap driver and moved up the branch to win back their delay.
The north-row gates cannot reach their pins, because the 15 um channels between facing macros hold no rows, so
they stayed 44 um away and the 7 to 15 ps on those gate-to-macro nets remained.

Each trial ran the tree stage, the repair stage and the global-route stage up to the end of its rebalance, at
two threads. No detailed route was made.

Results
-------

.. code-block:: text

   figure (global route)                         run 010    trial, run 012's   run 011's tree,   trial, run 011's
                                                            placement          no order stage    placement
   core_clk skew at SS, first route (ps)         87.1       77.0               123.7             72.8
   core_clk skew at SS, after rebalance (ps)     62.3       71.4               not run           72.8
   latest core_clk sink at SS (ps)               354.3      356.3              387.7             353.7
   leads of records 4 / 6 / 7, first route (ps)  4.1 / 5.8 / -11.7  27.5 / 20.5 / -13.4  -37.0 / -34.0 / -41.1  20.6 / 18.7 / -13.3
   least SRAM lead after rebalance (ps)          -2.7       -5.2 (record 7)    not run           -10.6 (record 1)
   repair-stage hold cells, func + shift         6,162 + 608  5,793 + 298      6,063 + 505       5,950 + 229
   setup at SS after the repair stage (ps)       +7.3       +2.3               +2.8              +2.5

Records 4 and 6 now hold their leads on both placements, and every repeater net routed within 11 um of its
HPWL. The rule does not make the taps independent of the root net, though. Record 7's gate lies 36.8 um from
the root driver, inside the reach, so it stayed on that net, which still routed 60 to 66 um over its 72 um of
HPWL in both trials. On run 011's placement record 1's first repeater climbed onto the same net. Those two
banks end the rebalance below the 0 ps floor, where run 010 ends at +5.0 ps routed, and setup after the repair
stage loses 5 ps on run 012's placement. A distance from the driver is the wrong test, because a shared net
reaches a far load only along its own Steiner tree, any leg of which can detour.

A variant that tested the net's span instead read record 7 at +9.2 ps after the rebalance and 69.3 ps of skew
on run 012's placement, but left lane 1's table at -6.5 ps and raised the tree stage's skew estimate to 85 ps.

Not checked
-----------

The global-route stage's own repair and shift session were not run, so whether the first-route setup of
-267.0 ps on run 012's placement (run 010: -158.9 ps) repairs is unknown. No trial was routed or signed off.
The release keeps run 010's tree stage.
