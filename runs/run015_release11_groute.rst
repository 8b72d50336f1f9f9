Trials 014 and 015: release 1.1's flow to global route
========================================================

Release 1.1 changes the implementation of the frozen RTL at six points: the SRAM gates come off the register
tree's root net, the scan chains are ordered by clock leaf by default, every stage before routing repairs
setup with a margin, scan_clk gets a trunk of its own with shift insertion as a limit, every port has a
minimum delay of 0 in shift, and the repair stage places spare cells. Each trial below was built by stages
from release 1.0's database of the scan stage (run 012), at four threads, and judged at global route on
global-route parasitics. None was routed in this session.

=====  ================================================================  =====================================
Trial  What it took                                                      Stopped at
=====  ================================================================  =====================================
014    setup margins, scan order, scan_clk trunk, shift limits in the    end of global route; SRAM leads short
       rebalance, gates on the highest net below the root                and hold repair stopped (ODB-1200)
015    014 with tap buffers from the trunk, spare cells and clock nets   hold repair of global route (ODB-1200),
       routed first; its repair stage swapped no pins                    then global route again with the
                                                                         adders' nets held during hold repair
                                                                         and the chain search held to the
                                                                         shift limit
015b   015 with the chains as the scan stage stitched them               as 015
       (``SCAN_ORDER=0``)
017    015's tree stage; func sessions keep scan_en at 0, and the        end of global route
       global-route func session leaves the SI pins to the shift
       session
=====  ================================================================  =====================================

SRAM gates off the root net
---------------------------

Release 1.0 tapped the gates of record banks 4, 6 and 7 on the register tree's root net, so their leads
followed that net's global route. Barred from the root net and everything above it, the highest net of
their input registers' branches is the register tree's first level, and the tree stage estimated the leads
there at -2.4, -4.8 and -7.8 ps at FF. Trial 014 took that, and its first global route read them at -17.6,
-9.8 and -12.9 ps. The global-route trim could not raise banks 4 and 6 (-17.5 and -9.8 ps after it).

The cause is the floorplan. The north-row macros have their clock pins on the die edge, and the nearest row
is 44 um away, below the macro, so every north-row gate drives 44 um of wire into its macro. From the first
level of the register tree to bank 4's clock pin took 70.6 ps at FF in trial 014, 35.4 ps of it after the
gate. An ICGx8DC instead of the ICGx4 gained 4 ps.

Three more ways were tried on the tree stage of trial 014, each read on that stage's placement estimates:

=====================================================  ==========================  ==========================
Gate and input registers                               Banks 4, 6, 7 at FF         core_clk at SS
=====================================================  ==========================  ==========================
first level, input registers' leaves two balance       4.2, 12.3, 8.5 ps           skew 99.6 ps, latest sink
buffers later                                                                      373.8 ps
any net of any input register's branch below the       -13.4, -15.1, 18.0 ps;      skew 89.5 ps
roots, without a limit on distance                     banks 1 and 5 fell to -4.7
                                                       and -5.2 ps
nets within 60 um of the clock pin, else a tap buffer  -0.1, 2.2, -0.4 ps (bank 5  skew 67.3 ps at the first
beside the gate fed from the lowest trunk net above    -12.3 ps)                   global route
the root buffers (trial 015)
=====================================================  ==========================  ==========================

The first puts the input registers, already the latest sinks of core_clk at SS, 30 ps later still. The second
hangs long branches on nets that also clock other banks' input gates. The third is what release 1.1 keeps:
lane 2's table and record banks 4 to 7 take a tap buffer, every other gate stays on a net within 60 um of its
clock pin, and no gate is on a root net. Its placement estimates read the tap-buffered leads 7 to 23 ps lower
than its first global route did. Moving a tap buffer one trunk net higher on measured placement estimates put
the leads at 10.8 to 33.3 ps and core_clk skew at SS at 115.1 ps in the tree stage, so that was not kept.

At the first global route, before any trim, every lead at FF was 6.6 ps or more in both builds, whose
placements differ from the repair stage on (trial 015 with the chains ordered by clock leaf, 015b with the
scan stage's chains; 3,333 and 6,753 hold buffers at the repair stage):

=============================  ===========  ============  =============================  ===========  ============
SRAM                           015 (ps)     015b (ps)     SRAM                           015 (ps)     015b (ps)
=============================  ===========  ============  =============================  ===========  ============
g_lane[0].u_lane/u_table       18.2         18.5          u_record/g_bank[0].u_bank      17.8         17.3
g_lane[1].u_lane/u_table       15.6         15.8          u_record/g_bank[1].u_bank      18.3         18.3
g_lane[2].u_lane/u_table       10.6         6.6           u_record/g_bank[2].u_bank      14.1         14.1
g_lane[3].u_lane/u_table       27.5         27.5          u_record/g_bank[3].u_bank      19.0         18.6
u_jacobian/g_bank[0].u_bank    18.3         18.1          u_record/g_bank[4].u_bank      22.9         20.8
u_jacobian/g_bank[1].u_bank    16.3         16.3          u_record/g_bank[5].u_bank      7.9          8.2
u_jacobian/g_bank[2].u_bank    15.6         15.6          u_record/g_bank[6].u_bank      24.1         23.9
u_jacobian/g_bank[3].u_bank    15.2         15.3          u_record/g_bank[7].u_bank      16.0         16.4
=============================  ===========  ============  =============================  ===========  ============

Clock nets routed first
-----------------------

Five ways of routing the clock nets ahead of the signal nets were tried on trial 013b's repair database, whose
root net had taken a 188.1 um route in release 1.0's flow:

==============================================================  =================  ==========================
Global route                                                    Root net (um)      Result
==============================================================  =================  ==========================
all nets together, as in release 1.0                            188.1              worst setup -124.2 ps
clock nets alone (``set_nets_to_route``)                        141.9              48 s
then the other nets by incremental route                        -                  68,200 nets still without
                                                                                   a route after 19 minutes
then all nets by a second full route                            -                  stopped after 43 CPU
                                                                                   minutes
clock routes of the first pass merged into the full route's     141.9              GRT-0008, the guides give
guides and read back (``read_guides``)                                             no parasitics; the clock
                                                                                   skew report then aborted
all nets, resistance-aware                                      139.7              worst setup -26.1 ps, 130 s
==============================================================  =================  ==========================

In resistance-aware mode the router takes the clock nets ahead of the signal nets, so the global-route stage
now routes that way. Clock nets keep M5 and M6 and the double-spacing rule.

Scan_clk in shift
-----------------

The scan_clk pin stays at x = 148.3 um on the north edge, between the core_clk mux (x = 118.0 um) and the
axi_clk mux (x = 169.5 um) once the tree stage has placed them. A head buffer at the pin drives both muxes,
and a trunk buffer beside it drives three repeaters to the obs_clk mux and two to the tx_clk mux. On
global-route parasitics scan_clk then reached each mux this much later than the tree's own clock (trial
015, SS):

=========  ===========  ====================================
Tree       Trunk (ps)   Latest sink allowed in func (ps)
=========  ===========  ====================================
core_clk   15.5         329.5
axi_clk    22.0         323.0
obs_clk    127.3        217.7
tx_clk     100.8        244.2
=========  ===========  ====================================

In release 1.0 scan_clk reached core_clk's sinks 96.3 ps and axi_clk's 48.6 ps later than their own clocks
did (the shift clock check on run 012). The rebalance passes over any move past the allowed latest sink. On
trial 015's repair database, with placement estimates, the shift clock check read core_clk's latest sink at
357.0 ps and axi_clk's at 356.2 ps at SS, and placement estimates read axi_clk's latest sink about 6 ps above
the routed design in run 012. The axi_clk chain search therefore keeps the latest axi_clk sink within the
allowed figure wherever a chain length can, and falls back to a length that adds nothing only where none
can. At the first global route of trial 015 the latest axi_clk sink was 344.6 ps against 323.0 allowed, the
search took two buffers out of the chain of 13, and the stage ended with it at 312.4 ps (core_clk at 345.3
ps, skew 67.1 ps). The shift clock check on a routed build is still to come.

Setup margins
-------------

=====================================  ========  ========  ========
Worst setup at SS (ps)                 run 012   014       015
=====================================  ========  ========  ========
placement, after repair                +5.8      +24.3     +24.3
repair stage, after setup repair       +7.3      +17.3     +21.8
first global route, before repair      -158.9    -329.5    -16.4
global route, after repair             +0.5      +25.2     +25.1
=====================================  ========  ========  ========

Trial 015's global-route stage held its 25 ps through its hold repair (4,299 buffers) and ended at +25.1 ps,
with func hold at +38.5 / +22.6 / +13.5 ps at SS / TT / FF and shift hold at +30.4 / +22.6 / +12.0 ps after
the shift session (14 buffers). Trial 015b's setup repair also reached +25.5 ps, but its hold repair (4,649
buffers, with the scan stage's chains) took setup at SS to +12.8 ps. That is what the margin costs when the
hold repair after it runs without one, so the global-route hold repair now keeps the stage's setup margin
(``-setup_margin``). No trial has run that way yet.

Trial 014's global-route hold repair stopped at its first buffer::

   [ERROR ODB-1200] InsertBufferBeforeLoads: Load pin 'g_lane\[1\].u_lane/u_mac_i/g_level\[5\]...
   g_adder.u_adder/SN' is not connected to net '...carry\[9\]'.
   groute: hold repair stopped: ODB-1200

The repair tried to buffer a full adder's carry net and took the adder's sum output for one of its loads.
Trials 015 and 015b stopped the same way on another adder (g_lane[0]'s u_mac_q, level 6, column 11): first
with their setup repair swapping no pins and their hold repair given the stage's setup margin, then 015b
again with the hold repair run as in release 1.0. Neither pin swaps nor the setup margin are the cause.
The database holds the adder as the Liberty view has it (CON drives carry[12] and one register's D pin, SN
drives sum[11]), and release 1.0's global-route repair never chose such a net.

The hold repairs now hold the nets of every cell with more than one output (4,896 nets, the full and half
adders) as dont_touch for the length of the repair and release them after (``flow/hold_guard.tcl``). On
trial 015b's repair database, with placement estimates and a 16 ps margin, the repair inserted 4,715
buffers and reached 16.0 ps with and without the guard. A hold repair that stops for any reason but the
buffer ceiling (RSZ-0060) now stops the stage instead of being passed over as before. Trials 015 and 015b
were run through global route again with the guard.

Hold repair
-----------

With the chains ordered and scan_en free in every shift session, the repair stage inserted 2,830 func and 503
shift hold buffers in trial 015 (run 012: 6,162 and 608). Trial 015b, with the scan stage's chains and
scan_en free, inserted 6,186 and 567.

The hold-repair check on trial 015's global-route database, against release 1.0's routed run 012:

======================  =============================  =============================
Class                   run 012, routed (um2)          trial 015, global route (um2)
======================  =============================  =============================
within a domain         122.82                         89.22
core_clk to axi_clk     3.51                           1.09
axi_clk to core_clk     36.61                          51.33
into SRAM pins          129.87                         115.60
synchronizers           2.30                           2.11
scan shift              549.58                         287.98
obs_clk to core_clk     18.88                          9.22
core_clk to obs_clk     -                              0.40
total                   863.57 (8.69% of 9,942.7)      557.39 (5.78% of 9,635.8)
======================  =============================  =============================

Trial 017 took trial 015's tree and the same global-route stage with one change: the func session's hold
repair leaves the SI pins to the shift session (``set_false_path -hold`` to every SI pin, in that session
only). Its repair stage kept scan_en at 0 in the func session, which changed nothing that matters (2,830 func
and 521 shift buffers against 2,830 and 503). At global route it inserted 801 func and 207 shift buffers
against trial 015's 4,299 and 14, and ended at +25.3 ps of setup at SS with func hold at +45.1 / +26.9 /
+15.7 ps without the SI pins and shift hold at +31.2 / +18.2 / +12.0 ps. Func timing of all 9,685 SI pins at
FF then read +12.0 ps at worst. A count of the hold buffers and delay cells by their loads (not the
project's check) gave:

=========================================  =============  =============
Hold cells at global route                 trial 015      trial 017
=========================================  =============  =============
cells                                      7,646          4,359
area (um2)                                 557.4          317.8
area feeding SI pins, shared by loads      288.4          42.0
=========================================  =============  =============

The count gives 288.4 um2 where the check gives 288.0 um2 for trial 015. The global-route stage now leaves
the SI pins to the shift session.

The hold share meets its goal of 6.0% without spares (900 spare cells, 101.3 um2, on their own line). The
scan-shift class misses its goal of 274.8 um2 by 13.2 um2, and the check failed on six hold cells it could
not classify (``hold9011`` and five others: no timed path to their loads and on no crossing), so its rows
added up to 7,640 cells against a total of 7,646. The six sit between scan_in ports and their input buffers.
They serve the scan inputs' hold checks in shift, which the minimum input delay of 0 now makes real, and
the scan ports have no clock in func, where the check times. The check now classes a hold cell fed from a
scan_in port as scan shift; on trial 015's global-route database that rule picks exactly these six. The func sessions time the scan inputs too, since
the scan flops' SI checks do not depend on scan_en, so the scan paths take the func margin (16 ps at global
route) and not the shift session's 12 ps.

Spare cells
-----------

Trial 015's repair stage placed 25 clusters in 25 of 35 tiles of 31.8 x 29.4 um (the macro rows and the
keep-out leave no room in the other ten), 900 cells and 101.3 um2, 1.14% of the standard-cell area at that
stage. The largest legalizing move was 3.0 um.

Trial 015 routed
----------------

Trial 015 (the flow of commit 2e466d1, before the global-route hold repair kept the setup margin and left the
SI pins to the shift session) was routed at 14 threads in 100 minutes to 0 violations. On the ECO stage's
extraction it read::

   timing: ss   setup        7.0          0.0         0
   timing: ss   hold        33.0          0.0         0
   timing: tt   hold        17.8          0.0         0
   timing: ff   hold         5.6          0.0         0
   eco: 0 endpoints over all corners fail setup or hold under 5.0 ps before the ECO

Detailed route took 18.1 ps from the worst setup endpoint (+25.1 to +7.0 ps), against 9.5 ps in run 012, so
the routed setup at SS misses release 1.0's +15.4 ps by 8.4 ps, and the ECO, which acts only under 5 ps,
changed nothing. One endpoint holds it: the final stage's worst core_clk paths run from
``g_lane[1].u_lane/sin_fifth[1]`` into ``u_mac_q/partial_rows[13]`` at +7.0 ps, ``partial_rows[11]`` at
+24.3 ps and lane 0's ``partial_rows[9]`` at +26.9 ps. Every other endpoint kept the global-route margin
within 1 ps. Why that one path lost 18 ps in detailed route has not been traced.

The final stage's own reports, on its extraction (not the project's check and not sign-off), read every
SRAM lead at FF at 7.5 ps or more (lane 2's table the least, the tap-buffered banks 4 to 7 at 21.5, 10.0,
22.4 and 17.2 ps), core_clk skew at SS 66.4 ps with its latest sink at 314.6 ps, and axi_clk's latest sink at
296.3 ps. The project's clock-tree check on the routed trial then passed in both modes::

   PASS check_clock_tree: insertion 314.6 ps (core_clk ss), skew 66.4 ps (core_clk ss), SRAM lead 7.5 ps at ff
   PASS check_clock_tree shift: insertion 343.1 ps (core_clk ss), skew 66.4 ps (core_clk ss), sinks 9725 of func's 9725

In shift the latest sinks at SS were 343.1 ps for core_clk, 319.9 for axi_clk, 266.0 for obs_clk and 281.0
for tx_clk, against release 1.0's 416.1 and 376.9 ps for the first two. The other project checks and
sign-off were not run on it.

Trial 015 routed: project checks, the shift port hold miss and the setup endpoint
-------------------------------------------------------------------------------

Two more project checks were run on trial 015's final database. ``make check_design_shares`` passed (hold
cells 5.78% of the cell area, SLVT 2.68% of the cells, spare cells 900 and 101.3 um2 in neither share, eight
chains of 1,210 or 1,211 flops, four lockup latches). ``make check_hold_margin`` failed in shift::

   func   ss         33.0  ok      u_sequencer/bin_index[60]$_DFF_P_/QN   u_record/g_bank[7].u_bank/write_data_held[60]$_DFF_P_/SI
   func   ff          5.6  ok      u_sequencer/bin_index[60]$_DFF_P_/QN   u_record/g_bank[7].u_bank/write_data_held[60]$_DFF_P_/SI
   shift  ss          1.6  below   scan_in[7]                             u_jacobian/store_valid[2]$_SDFF_PN0_/SI
   shift  tt         -6.2  below   scan_in[7]                             u_jacobian/store_valid[2]$_SDFF_PN0_/SI
   shift  ff        -11.4  below   scan_in[7]                             u_jacobian/store_valid[2]$_SDFF_PN0_/SI

The misses are the new minimum input delay of 0 in shift, on paths from the scan_in ports to the chains'
first flops: at FF the port's delay is set against the register nearest the mean scan_clk arrival
(``u_regs/access_data[26]``, an axi_clk-tree register at 181.5 ps), and chain 7's first flop is a core_clk
register at 234.7 ps, so the port's 46 ps of input buffers falls short by 11.4 ps. The global-route
shift session had read this path at +13.4 ps at FF and left it. The cause is the order of that session:
it read the constraints before any parasitics, and the budgets' reference register, which sign-off's port
budget procedure chooses once when the budget is set, was chosen on bare pins. It fell on
``u_capture/entry[46]``, 26 ps later than the mean once the global-route parasitics were loaded. The same
global-route database with the parasitics estimated first reads the path at -12.3 ps at FF (reference
``u_regs/bin_index[123]``), 2.6 ps from the routed -14.9 ps of a three-corner session on the final
database. Every session after the tree (repair, both shift sessions, global route, ECO) had the same
order. Commit 513149d defers the port budgets in those sessions until their parasitics are estimated or
read; sign-off, the checks and the final stage read the constraints as before.

The setup endpoint was traced on the same two databases at SS. Its launching flop,
``g_lane[1].u_lane/sin_fifth[1]`` (SDFHx1), drives its QN net of two loads, whose capacitance the global
route estimated at 17.0 fF (slew 218.6 ps) and the routed extraction reads at 24.5 fF (slew 316.3 ps). The
data path took 48.6 ps more (the flop's output 31.2 ps and the inverter behind it 33.0 ps, for the slower
edge; the rest of the path 15.6 ps less), and the two clock arrivals gave back 6.6 ps, so the path went from
+49.0 to +7.0 ps. At global route the path had +49.0 ps, above the stage's 25 ps margin, so no repair
touched the x1 flop. The ECO now mends setup below 20 ps (release 1.0's routed +15.4 ps and the ECO
route's own loss). On trial 015's routed database that ECO (the stage of commit 513149d, run by hand on a copy of the
routed database) found this one endpoint, swapped one cell's threshold flavour for it, and inserted one
hold buffer for the FF endpoint at +5.6 ps, under the repair's 7 ps. Two nets went back to the router,
which walked the whole block twice (44 minutes at 14 threads, 27.8 GB at its peak) to 0 violations::

   eco: 1 endpoints over all corners have setup under 20.0 ps or hold under 5.0 ps before the ECO
   [INFO RSZ-0051] Resized 1 instances: 0 up, 0 up match, 0 down, 1 VT
   [INFO RSZ-0032] Inserted 1 hold buffers.
   eco: 2 nets to route again
   eco: 0 violations after detailed routing
   timing: ss   setup       26.9          0.0         0
   timing: ss   hold        36.4          0.0         0
   timing: tt   hold        21.6          0.0         0
   timing: ff   hold         7.7          0.0         0

Setup at SS went from +7.0 to +26.9 ps and hold at FF from +5.6 to +7.7 ps, on the ECO stage's own
extraction. The shift port misses above are not in this session, which times func only; the deferred port
budgets mend them at the global-route shift session.

Not done
--------

Trial 015's routed setup floor was missed by one endpoint, now traced (a weak flop's output net, 44% more
capacitance routed than estimated) and mended by the ECO's setup floor of 20 ps. The hold classes with the
check on a routed build and sign-off are still to come for release 1.1, from run 018, the first full run of
commit 513149d's flow. Trial 015's tree stage measured the tap-buffered leads inside its tap loop, which the
committed tree stage no longer does; the connections it makes are the same.
