Zircon-DPD integration notes
============================

``zircon_dpd`` is the spur-nulling predistortion engine of one transmit chain, hardened as one flat block with
16 SRAM macros. You place it four times on the chip, once per chain. The Liberty views, the abstract, the
constraints of both modes and the spare-cell list are committed in the repository's ``views/`` folder. They
were written from the final database of run 020, and every figure on this page is read from that run unless
it names another. Run 022, the clean sign-off run of release 1.1, built the same final database byte for byte
from an empty build folder, so each figure is also run 022's. Both runs pass every check of the sign-off
command and every target of the block plan. The ports and registers are described in the
interface document, and the structure behind them in the block plan.

Outline and keep-out
--------------------

The block is a rectangle of 222.912 x 146.880 um with its origin at the south-west corner, and the core fills
the outline. The south-west corner, x 0 to 36 um and y 0 to 36 um, is a keep-out for the observation ADC's
sampling PLL. The block places no cell there and draws no wire on any layer, supply included. Its database
carries a placement blockage and routing blockages on M1 to M9 and Pad over that square.

===================  ================================================  =============================================
Area                 Layers that the block uses                        What you may route there
===================  ================================================  =============================================
keep-out             none                                              nothing on any layer, supply straps included
rest of the outline  M1 to M7 (M7 for supply pins and a few signals)   M8 and M9
===================  ================================================  =============================================

The abstract obstructs M1 to M7 over the whole outline and M8, M9 and Pad over the keep-out only, so your
M8 supply straps can cross the block (see Supply). The GDS holds no shape above M7. Straps that would cross
the keep-out must end at its east edge (x = 36 um). The GDS also holds the outline on layer 235/0 and, over
the keep-out, the placement blockage as one shape on layer 31/0.

Pins
----

Signal pins are 24 nm wide and 84 nm deep, on M4 on the west and east edges and on M5 on the north edge.
Neighbouring pins are 0.096 um apart, and the south edge has none. Positions are pin centres in the block's
own coordinates (orientation N), read from the abstract. Within a bus the bits follow the pin placer's
order, not their index, so take each bit's position from the abstract.

Observation input, west edge above the keep-out:

=================================  ===========  ====================================
Pins                               Side, layer  Position y, run 020 (um)
=================================  ===========  ====================================
obs_data[127:0]                    west, M4     67.164 to 79.644
obs_marker, obs_rst_n, obs_valid   west, M4     70.332, 72.540, 76.476
obs_clk                            west, M4     79.740
=================================  ===========  ====================================

Coefficient port, east edge:

=========================================  ===========  =================================================
Pins                                       Side, layer  Position y, run 020 (um)
=========================================  ===========  =================================================
coef_data[35:0]                            east, M4     21.852 (bit 0), the other bits 22.812 to 26.076
tx_rst_n, tx_clk, coef_valid, coef_ready   east, M4     21.948, 22.044, 22.140, 22.236
coef_index[4:0]                            east, M4     22.332 to 22.716, bit 4 southmost
=========================================  ===========  =================================================

Test port, north edge east of the north macros:

===================  ===========  ====================================
Pins                 Side, layer  Position x, run 020 (um)
===================  ===========  ====================================
scan_en              north, M5    147.324
scan_out[7:0]        north, M5    147.420 to 148.092, bit 0 westmost
test_mode, scan_clk  north, M5    148.188, 148.284
scan_in[7:0]         north, M5    160.572 to 161.244, bit 7 westmost
===================  ===========  ====================================

Register port, north-east:

==============================================  ===========  ========================
Pins                                            Side, layer  Position x, run 020 (um)
==============================================  ===========  ========================
axi_rst_n, irq                                  north, M5    163.356, 163.452
s_axi_* except the four below                   north, M5    163.548 to 175.164
axi_clk                                         north, M5    175.260
s_axi_awaddr[1:0], s_axi_araddr[1:0] (unread)   north, M5    220.572 to 220.860
==============================================  ===========  ========================

Main clock and reset, north edge near its centre (x = 111.456 um), 192 nm deep and placed on M5 tracks by
hand, because the pin placer finds no slot over the north macros:

=====================  ===========  ========================
Pins                   Side, layer  Position x, run 020 (um)
=====================  ===========  ========================
core_clk, core_rst_n   north, M5    111.468, 111.948
=====================  ===========  ========================

Orientation
-----------

The block was built, extracted and checked in orientation N only. The abstract carries no SYMMETRY statement,
so set the orientation of any other placement yourself.

=========================  ==========  ===========  ===========  ===========  ===========================
Orientation                Keep-out    Observation  Coefficient  North group  Status
=========================  ==========  ===========  ===========  ===========  ===========================
N                          south-west  west         east         north        built and checked in run 020
FN (mirrored about y)      south-east  east         west         north        not checked
FS (mirrored about x)      north-west  west         east         south        not checked
S (rotated 180 degrees)    north-east  east         west         south        not checked
E, W, FE, FW                                                                  not possible
=========================  ==========  ===========  ===========  ===========  ===========================

A quarter turn is ruled out, because ASAP7's gates run one way over the whole die and the block's M7 supply
pins would lie parallel to your M8 straps. A mirror or a half turn keeps every wire of the block, so its own
timing and drop carry over in principle, but nothing was built or checked in FN, FS or S, and the chip around
a flipped placement changes. The keep-out turns with the block, so the observation receiver, which abuts the
observation edge, and its PLL in the keep-out's corner must turn with it. The feed points below are in the
block's coordinates. In FS and S they lie at VDD y = 11.88 + 21.6 k um and VSS y = 1.08 + 21.6 k um from the
placed block's south edge, so choose the placement's height to match your strap grid.

Supply
------

The block's supply pins are its M7 straps, 21 for each net, 0.544 um wide at a pitch of 10.8 um, running north
to south. Their centres lie at x = 2.672 + 10.8 k um for VDD and x = 2.000 + 10.8 k um for VSS (k = 0 to 20).
The four westmost straps of each net start at y = 36.072 um, above the keep-out, and the others run the full
height. Connect the supplies at M7 only. The abstract also lists the ends of the block's M1, M2, M5 and M6
supply wires where they touch the outline.

The block's static drop is computed for your M8 straps crossing its M7 pins east to west, one VDD and one VSS
strap in every 21.6 um, with VDD at y = 5.4 + 21.6 k um and VSS at y = 16.2 + 21.6 k um. Each crossing with an
M7 pin of the same net is a feed point, taken as an ideal supply. The sign-off configuration lists the
points, written from the floorplan by ``make sources``. If your straps are further apart or offset, the
block's drop is larger than stated and must be computed again with your points.

====  ===========  ====================
Net   Feed points  Static drop, run 020
====  ===========  ====================
VDD   139          0.831%
VSS   143          0.705%
====  ===========  ====================

The drop is taken at TT on the workload's power (see Power). The drops of the block and the chip add, and
the specification holds static drop within 2% per rail in all. The block takes 1% from its feed points, so
your grid may drop at most the other 1% from the supply down to the M8 straps at the feed points. Budget
with the block's share and not with the measured figure, because the SRAM power under it is an estimate.

Clocks
------

========  ==========  ===========  ===================================================================
Clock     Pin         Period       Source and relation
========  ==========  ===========  ===================================================================
core_clk  north, M5   888.89 ps    transmitter clock unit
axi_clk   north, M5   1,777.78 ps  core_clk / 2 from the same unit, rising edges aligned with core_clk's
obs_clk   west, M4    2,000 ps     observation receiver, no phase relation needed
tx_clk    east, M4    1,333.33 ps  transmitter, no phase relation needed
scan_clk  north, M5   10,000 ps    tester, shift only
========  ==========  ===========  ===================================================================

core_clk and axi_clk enter on separate pins, and the block times paths between them on coincident edges. You
must deliver the two clocks to the block's pins within 15 ps of each other, at every corner and in each of
the four placements. The block's constraints add those 15 ps to the setup and hold uncertainty between the
two clocks in both directions, so a larger difference is not covered by the block's sign-off. Balance the two
at the pins and not at the block's registers, because the difference between the block's own trees is
already inside its timing. Timing with the Liberty views does not show these internal paths.

scan_clk enters on the north edge between the core_clk and axi_clk muxes. A head buffer at the pin drives
those two muxes, and a trunk with repeaters drives the obs_clk and tx_clk muxes. The flow and the project's
clock-tree check hold every tree's latest register or SRAM clock pin within 350 ps of the scan_clk pin in
shift, as of its own pin in func. In run 020 the latest shift arrival is 337.4 ps, on the core_clk tree at
SS.

The insertion delay from each pin to the block's registers and SRAM clock pins is given as mean (earliest to
latest). The functional rows come from the project's clock-tree check on the routed design and the scan_clk
row from the sign-off clock figures. The Liberty views carry each functional tree as minimum and maximum
clock-tree path arcs of their own, which do not match the table exactly.

=========================  ======================  ======================  ======================
Clock, run 020 (ps)        SS                      TT                      FF
=========================  ======================  ======================  ======================
core_clk                   287.8 (251.6 to 318.5)  217.9 (187.2 to 243.7)  180.4 (152.9 to 203.9)
axi_clk                    301.4 (295.6 to 306.6)  226.1 (220.6 to 230.8)  184.7 (178.9 to 189.3)
obs_clk                    121.2 (118.2 to 130.5)  91.5 (88.5 to 96.6)     75.6 (72.6 to 78.4)
tx_clk                     155.1 (153.9 to 164.2)  116.4 (115.5 to 120.2)  95.5 (94.4 to 97.5)
scan_clk, shift, mean      298.7                   229.7                   192.6
=========================  ======================  ======================  ======================

Port budgets
------------

Each budget is the delay allowed outside the block, counted from the mean clock arrival at the block's
registers, which is the mean insertion delay after the pin. Every input is assumed to be driven like a
BUFx4_ASAP7_75t_R, and every output other than coef_* sees 5 fF.

===================================  ========  ===========================  ===========================
Ports, func mode                     Clock     Input (max / min)            Output (max / min)
===================================  ========  ===========================  ===========================
obs_data, obs_valid, obs_marker      obs_clk   800 / 0 ps
coef_ready                           tx_clk    667 / 0 ps
coef_valid, coef_index, coef_data    tx_clk                                 667 / 0 ps, 15 fF load
s_axi_* inputs and outputs, irq      axi_clk   800 / 0 ps                   800 / 0 ps
scan_in, scan_out                    none      888.89 ps max, no hold       888.89 ps max, no hold
===================================  ========  ===========================  ===========================

In shift mode every register runs on scan_clk, so the tester drives and strobes every port on it.

==============================================  ========  ==================  ==================
Ports, shift mode                               Clock     Input (max / min)   Output (max / min)
==============================================  ========  ==================  ==================
scan_in, obs_*, coef_ready, s_axi_* inputs      scan_clk  2,000 / 0 ps
scan_out, coef_* outputs, s_axi_* outputs, irq  scan_clk                      2,000 / 0 ps
==============================================  ========  ==================  ==================

As in func mode, an input may change right at the edge and an output may be strobed right at the edge, so
the block's own hold checks at its ports hold in shift too.

Resets
------

The four resets are asynchronous and active low. They may be asserted and released in any order, and each
is released inside the block through a synchronizer in every domain that it clears. In both modes each reset
is bounded inside the block by a maximum delay of 888.89 ps from its pin, with no hold or removal check.

==========  ====================================  ================
Reset       Domains that it clears                Minimum low time
==========  ====================================  ================
core_rst_n  core_clk, axi_clk, obs_clk, tx_clk    20 ns
axi_rst_n   axi_clk, core_clk                     20 ns
obs_rst_n   obs_clk, core_clk                     20 ns
tx_rst_n    tx_clk, core_clk                      20 ns
==========  ====================================  ================

Hold test_mode and scan_en low in functional operation, because test_mode high bypasses the reset
synchronizers and puts every clock tree on scan_clk.

Scan
----

Every flop except the two cleared flops of each reset synchronizer and the spare flops (see Spare cells) is
on a chain, and chain i runs from scan_in[i] to scan_out[i]. Shift with test_mode and scan_en high, the four
resets high and scan_clk at up to 100 MHz. The chains are SDFH flops, which have only an inverted output, so
a chain inverts the pattern that you shift through it. A DLL lockup latch sits wherever a chain passes from
one clock tree to the next (DLLx1, except scan_lockup_7_3, which placement repair sized to DLLx2 in run 020).

=======  ================  ================================  ==============
Chain    Flops, run 020    Trees from scan_in to scan_out    Lockup latches
=======  ================  ================================  ==============
0        1,211             obs_clk, core_clk                 1
1 to 3   1,211 each        core_clk                          0
4        1,211             core_clk, tx_clk, core_clk        2
5, 6     1,210 each        core_clk                          0
7        1,210             core_clk, axi_clk                 1
=======  ================  ================================  ==============

The block puts no lockup latch at its scan ports, so a path between the chains of two placements, or between
a chain and your own logic, is a chip path for your shift timing.

The Liberty views are written in func mode, with test_mode and scan_en held at 0, so they hold no shift
timing. Time shift flat with the block's netlist and SPEF. In OpenSTA, at each corner, read the kit's cell
Liberty files and the two SRAM Liberty files of that corner, then::

    read_verilog zircon_dpd.v
    read_verilog chip.v
    link_design chip
    foreach placement {u_dpd_0 u_dpd_1 u_dpd_2 u_dpd_3} {
      read_spef -path $placement zircon_dpd.spef
    }
    read_spef chip.spef
    read_sdc chip_shift.sdc
    report_checks -path_delay min_max

Here ``chip``, ``u_dpd_*`` and the chip files stand for your own. Your shift constraints must keep what
zircon_dpd_shift.sdc sets inside the block: scan_clk at 10,000 ps, 300 ps setup and 10 ps hold uncertainty,
test_mode and scan_en at 1, derates of 0.95 and 1.05, and 0.90 and 1.10 on the SRAM cells. Its port delays
and driving cells are the block's boundary budgets and do not apply at the chip. To time the block alone,
link ``zircon_dpd`` and read zircon_dpd.spef and zircon_dpd_shift.sdc directly.

Note that OpenSTA passes no clock edge through an ICG whose SE pin is held at 1. With scan_en at 1 by case
analysis, every gated register and every SRAM pin is therefore untimed in shift (9,814 endpoints in run
010's netlist, listed by ``check_setup -unconstrained_endpoints``). For hold, run ``unset_case_analysis``
on scan_en after reading the constraints and time every endpoint, the scan flops' D pins included, since
sign-off times them in shift too. The SE pins are then unconstrained, which is expected. Timed that way,
run 020's netlist reads +33.4, +18.0 and +7.8 ps of shift hold at SS, TT and FF. The sign-off reads +28.7
and +15.9 ps at SS and TT (see Hold margin for flat timing), on the s_axi_wstrb[1] input, because the port
budgets count from the register nearest scan_clk's mean arrival, which each timing session chooses for
itself.

Hold margin for flat timing
---------------------------

The block plan keeps 5 ps of hold slack at every corner in both modes, so that flat timing at the chip can
read hold inside the block a little worse and still pass. Run 020 keeps it in both modes at every corner.

=========================================  ========  ========  ========
Worst hold slack, sign-off, run 020        SS        TT        FF
=========================================  ========  ========  ========
func                                       +33.4 ps  +18.0 ps  +8.0 ps
shift                                      +28.7 ps  +15.9 ps  +7.7 ps
=========================================  ========  ========  ========

The worst func path at FF runs inside the sequencer (u_sequencer/bin_index[157] to
u_sequencer/lane_bin_index[25]). The worst shift path at FF is the scan_in[7] input into the scan input of
u_coef/write_pointer[0], the first flop of chain 7, and at SS and TT it is s_axi_wstrb[1] into
u_regs/access_strobe[1]. At FF the scan_in budget is set against a register whose clock arrives at 178.8 ps,
while this flop's clock arrives at 232.2 ps, so an input that changes right at the edge must pass the three
hold buffers on that input to reach the flop late enough. Your shift timing at the chip must show that
scan_in[7] holds long enough for this flop. Expect these endpoints first in your flat timing.

Flat timing reads hold worse than the block alone for three reasons. The block was timed with each clock pin
driven by a BUFx4_ASAP7_75t_R from an ideal edge, while your clock arrives with your tree's slew, which moves
the block's first clock stages differently on each branch. core_clk and axi_clk reach the block on separate
pins, so your derates on your two trees after they split count in full against hold, on top of the 15 ps.
Your wires over and beside the block couple into its wires, which its SPEF does not hold. Apply the block's
hold uncertainty (10 ps, and 25 ps between core_clk and axi_clk) so that your figures compare with the table.

Hand-off views
--------------

Every view comes from run 020's final database and its extraction, written by the views stage
(``make views``). The three Liberty views, the LEF, the two SDC files and the spare-cell list are committed
in ``views/`` at commit f830f94, and the sign-off of runs 020 and 022 found them equal to the ones that each
run built. The
GDS, netlist, SPEF and reports are built by ``make views`` into ``build/zircon_dpd/views/`` and handed over
from there.

===========================  ===========================  ===========================  ========================
View                         Written                      Use it for                   Do not use it for
===========================  ===========================  ===========================  ========================
zircon_dpd_{SS,TT,FF}.lib    write_timing_model, one      chip timing in func mode:    shift mode, paths inside
                             corner per session, from     port arcs, pin loads, clock  the block, power (no
                             the func constraints less    insertion                    power data)
                             their driving cells
zircon_dpd.lef               write_abstract_lef, M1 to    placement, pin access,       deciding where you may
                             M7 blocked in full, M8 and   supply connection at M7      route
                             above over the keep-out
zircon_dpd.gds               KLayout from the final DEF   the chip GDS, with the       DRC or LVS of the SRAMs
                             and the kit's cell layouts   SRAMs' layouts put into the
                                                          two empty SRAM cells
zircon_dpd_{func,shift}.sdc  write_sdc of each mode's     budgets, exceptions and      reading at the chip as
                             constraints as the timer     case analysis, and timing    they are (they name pins
                             read them                    the block alone              inside the block)
zircon_dpd.v, .spef          final netlist and its        flat timing in both modes    simulation without the
                             extraction, one set of RC    at each corner               repository's SRAM models
                             rules for slow and fast
zircon_dpd_hold_repair.txt   the project's hold-repair    hold cells by path class     hold slack
                             check on the final database
zircon_dpd_slacks.txt        the flow's final func        a quick comparison with      shift mode
                             timing at each corner        your func timing
===========================  ===========================  ===========================  ========================

The Liberty views are written from a copy of the func constraints without set_driving_cell
(func_without_drivers.sdc), because write_timing_model otherwise counts a clock port's driving cell into
every arc, and with one corner per session, because several corners give every view the slow corner's
clock-to-output. In the hold-repair report a cell that serves several classes counts in each.

Spare cells
-----------

The block carries spare cells for a metal-only ECO, about 1% of its standard-cell area (900 cells, 101.3 um2,
1.14% at the repair stage of run 020). They stand in 25 clusters on a grid of about 30 um, one in every tile
of 31.8 x 29.4 um that the macro rows and the keep-out leave room for. Each input is tied off through a TIEHI
or TIELO cell of its own cluster (the NOR2 inputs high, every other input low) and each output is open. The
cells are fixed and dont_touch, so no repair or legalization moves or resizes them. The spare flop is on no
scan chain and no clock tree, because its clock input is tied low like the other inputs. The scan check
names the spare flops and fails on any other flop off the chains. ``zircon_dpd_spare_cells.txt`` in the
views lists every spare cell with its master and its lower-left corner in the block's own coordinates
(orientation N). The clusters:

.. Printed by scripts/spare_table.py from run 020's reports/spare_cells.txt. Do not edit.

25 clusters, 900 cells. Every cluster holds the same cells:
4 AO22x1_ASAP7_75t_L, 4 AO22x2_ASAP7_75t_L, 1 BUFx8_ASAP7_75t_L, 1 DFFHQNx1_ASAP7_75t_L, 4 INVx1_ASAP7_75t_L, 4 INVx4_ASAP7_75t_L, 4 NAND2x1_ASAP7_75t_L, 4 NAND2x2_ASAP7_75t_L, 4 NOR2x1_ASAP7_75t_L, 4 NOR2x2_ASAP7_75t_L, 1 TIEHIx1_ASAP7_75t_L, 1 TIELOx1_ASAP7_75t_L.

.. list-table::
   :header-rows: 1

   * - Cluster
     - Lower-left corners, x (um)
     - Lower-left corners, y (um)
   * - spare_00
     - 205.038 to 208.764
     - 12.690 to 15.660
   * - spare_01
     - 14.634 to 17.064
     - 43.200 to 44.550
   * - spare_02
     - 45.306 to 51.246
     - 44.010 to 46.710
   * - spare_03
     - 77.760 to 82.512
     - 44.010 to 46.440
   * - spare_04
     - 108.702 to 114.642
     - 44.010 to 46.170
   * - spare_05
     - 141.480 to 147.150
     - 44.010 to 46.440
   * - spare_06
     - 172.206 to 178.470
     - 44.010 to 47.520
   * - spare_07
     - 200.826 to 203.796
     - 41.580 to 45.360
   * - spare_08
     - 14.094 to 17.928
     - 71.820 to 74.790
   * - spare_09
     - 45.738 to 49.410
     - 72.090 to 74.520
   * - spare_10
     - 78.300 to 80.946
     - 71.820 to 74.790
   * - spare_11
     - 109.404 to 113.400
     - 71.820 to 74.790
   * - spare_12
     - 141.480 to 145.314
     - 71.820 to 74.520
   * - spare_13
     - 173.826 to 176.904
     - 72.090 to 74.520
   * - spare_14
     - 201.258 to 203.796
     - 71.010 to 74.790
   * - spare_15
     - 14.634 to 17.982
     - 101.250 to 102.600
   * - spare_16
     - 46.494 to 48.924
     - 101.250 to 102.600
   * - spare_17
     - 77.220 to 82.458
     - 99.900 to 102.600
   * - spare_18
     - 109.620 to 113.508
     - 100.710 to 102.600
   * - spare_19
     - 141.480 to 146.178
     - 100.440 to 102.600
   * - spare_20
     - 173.826 to 177.174
     - 101.250 to 104.220
   * - spare_21
     - 201.366 to 203.904
     - 101.520 to 104.490
   * - spare_22
     - 147.474 to 150.768
     - 130.950 to 133.650
   * - spare_23
     - 173.826 to 176.850
     - 131.220 to 133.380
   * - spare_24
     - 205.254 to 208.764
     - 130.950 to 134.190

Power
-----

======================================================================  ====================
Power on the workload                                                   run 020 (mW)
======================================================================  ====================
block total                                                             73.2
SRAMs, from the macros' Liberty and as given (2.5 and 1.5 mW a macro)   49.0
standard cells, clock tree included                                     24.2
======================================================================  ====================

The total is the sign-off power check in func mode at TT. It runs the testbench's workload on the final
netlist with its extracted parasitics, at the signed-off periods of all four clocks and with every pin
annotated. Activity comes from a simulation without cell delays, so glitch power is left out. Use this figure
for your power budget, since the Liberty views carry no power.

Estimates
---------

The SRAMs have only typical timing views and abstract layouts from the kit, so what rests on them is an
estimate:

- every timing path that starts or ends at an SRAM, with the macros' delays derated by 10% in both modes,
- the SRAM rows of the power table and the static drop that rests on them,
- DRC and LVS, which take the SRAMs as their LEF pins, and the GDS, which holds them as empty cells,
- simulation of the netlist, which uses the project's own behavioural models of both macros.

What was not checked
--------------------

- No chip-level timing of the four placements, flat or with the Liberty views. The Liberty views were not
  compared with flat timing of the netlist.
- No chip-level drop. The block's drop assumes ideal supplies at its feed points, and neither dynamic drop nor
  current density was checked.
- No orientation other than N.
- No antenna check, inside the block or across its boundary, because the kit has no antenna rules.
- DRC ran on 69 of the die's 345 windows in run 020, and 28,713 markers in 17 rules that stock blocks also
  break were not judged. Nothing was checked against neighbours at the block's edges.
- LVS traced metal and vias to the cells' pins and extracted no devices, because the kit has no LVS deck.
- Shift was flushed through every chain in a simulation of the final netlist without delays. The functional
  testbench never toggles scan_clk.
