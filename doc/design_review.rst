Design review
=============

The plan was reviewed before design work by reviewers who had only the requirements and the plan, and again
later from the same two documents. Each row gives the failing case that was shown, its severity, the fix now
in the plan or the reason for none, and the test or run that covers it. A row whose cover is still to come
says so.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 4 36 8 30 22

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - A trial synthesis near 57,000 cells would make three lanes nearest 50,000 cells. A 16-bin
       measurement then takes 12,288 cycles against the goal of 8,224.
     - high
     - LANES stays 4 unless fewer lanes come nearer 50,000 cells. If it moves, the goal is set again at
       2,048 x ceil(16 / LANES) + 32 first, and the twiddle tables follow the lanes.
     - the counts per unit in runs 001 and 002 (57,648 cells at four lanes, where three lanes would come
       nearer 50,000; LANES stays 4 until the goal is set again), and the goal in every sign-off run
   * - 2
     - Measurement 2 raised coefficient 1 while coefficient 0 was still raised, so every later column was a
       sum. The settle also started when a word entered the FIFO, so a slow predistorter made the capture
       see the old coefficient.
     - high
     - Coefficient m - 2 is restored before m - 1 is perturbed. The settle counts from the moment core_clk
       sees the coefficient FIFO empty.
     - bench runs test=workload (port sequence against the model) and test=backpressure (coef_ready low
       longer than the settle)
   * - 3
     - With no write mask, two 32-bit writes to one 64-bit twiddle word keep only the second half, so half
       of every table is lost and each bin falls by about 6 dB.
     - medium
     - A staging register holds the low half, and the word is written with the high half.
     - bench run test=windows (tables loaded in address order and in reverse, then read back)
   * - 4
     - Nothing drained the capture FIFO during a correlation, so entries were dropped and flagged in every
       measurement, and the next capture started on stale entries.
     - medium
     - Outside a capture the read side pops and discards. A capture starts at a marker popped after the FIFO
       was seen empty. Only drops during a capture are reported.
     - bench run test=capture_errors (long idle stream with no OVERFLOW, and a forced overflow)
   * - 5
     - obs_rst_n alone in mid-capture cleared the FIFO but not the core's entry count, so later samples
       landed 400 samples early with no flag. An early or missing marker or a drop did the same.
     - high
     - A period must hold exactly 512 entries between markers. A short or long period, a drop, or the
       observation reset during a settle or capture fails the capture, which is repeated, and the repeat
       limit stops the loop with an error.
     - bench run test=capture_errors (obs_rst_n mid-capture, early marker, missing marker, forced drop, each
       ending with the model's coefficients)
   * - 6
     - core_rst_n alone during a pending window read left RVALID low for good. axi_rst_n alone left the
       core's pending request, so the first access after reset could take a stale completion.
     - high
     - The core half of the handshake is cleared by a core_clk copy of axi_rst_n. While core logic is in
       reset, an accepted window access ends with SLVERR and no new one is performed.
     - bench run test=resets (each reset alone during a pending window read and write, and an access in the
       first cycle after each reset)
   * - 7
     - Coefficient 5 at +131,071 raised by 2^6 wrapped to -131,009. Saturating instead gave a zero column.
     - medium
     - The perturbation moves the real part toward zero, and the column's sign follows that direction.
     - bench run test=rails, checked against the model
   * - 8
     - core_clk and axi_clk are separate port clocks, so the crossings check saw every core to AXI path as
       unsynchronized, and the bypassed reset synchronizers failed it in shift mode.
     - high
     - The sign-off configuration lists the pair under related_clocks and names every crossing, with a
       reset entry for func and its own entry for shift.
     - the crossings check on the placed database of run 006 (7 of 7 items pass, with related_clocks for
       core_clk and axi_clk), and again in the whole sign-off runs of runs 008 and 009 on the final netlist (7 of 7)
   * - 9
     - An ICGx1 driving the 25 fF SRAM clock pin gives about 195 ps of slew and puts the pin about 45 ps
       late at FF, so every SRAM input would need hold buffers.
     - high
     - Each SRAM has an ICGx4 gate in its wrapper, and the early tap is set after it and reported at FF.
     - the wrappers (ICGx4 in the RTL); the early tap at FF, aimed at 12 ps since run 008 so that the SRAM
       pins stay inside the 80 ps skew, at -1.2 to 25.8 ps on the routed design of run 009
       (``clock_tree.txt``); the clocks check of run 009's whole sign-off (16 of 16 items, clock-pin slew
       52.4 ps against 60); the SRAM-pin class of the hold-repair report on run 009's routed design (1,841
       cells, 113.2 um2, 1.17% of cell area)
   * - 10
     - A 1.9% drop inside the block adds to the chip grid's own drop, so cells could see over 3%.
     - high
     - The block is a level under the chip's grid, so the 2% per rail is shared out: the block's limit is
       1% per rail from its pins, and the chip's grid takes the other 1%. The feed points model the chip's
       M8 straps, and the integration notes state both shares.
     - the integration notes, which state the feed pitch (21.6 um) and the chip's share (1%); the ir check
       of runs 020 and 022 (release 1.1's clean sign-off run), under the 1% limit (VDD 0.83%, VSS 0.71%)
   * - 11
     - The scan mux and a clock gate add about 75 ps at SS to a tree near 300 ps, so insertion reaches about
       375 ps against 350.
     - medium
     - The mux sits at the root, clock cells are LVT or SLVT and sized for their load, and clock nets use M5
       and M6 with their own resistance. Insertion is estimated per domain at placement.
     - the insertion estimate of run 003 (core_clk 327 ps mean, 362 ps latest at SS); the clock report of
       run 006 at every corner, which misses at SS (core_clk 381.8 ps latest, axi_clk 359.4 ps) and meets
       at TT and FF; run 007 for the cause; the project's clock script on the routed design of run 009
       (latest sink 320.0 ps for core_clk and 327.3 ps for axi_clk at SS, 248.5 and 246.5 ps at TT, 210.0
       and 202.2 ps at FF, all within 350 ps; obs_clk and tx_clk at most 177.7 ps)
   * - 12
     - The sign-off command reads ``cells`` as the planned size and fails synthesis above 1.5 times it, so a
       setting of 100,000 passed a synthesis of up to 150,000 cells, three times the requirements' 50,000
       and far past what the fixed outline holds at its utilization.
     - medium
     - The planned size is set to 50,000 cells, so synthesis fails above 75,000. The size is also held by the
       first-synthesis count, the lane rule and the utilization check at placement.
     - sign-off's size check (run 019: 53,573 cells without buffers and ties, at most 75,000), runs 001 to
       003 (the outline resized to 53.3% at the floorplan when the RTL shrank), and the floorplan check in CI

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 4 36 8 30 22

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 13
     - Two coefficient words wait in the FIFO with coef_ready low, and tx_rst_n alone clears them. core_clk
       then sees the FIFO empty and takes the words as accepted, so the next column belongs to the wrong
       coefficient and the predistorter keeps old values.
     - high
     - The sequencer sees the transmit reset in core. After it ends, all 24 coefficients are written again
       and TX_RESET is set. A running loop abandons its measurement and restarts the iteration at
       measurement 0.
     - bench run test=tx_reset
   * - 14
     - A reset synchronizer asserts asynchronously, and its output feeds the D pins of synchronous-reset
       flops. A reset just before a clock edge can clear some flops and not others, or leave one metastable,
       while AXI logic samples them directly.
     - high
     - Each reset_sync ends in two ordinary flops, so the reset that any logic or port gating sees is
       asserted and released on clock edges. The minimum reset length covers the extra stages.
     - the crossings check (reset entries) and bench run test=reset_length
   * - 15
     - An error stop left a coefficient perturbed in the predistorter. The next start took its baseline with
       it, so one column was zero and every later column held its response.
     - high
     - Every start writes all 24 coefficients before measurement 0. An error stop writes the perturbed
       coefficient restored, waits for the FIFO to empty, and then raises ERROR.
     - bench run test=error_stop
   * - 16
     - The plan did not say which bits of the 44-bit accumulators were kept, and either simple choice lost
       small spurs or overflowed large ones.
     - high
     - Bins are stored as (acc + 2^11) >> 12 in 32 bits, differences are taken at 32 bits, and the update
       reduces bins and sensitivities to 18 bits by configured shifts with rounding and saturation. The plan
       gives the resulting gain.
     - the model's own tests and bench runs test=workload and test=rails
   * - 17
     - If markers stop without a reset in a settle or capture, no repeat condition ever occurs, and the loop
       waits for good with a coefficient perturbed.
     - high
     - A core_clk timeout of 8,192 cycles without a marker, armed in settle and capture, counts as a failed
       capture.
     - bench run test=error_stop (markers stop, repeat limit reached)
   * - 18
     - core_clk and axi_clk enter on separate pins and are timed on coincident edges, but the plan set no
       limit on their arrival difference, so a 30 ps skew at the pins would break hold with clean block
       timing.
     - medium
     - The chip holds the two clocks within 15 ps at the block's pins, stated in the integration notes, and
       the constraints add 15 ps to setup and hold uncertainty between them in both directions.
     - the func constraints, and the slack check of every sign-off run

Review of the changes after run 009
-----------------------------------

Runs 006 to 009 changed three parts of the plan: the lane count stays at four with a corrected size, the
SRAM clock lead has a floor and no window, and hold keeps a margin for the chip's flat timing. Rows 19 to 21
record those changes and the cases behind them. A further review, with the requirements, the plan and run
009's figures only, worked cases through the changes and the axi_clk balance. Rows 22 to 26 are its
findings, one of which was shown to be wrong.

.. list-table::
   :header-rows: 1
   :widths: 4 36 8 30 22

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 19
     - The first synthesis counts 57,648 cells at four lanes and about 51,845 at three, so the sizing rule
       points at three lanes. Three lanes place 15 macros where the requirements place 16, and a
       measurement takes 12,288 cycles against the goal of 8,224.
     - high
     - LANES stays 4, and synthesis stays about 15% over the planned 50,000 cells, inside the 75,000 at
       which the sign-off limits fail it. The excess lies outside the lanes, mostly in the capture FIFO's flop storage, and no function is cut or cell added.
     - the first-synthesis record per unit (run 001), the size section of the plan, and the measurement
       goal in every sign-off run
   * - 20
     - A 40 ps SRAM clock lead at FF grows about 1.6 times at SS, where the 80 ps skew counts SRAM pins. A
       30 ps lead gave 103 ps of core_clk skew at SS (run 006) and 12 ps gave 88.5 ps (run 007).
     - high
     - The lead is at least 0 ps at FF for every macro and bounded above only by the skew limit. Hold
       repair carries the SRAM inputs, reported as their own class.
     - the clock-tree check of run 010 (leads 5.0 to 15.5 ps at FF, core_clk skew 59.5 ps at SS) and the
       SRAM class of its hold-repair report (1,781.5 cells, 129.9 um2)
   * - 21
     - Hold at FF is +4.1 ps in func and +0.7 ps in shift (run 009). Flat timing of the chip's four
       placements reads hold inside a block a few picoseconds worse than the block alone, so the hand-off
       can fail hold at the top.
     - medium
     - Hold slack is kept at 5 ps or more at every corner in both modes, and stands in signoff/pending
       while it is missed.
     - the hold-margin check and the worst hold paths per mode and corner of run 010 (worst +7.4 ps at FF
       in both modes, in sign-off and in the check once it leaves scan_en free in shift)
   * - 22
     - A lead window of 0 to 15 ps is narrower than the flow holds: an aim of 12 ps gave -1.2 to 25.8 ps,
       so either end of the window misses, and aiming low puts pins up to 12 ps late.
     - medium
     - No upper window. The lead is measured per macro on global-route parasitics and trimmed by one delay
       stage where it falls below zero; the skew limit and the hold margin bound the rest.
     - the clock-tree check of run 010 (record bank 7 trimmed from -11.7 ps at global route, +5.3 ps
       routed)
   * - 23
     - Balancing axi_clk to core_clk within 20 ps at every corner: cutting 24.5 ps at TT removes about
       32.7 ps at SS and 20 ps at FF. The axi_clk to core_clk hold at FF, already 568 repair cells, loses
       20 ps at every endpoint, and core_clk to axi_clk setup at SS loses 32.7 ps.
     - medium
     - The 20 ps bound is withdrawn. The axi_clk root chain is set for the crossing paths, with the least
       hold repair in both directions at every corner and setup at SS kept, and the mean difference is
       reported per corner.
     - sign-off timing of run 010 (both directions pass, hold at least +7.4 ps) and the two crossing
       classes of its hold-repair report (502.2 cells axi_clk to core_clk, 48.2 the other way); the
       mean difference read 36.5 / 24.6 / 17.0 ps at SS / TT / FF
   * - 24
     - The +0.7 ps shift hold at FF was read as a lockup latch clocked from the wrong tree.
     - none
     - Wrong. The path is the observation FIFO word into the capture entry register, timed in shift
       because both ends run on scan_clk. It passes no latch, and run 009's latches are clocked from the
       tree of the flop before them. The 5 ps margin of row 21 covers it.
     - the worst shift hold paths per corner of run 010 (that link at +38.1 / +22.0 / +12.0 ps at SS / TT
       / FF)
   * - 25
     - The plan put ICGx1 gates on each bank in its scan section and ICGx4 or stronger on each macro in
       its memory section. Built from the first, all 16 macro clock pins would see about 195 ps of slew
       against 60 ps.
     - medium
     - One rule: ICGx1 where a buffer tree follows, ICGx4 or stronger where a gate drives a macro clock
       pin.
     - the clock-pin slew in sign-off (52.0 ps worst in run 010)
   * - 26
     - The hold-repair report's class counts add up to 8,974 cells while its total says 8,083 (run 009),
       though the class areas add up to the total area.
     - low
     - The total and the rows are made to agree, and the check fails when they do not.
     - the hold-repair check of run 010 (rows add up to 11,846 cells) and check_hold_repair_sums_fails

Review of the plan for release 1.1
----------------------------------

Release 1.0's run records gave five weaknesses that release 1.1 mends: hold repair at 8.69% of the cell
area, SRAM leads that follow the global route of one net, a setup margin at SS that rests on the ECO,
scan_clk at 374.4 ps in shift against the 350 ps insertion limit, and shift port budgets whose hold checks
cannot fail. A further pass with the requirements, the whole plan and release 1.0's records worked cases
through those changes. Rows 27 to 32 are its findings. A row whose cover is the release 1.1 run still to
come says so.

.. list-table::
   :header-rows: 1
   :widths: 4 36 8 30 22

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 27
     - In shift, scan_clk passes the axi_clk balance chain behind its mux, and axi_clk's latest sink is
       already 328.3 ps at SS (run 012). Feeding the core_clk mux first and the axi_clk mux later on the
       trunk, with one 15 ps buffer stage and the wire between the muxes, puts axi_clk over 350 ps. The
       chain search, limited in func only, can add about 20 ps more per buffer.
     - high
     - Each tree's share of the trunk is 350 ps less its latest func arrival at SS. The scan_clk pin sits
       between the core_clk and axi_clk muxes and its head buffer feeds both. The rebalance and the chain
       search take shift insertion as a limit.
     - the clock-tree check in shift per tree at SS, TT and FF: 337.4 ps for core_clk at SS on run 020,
       release 1.1's sign-off run (run 012: 416.1 ps for core_clk and 376.9 ps for axi_clk)
   * - 28
     - A shift clock check built on the shift constraints, with scan_en held at 1, sees no clock at any SRAM
       pin or gated register (9,814 endpoints in run 010), so a gated register at 400 ps would pass the
       350 ps insertion limit.
     - high
     - Every shift repair, report and check frees scan_en. The shift clock check reports its sinks per
       tree and fails when they differ from func's.
     - check_clock_tree_shift_fails, which holds scan_en at 1 and fails on 6,203 core_clk and 41 tx_clk
       sinks missing on run 012
   * - 29
     - Setting global route's setup floor at the loss that detailed route takes (about 10 ps) leaves about
       0 ps routed, so the routed margin again rests on the path that the ECO leaves. Runs 012, 013 and
       013b ended global route at +0.5, +0.7 and -8.0 ps, and both the SRAM tap trial and run 013 lost
       setup.
     - high
     - Global route ends at the routed goal plus the measured loss, about +25 ps at SS, for +15.4 ps
       routed. Where the floor is missed, the paths that hold it are read and the limiting change is
       named; the SRAM taps come before the hold-area changes.
     - the global-route and routed setup figures of each deciding run in the run records (run 018: +25.1 ps
       at global route, +6.9 ps routed, +27.1 ps after the ECO's setup floor of 20 ps; runs 019 and 020:
       +24.0 ps at global route, +41.6 ps routed and at sign-off)
   * - 30
     - The spare cells add about 1% to the cell area. Left in the hold share's denominator, about 97 um2 of
       spares bring run 013's 582.4 um2 of hold cells to 5.97% without removing one hold cell.
     - high
     - Spare cells are counted apart from hold cells and left out of the denominator. The scan-shift class
       has its own goal in um2.
     - the hold-repair check, which reports the spare area on its own line and judges both goals
       (check_hold_repair_target_fails fails on release 1.0's report): 3.40% and 43.86 um2 of scan shift on
       run 018, spares 101.3 um2 apart; 3.36% and 45.7 um2 on runs 020 and 022, release 1.1's sign-off runs
   * - 31
     - Moving only scan_in and scan_out to a minimum delay of 0 leaves 204 functional inputs and 84 outputs
       at a 2,000 ps minimum in shift, so their hold checks still cannot fail, and the shift SDC handed to
       the chip's owner demands inputs steady 2,000 ps after the edge.
     - high
     - Every port's minimum is 0 in shift, with no hold exception.
     - the shift constraints and the sign-off configuration's shift port budget (minimum 0), read by
       sign-off in run 018 (sdc passed; shift hold at FF +2.8 ps, on a crossing path, not a port); run 019,
       whose sign-off failed on shift hold at FF at a port (-3.9 ps, scan_in[7]), and run 020, whose ECO
       repairs shift hold one corner per session (+7.7 ps at FF, repeated by run 022 from an empty build
       folder)
   * - 32
     - The spare D flops are off the chains with their clocks tied off, while the plan said the reset
       synchronizers' flops were the only ones outside scan. A chain check that allows unscanned flops would
       then pass any flop left off a chain.
     - medium
     - The plan names the spare flops as the second exception, and the scan check lists them by name.
     - the scan check and check_floorplan_fails, which plants a plain flop off the chains and a flop named
       like a spare with a live clock, and fails on both
