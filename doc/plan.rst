Zircon-DPD block plan
=====================

Zircon-DPD nulls the harmonic and intermodulation spurs of one direct-RF transmit chain. The observation
receiver sends its view of a two-tone test signal into the block. The block averages that stream over
repeated captures, correlates the averaged record against up to 16 spur bins, measures how each of the 24
predistorter coefficients moves those bins, and steps the coefficients down the gradient. New coefficients
leave through the coefficient port to the predistorter. A host drives the block over AXI4-Lite.

The block is hardened once as ``zircon_dpd`` on ASAP7 and placed four times on the chip, once per transmit
chain. It is one flat level of about 58,000 cells at synthesis and 16 SRAM macros. The port and register behaviour that
you verify against is in the interface document. This page gives the structure, the arithmetic, the timing
and the floorplan, and derives the sizes and margins.

Sizes and parameters
--------------------

.. list-table::
   :header-rows: 1

   * - Item
     - Value
     - Origin
   * - Lanes (``LANES``)
     - 4
     - one twiddle table each; the first-synthesis count keeps four (see the run records)
   * - Bins per measurement
     - 1 to 16
     - ``BIN_COUNT`` register
   * - Samples per period
     - 2,048 (512 FIFO entries of four samples)
     - two-tone period of the test signal
   * - Averaged periods per capture
     - 2^a, a = 0 to 8
     - ``AVG_LOG2``
   * - Coefficients
     - 24 (six orders, four taps), 18-bit I and Q
     - predistorter
   * - Measurements per iteration
     - 25 (one baseline, one per coefficient)
     -
   * - Record
     - 8 banks of 256 x 64 bits, 32-bit I and Q sums
     - 2,048 samples, bank n mod 8, address n / 8
   * - Twiddle tables
     - 4 of 256 x 64 bits, quarter wave
     - one per lane
   * - Jacobian banks
     - 4 of 128 x 64 bits, 100 words used
     - 25 measurements x 16 bins
   * - Capture FIFO
     - 8 entries of 130 bits
     - obs_clk to core_clk
   * - Coefficient FIFO
     - 8 entries of 41 bits
     - core_clk to tx_clk

The planned size is about 50,000 cells at four lanes. The first synthesis of the frozen RTL counted 57,648
(run 002), 5,803 a lane, and three lanes would count about 51,845. ``LANES`` stays 4 all the same. Each lane
reads its own twiddle table, so three lanes would place 15 macros where the requirements place 16, and a
measurement would take 12,288 cycles instead of 8,192. Synthesis therefore stays about 15% over the planned
size, inside the 75,000 cells (1.5 times the plan) at which the sign-off limits fail it. The lanes came in under their estimate, and the excess lies in the other units:

.. list-table::
   :header-rows: 1

   * - Unit
     - Estimate
     - First synthesis (run 002)
     - Difference
   * - correlator_lane x 4
     - 26,000
     - 23,214
     - -2,786
   * - update_unit
     - 6,000
     - 9,001
     - +3,001
   * - jacobian_unit
     - 2,500
     - 6,195
     - +3,695
   * - obs_capture
     - 3,500
     - 5,674
     - +2,174
   * - axi_regs
     - 3,000
     - 3,694
     - +694
   * - record_store
     - 3,000
     - 3,673
     - +673
   * - capture_accumulate
     - 3,500
     - 3,318
     - -182
   * - sequencer
     - 800
     - 1,729
     - +929
   * - coef_port
     - 1,200
     - 1,027
     - -173
   * - top level
     -
     - 123
     -
   * - total
     - 49,500
     - 57,648
     - +8,148

Outside the lanes the units count 34,434 cells against 23,500 estimated. The largest excesses are in the
Jacobian unit (+3,695), the update unit (+3,001) and obs_capture (+2,174), whose capture FIFO is held in flops
(8 entries of 130 bits with their write enables). They are area to recover in a later revision, not logic to
remove, and no function was cut or cell added to move the count.

The capture FIFO entry holds the four samples (128 bits), the period marker and a drop flag. The drop flag is
set on the first entry written after an entry was dropped, so a drop reaches core_clk with the data and needs
no crossing of its own. This adds one bit to the 129 bits of the first plan.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Source
     - Relation to core_clk
   * - core_clk
     - 888.89 ps (1.125 GHz)
     - transmitter clock unit
     - main clock
   * - axi_clk
     - 1,777.78 ps
     - core_clk / 2 in the same unit, edge-aligned
     - synchronous, timed both ways, no synchronizer
   * - obs_clk
     - 2,000 ps
     - observation receiver
     - asynchronous, capture FIFO
   * - tx_clk
     - 1,333.33 ps
     - transmitter
     - asynchronous, coefficient FIFO
   * - scan_clk
     - 10,000 ps
     - tester
     - shift only

Each functional clock enters through a ``clock_mux`` at the root of its tree. The mux selects scan_clk when
``test_mode`` is high, so four trees carry scan_clk in shift mode. In functional mode ``test_mode`` and
``scan_en`` are low.

Core and AXI logic exchange data on coincident edges. A core-domain signal that the AXI domain must see is
held for two core cycles, which is one whole axi_clk period. An AXI-domain signal is stable for two core
cycles by construction. A request from the AXI domain that the core must act on once is sent as a toggle.

The chip must deliver core_clk and axi_clk to the block's pins within 15 ps of each other. The constraints add
those 15 ps to setup and hold uncertainty between the two clocks in both directions. The integration notes
carry the same figure.

Resets
------

There are four resets, all active low with asynchronous assertion: ``core_rst_n``, ``axi_rst_n``,
``obs_rst_n`` and ``tx_rst_n``. A reset enters a ``reset_sync`` in every domain that uses it. The
synchronizer's first two flops have an asynchronous clear and release after two edges. Two ordinary flops
follow them, so that the reset that the logic sees is asserted and released on clock edges. All other flops
have synchronous resets, because no ASAP7 scan flop has an asynchronous one. The two cleared flops of each
synchronizer and the spare flops (see Spare cells) are the only flops outside scan, and the synchronizer is
bypassed when ``test_mode`` is high.

.. list-table::
   :header-rows: 1

   * - Synchronizer output
     - Domain
     - Clears
   * - core reset
     - core_clk
     - every core unit, the core side of both FIFOs, the core half of the window handshake
   * - AXI reset in core
     - core_clk
     - the core half of the window handshake
   * - observation reset in core
     - core_clk
     - the read side of the capture FIFO; the sequencer sees it as an event
   * - transmit reset in core
     - core_clk
     - the write side of the coefficient FIFO; the sequencer sees it as an event
   * - AXI reset
     - axi_clk
     - the register file and the AXI slave
   * - core reset in AXI
     - axi_clk
     - the AXI half of the window handshake, which then answers window accesses with SLVERR
   * - observation reset
     - obs_clk
     - input registers and the write side of the capture FIFO
   * - core reset in observation
     - obs_clk
     - the write side of the capture FIFO
   * - transmit reset
     - tx_clk
     - the read side of the coefficient FIFO and the port register
   * - core reset in transmit
     - tx_clk
     - the read side of the coefficient FIFO and the port register

A raw reset reaches the logic of a domain within three edges of that domain's clock, and the logic leaves
reset on the fourth edge after the raw reset is released. The slowest clock that any reset reaches is
obs_clk at 2 ns, so a reset takes effect everywhere within 6 ns. Each reset must be held low for at least
20 ns. That is ten obs_clk cycles, which covers the three edges of assertion in the slowest domain, one edge
for the synchronous clear, and the two-flop stages of the Gray-pointer synchronizers on the far side of each
FIFO, with margin for a clock that starts late. The interface document states what each reset alone does at
the ports.

Data flow
---------

The stream enters at the west edge, is written into the capture FIFO on obs_clk and read on core_clk. The
read side adds each entry into the record. A correlation then reads the record one sample a cycle and
broadcasts it to the four lanes, which each read their own twiddle table. At the end of a group of 2,048
samples every lane hands its bin to the Jacobian unit, which stores the baseline bins and the sensitivity
columns. After the 25th measurement the update unit forms the gradient from the Jacobian banks and steps the
coefficients, and the sequencer sends them out through the coefficient port at the east edge.

Units
-----

.. list-table::
   :header-rows: 1

   * - Instance
     - Module
     - Clock
     - Contents
   * - ``u_obs_capture``
     - obs_capture
     - obs_clk
     - input registers, FIFO storage and write pointer, drop flag
   * - ``u_capture``
     - capture_accumulate
     - core_clk
     - FIFO read pointer, period check, marker timeout, record read-modify-write
   * - ``u_record``
     - record_store
     - core_clk
     - 8 record banks, bank arbitration, read mux, rounding to 16-bit I and Q
   * - ``g_lane[l].u_lane``
     - correlator_lane
     - core_clk
     - phase accumulator, twiddle table, quadrant fold, complex multiply-accumulate
   * - ``u_jacobian``
     - jacobian_unit
     - core_clk
     - 4 Jacobian banks, bin write-back, sensitivity differences
   * - ``u_update``
     - update_unit
     - core_clk
     - 24 coefficient registers, perturbation, gradient multiply-accumulate, step and saturation
   * - ``u_coef``
     - coef_port
     - core_clk, tx_clk
     - coefficient FIFO, valid/ready port register
   * - ``u_regs``
     - axi_regs
     - axi_clk, core_clk
     - AXI4-Lite slave, register file, twiddle staging, both halves of the window handshake
   * - ``u_sequencer``
     - sequencer
     - core_clk
     - loop, configuration copy, coefficient writes, settle and capture control, correlation counter

The wrappers are ``sram_256x64`` and ``sram_128x64`` (the macro, its ICGx4 clock gate and its input registers),
``clock_gate`` (an ICG cell), ``clock_mux`` (the scan clock mux at each root), ``bit_sync`` (two flops) and
``reset_sync``. SRAM wrapper instances are ``u_record.g_bank[i].u_bank``, ``g_lane[l].u_lane.u_table`` and
``u_jacobian.g_bank[i].u_bank``, and the macro inside each is ``u_macro``.

Capture
~~~~~~~

The observation input carries four complex samples per obs_clk cycle. Sample j of a beat (j = 0 to 3) has its
I part in ``obs_data[32j+15:32j]`` and its Q part in ``obs_data[32j+31:32j+16]``, and sample 0 is the
earliest. ``obs_marker`` flags the beat whose sample 0 is sample 0 of a 2,048-sample period. The input
registers take the beat on every obs_clk edge. A registered beat with ``obs_valid`` high is written into the
FIFO if it is not full. Otherwise it is dropped, and the next entry written carries the drop flag. The write
and read pointers are 4-bit Gray counts, each synchronized by a ``bit_sync`` on the far side.

The read side pops at most one entry every second core cycle, which is 562.5 M entries/s against 500 M
written. Outside a capture it pops and discards, so the FIFO is never full between captures. A popped entry
with a marker is reported to the sequencer, which counts settle periods with it.

Entry k of a period holds samples 4k to 4k+3. Sample n is stored in bank n mod 8 at address n / 8, so an
even entry uses banks 0 to 3 and an odd entry banks 4 to 7, both at address k / 2. Call banks 0 to 3 the low
half and banks 4 to 7 the high half. The read-modify-write runs as follows.

.. list-table::
   :header-rows: 1

   * - Cycle
     - Action
   * - t
     - pop entry k, load the read of its half at address k / 2 into the wrappers' input registers
   * - t + 1
     - the macros read
   * - t + 2
     - register the four words and the four samples
   * - t + 3
     - add each sample to its word (I and Q separately, 32 bits), load the write into the input registers
   * - t + 4
     - the macros write

The first period of a capture writes the samples, sign-extended, instead of adding. The next read of the same
half is loaded at t + 4 at the earliest, because pops alternate halves and are two cycles apart. The write of
entry k is then already in the macros' pins, and the next entry of that half has another address, so a read
never meets a write of the same word and needs no bypass.

A capture starts when the sequencer asks for one. The read side first discards until it sees the FIFO empty,
so that no entry written before the request is used. It then discards until it pops an entry with a marker,
which becomes entry 0 of period 0. In each period, entry 0 must carry a marker and entries 1 to 511 must not.
After 2^a periods the next popped entry must carry a marker; it closes the last period and is not stored. The
capture fails at once, and the read side returns to discarding, on any of these events:

* a marker on entries 1 to 511 (a short period),
* no marker on entry 0 of a later period or on the closing entry (a long period or a missing marker),
* the drop flag on an entry popped during the capture (overflow),
* the observation reset in core during the capture,
* no marker popped for 8,192 core cycles (timeout).

The timeout counter restarts at each popped marker and when the sequencer starts a settle or a capture. It
also runs during a settle, where the sequencer treats its expiry as a failed capture, and while a failed
settle waits for the observation reset to end, so a reset held without end still reaches the repeat limit. A normal period is
1,152 core cycles, so 8,192 cycles is about seven periods.

Correlation and lanes
~~~~~~~~~~~~~~~~~~~~~

A correlation runs ceil(N / 4) groups of 2,048 samples back to back, where N is the bin count. In group g,
lane l correlates bin g x 4 + l, and a lane whose bin is N or more is idle in that group and its clock is
gated. The sequencer issues sample index n once a cycle, with a first and a last flag. The pipeline from that
address to the accumulator is fixed.

.. list-table::
   :header-rows: 1

   * - Cycle
     - Record path (record_store)
     - Twiddle path (each lane)
   * - 0
     - address n / 8 for bank n mod 8 into the wrapper's input register
     - phase p = n x k mod 2048; address p[8:1] into the wrapper's input register
   * - 1
     - the macro reads
     - the macro reads
   * - 2
     - select the bank's word; register
     - select phase 2w or 2w+1 by p[0]; register
   * - 3
     - shift by a with round-half-up; register 16-bit I and Q
     - fold by quadrant p[10:9]; register cos and sin
   * - 4
     - broadcast to the lanes; register at each lane
     - register cos and sin again beside the sample
   * - 5
     - Booth partial products of the four products, compressed to rows; register
     -
   * - 6
     - rows compressed to a sum and a carry row per accumulator; register
     -
   * - 7
     - sum, carry and the accumulator in a 3:2 row, 44-bit carry-propagate add; accumulator register
     -

Record and twiddle data meet in the lane's input registers, which load at the end of cycle 4 after their
shared address, inside the five cycles allowed. Every SRAM wrapper registers its inputs, so a read takes
two cycles from address to data and the macro's pins are driven from registers in its own leaf cluster.

The table word w holds cos and sin of quarter-wave phases 2w and 2w+1, each a 16-bit two's-complement value:
bits [15:0] cos(2w), [31:16] sin(2w), [47:32] cos(2w+1), [63:48] sin(2w+1), where phase r stands for the angle
2 pi r / 2048. The fold gives (c, s) for quadrant q = p[10:9] from the table pair (C, S) of offset p[8:0].

.. list-table::
   :header-rows: 1

   * - q
     - c
     - s
   * - 0
     - C
     - S
   * - 1
     - -S
     - C
   * - 2
     - -C
     - -S
   * - 3
     - S
     - -C

Negation is two's complement in 17 bits, so the fold never wraps, and the products are 16 x 17 bits signed.
Each lane computes

    acc_I += xI c + xQ s
    acc_Q += xQ c - xI s

over the 2,048 samples of a group, with the accumulator set to the first product sum at the first sample.
Each product is at most 2^15 x 2^15 in magnitude, the sum of two is at most 2^31, and 2,048 of them stay at
most 2^42 in magnitude, so the accumulators are 44-bit signed and never overflow. The bounds are reached,
since table words of -32768 fold to +32768.

The multiply-accumulate follows the compression-tree multiply-accumulate of the reference document
(Compression-tree multiply-accumulate, constructor and implementation): radix-4 Booth partial products of
both products of an accumulator are compressed column-wise, and the accumulator enters the last compression
stage as the addend row. The partial-product rows are compressed over two pipeline stages, so only the last
3:2 row and the 44-bit adder close the one-cycle accumulator loop.

At the end of a group each lane rounds its accumulators to 32 bits, as (acc + 2^11) >> 12 (round half up),
which always fits, and hands them to the Jacobian unit with a one-cycle valid. A complex tone of amplitude A
sample LSBs at the bin's frequency reads as A x 2^14 in the stored bin, so a quarter-LSB spur still stores as
4,096.

Jacobian unit
~~~~~~~~~~~~~

Bin b of measurement m is stored in bank b mod 4 at address 4m + b / 4. In one group the lanes write four
consecutive bins, which fall in four different banks. Measurement 0 stores the bins themselves (the baseline
b0). Measurement j (1 to 24) stores the sensitivity column of coefficient j - 1,

    J[b][j] = s_j x (b_j[b] - b0[b])

where s_j is +1 when the perturbation added 2^d to the real part and -1 when it subtracted it. The unit loads the read of b0[b] from the same bank in the
cycle that the lane result arrives, subtracts when the word returns two cycles later, and loads the write of
the difference in that cycle. A stored bin is at most 2^30 in magnitude, and a sample never reaches +2^15, so a difference of two is at
most 2^31 - 2^15 and fits in 32 bits without saturation.

Update unit
~~~~~~~~~~~

The update unit reduces each operand to 18 bits before it multiplies. For a 32-bit value v and a shift of
s (0 to 15) the reduced value is v shifted right by s with round-half-up, then saturated to the 18-bit range
[-131072, 131071]. A sensitivity is at most 2^31 - 2^15 in magnitude. The rounding add is done in 33 bits, which holds any
32-bit value with its rounding half. Baseline bins use ``BIN_SHIFT`` and sensitivities ``SENS_SHIFT``. For each coefficient j
(0 to 23), over the bins b below N,

    g_j = sum over b of conj(J'[b][j+1]) x b0'[b]

where primes mark reduced values. The real part is Jr b0r + Ji b0i and the imaginary part Jr b0i - Ji b0r.
Each product is 36 bits and the sum over 16 bins fits in 42 bits. The new coefficient is

    c_j = sat18(c_j - (g_j >>> GAIN_SHIFT))

for I and Q separately, with an arithmetic right shift (toward minus infinity) and saturation to 18 bits. Two
reads from one bank are needed per bin, so one coefficient takes about 2N + 6 cycles and the whole update
under 1,000 cycles.

The resulting loop gain is set by the three shifts together. With a perturbation of 2^d, a stored
sensitivity is about 2^(14+d) times the spur amplitude that one unit of the coefficient's real part causes.
The host chooses ``SENS_SHIFT`` and ``BIN_SHIFT`` so that the largest sensitivity and baseline bin fit in 18
bits, and ``GAIN_SHIFT`` to set the step.

Perturbation
~~~~~~~~~~~~

Measurement j perturbs coefficient j - 1 by moving its real part by 2^d toward zero: it subtracts 2^d when
the real part is zero or positive and adds 2^d when it is negative (s_j = -1 and +1). A coefficient at
either rail therefore never wraps. The imaginary part is unchanged. ``PERTURB_LOG2`` gives d, 0 to 16.

Loop
~~~~

The sequencer runs the loop once per iteration, for ``ITERATIONS`` iterations after each start.

1. At start, copy the configuration, and write all 24 coefficient registers to the coefficient port.
2. For measurement m from 0 to 24, write the coefficient words that the measurement needs: for m of 2 or
   more, coefficient m - 2 restored; for m of 1 or more, coefficient m - 1 perturbed.
3. Wait until core_clk sees the coefficient FIFO empty, which means the predistorter has accepted every
   word.
4. Settle: count ``SETTLE_PERIODS`` popped markers.
5. Capture 2^a periods. On failure, count a repeat and capture again. When the repeats of one measurement
   exceed ``REPEAT_LIMIT``, stop with an error.
6. Correlate ceil(N / 4) groups, and store the bins.
7. After measurement 24, write coefficient 23 restored, run the update, and write all 24 new coefficients.

An observation reset seen during the settle, or a timeout during the settle, counts as a failed capture and
restarts the settle once the observation reset has ended. While the sequencer waits for that, the marker
timeout runs from the failure, and each expiry counts as another failed capture. On an error stop, the sequencer writes the perturbed coefficient restored, waits for
the coefficient FIFO to empty, and only then raises the error. ``ITERATIONS`` of zero writes the 24
coefficients and ends, so the host can load the predistorter without running the loop.

When the transmit reset in core asserts, the words in the coefficient FIFO are lost and the predistorter
restarts. After that reset ends, the sequencer writes all 24 coefficient registers again. If a loop was
running, the measurement in progress is abandoned and the iteration restarts at measurement 0, after the
resend.

Measurement time
~~~~~~~~~~~~~~~~

A 16-bin correlation takes 2,048 x ceil(16 / 4) = 8,192 sample cycles. The last sample's address is issued in
cycle 8,191 after the first. Its product reaches the accumulator at the end of cycle 8,198, the rounded bins
are handed over in cycle 8,200, the baseline read takes two cycles and the subtraction one, and the last bin
is written by the macros in cycle 8,204, so the count from cycle 0 through cycle 8,204 is 8,205. That leaves margin against the goal of 8,224, which is 2,048 x 4 + 32. The
sequencer counts those cycles for every correlation, from the cycle of the first sample address through the
cycle in which the last bin is written, and CORR_CYCLES gives the count of the last one. The bench reads it
after a 16-bin correlation and prints ``FIGURE measure_cycles N``.

Register port
~~~~~~~~~~~~~

The AXI4-Lite slave serves one access at a time. Registers answer two axi_clk cycles after the address handshake. Window accesses (the
twiddle tables, the record, the Jacobian banks and the coefficients) go to core_clk through a toggle
handshake and wait for a cycle that the engine leaves free. The macros have no write mask, so the twiddle
window keeps a 64-bit staging register: a write to a word's low half updates the staging register only, and a
write to a high half updates it and writes the whole staging register to all four tables at that word.

Engine use of the memories has priority over window accesses. The capture uses a record half every second
cycle, and a record window read takes a cycle that the capture leaves free. A correlation reads one record
bank per cycle through the same read path that the window uses, and the lanes read their tables in every cycle
of a correlation, so record and twiddle window accesses wait until the correlation ends (at most about 8,200
core cycles).
The Jacobian banks are busy only in the cycles after a group ends and during the update.

Floorplan
---------

Data flows from west to east. The die is a landscape rectangle of about 1.5:1, sized at the first synthesis
so that standard cells and macros fill 54% of the core.

.. list-table::
   :header-rows: 1

   * - Place
     - Contents
   * - x 0 to 36, y 0 to 36
     - keep-out for the receiver's sampling PLL: no cells and no wires, supply included
   * - west strip above the keep-out
     - obs pins, obs_capture and the FIFO read side
   * - south row from x 40
     - facing pairs R0/R1, R2/R3, T0/T1
   * - north row from x 0
     - facing pairs R4/R5, R6/R7, T2/T3
   * - centre band
     - capture_accumulate and the record read path (west), lanes 0 and 1 under T0/T1 and lanes 2 and 3
       over T2/T3 (centre), jacobian_unit and update_unit (east)
   * - east column
     - J0 to J3 stacked, pins facing west to the update unit
   * - north-east
     - axi_regs under the AXI pins, the sequencer
   * - south-east
     - coef_port and its pins

A facing pair is an FN macro and an N macro with their pin edges 15 um apart, so one pair is 2 x 16.72 + 15 =
48.44 um wide, and three pairs are 145.3 um. With 42 um tall macros in both rows, a 150 um tall die leaves a
66 um centre band for the lanes. The run records give the outline that the first synthesis set.

Power grid
~~~~~~~~~~

The grid uses M1 and M2 rails, M5 and M6 straps, and M7 straps that are the block's supply pins. Over the
macros it joins their M4 pins to M5. The chip feeds the block where its M8 straps cross the M7 straps. The
16 macros take 12 x 2.5 + 4 x 1.5 = 36 mW. The block sits under the chip's grid, and the two drops add, so the
requirements' 2% per rail is shared: the block's own static drop from its M7 pins is held within 1% of each
rail, and the chip's grid takes the other 1%. The integration notes give the feed pitch.

Clock trees and timing
----------------------

Insertion delay is at most 350 ps and skew at most 80 ps in each domain, SRAM clock pins included, at every
corner, in func and in shift. In shift, scan_clk reaches every register through all four trees at 100 MHz.
Its spread across trees is their difference by design, since shift crosses trees only through lockup
latches, so skew is judged per tree as in func. Insertion in shift runs from scan_clk's pin to the latest
register or SRAM clock pin of each tree. Each tree's share of the scan_clk trunk is therefore 350 ps less its
own latest arrival in func at SS, about 20 ps for axi_clk, 30 ps for core_clk, 170 ps for tx_clk and 210 ps
for obs_clk (run 012). The scan_clk pin sits on the north edge between the core_clk and axi_clk muxes, and a
head buffer at the pin drives both muxes directly. A trunk buffer beside it drives repeaters to the obs_clk
and tx_clk muxes, about every 60 um. The clock rebalance and the axi_clk root chain take the shift insertion
as a limit beside the func one. A shift clock measurement frees ``scan_en``, because with ``scan_en`` held
at 1 no clock edge passes a clock gate. The scan mux and a clock gate cost about 75 ps at SS, so clock
buffers and gates are LVT or SLVT and sized for their load, and clock nets use M5 and M6 with double
spacing. Both directions between core_clk and axi_clk are timed on
coincident edges. The two trees differ in depth, so their mean insertion difference grows from FF to SS (17.1,
24.5 and 36.1 ps at FF, TT and SS in run 009), and no single setting holds it within 20 ps at every corner
without moving hold onto the axi_clk to core_clk paths at FF. The axi_clk root chain is therefore set for the
crossing paths, which must meet setup at SS and the hold margin at every corner with the least repair. The
difference is reported per corner and has no bound.

Each SRAM has its own ICGx4 gate in its wrapper. An ICGx1 would give about 195 ps of slew into the 25 fF clock
pin, against the 60 ps limit. The SRAM inputs are registered in the same leaf cluster as the macro. At FF the
SRAM clock pin must lead the earliest of those registers by at least 0 ps, for every macro. The lead (the
earliest register clock arrival minus the SRAM clock pin arrival) has no upper window besides the skew limit
at SS, because a lead made of buffer stages grows about 1.6 times from FF to SS and the skew counts SRAM pins.
A 30 ps lead at FF gave 103 ps of core_clk skew at SS in run 006, and 12 ps gave 88.5 ps in run 007. An aim of
12 ps spread from -1.2 to 25.8 ps across the 16 macros in run 009, so the global-route stage measures the lead
per macro on global-route parasitics and trims it by one or two delay stages where it falls below zero. Global
route read these leads 2 to 10 ps lower than the routed design in run 009, and the clock-tree check measures
them again after routing.

An SRAM gate is never tapped on a tree's root net or a net above it. Record banks 4, 6 and 7 sat on the
register tree's root net in release 1.0, and their leads followed that net's global route (148.8 to 248.5
um, and the banks 22 to 50 ps late at FF in runs 011 and 013b). A gate takes a net of its input registers'
branches, above their clock gates, whose driver lies within 60 um of the macro's clock pin. The north-row
macros have their clock pins on the die edge, 44 um from the nearest row, and no such net leads their input
registers, so their gates (and lane 2's table's) take a tap buffer of their own beside the gate, fed from
the lowest trunk net above the root buffers. The global route takes the clock nets ahead of the signal
nets. The lead at FF must be at least 0 ps at the first global route, before any trim. Hold repair on address and write data
carries the SRAM's 50 ps hold. The macros have a typical view only, so their timing is derated by 10% and every
figure that rests on them is an estimate.

Hold slack must be 5 ps or more at SS, TT and FF in both modes (func and shift), because the chip's flat timing
of four placements reads hold inside a block a few picoseconds worse than the block alone. After every routed
run the hold-repair cells are reported by path class: within a domain, core_clk to axi_clk, axi_clk to
core_clk, into SRAM pins, synchronizers and scan shift. A cell that serves several classes is split equally
among them in count and in area, so the class rows add up to the total. Hold buffers and delay cells take at
most 6.0% of the cell area without spare cells, and the scan-shift class at most 274.8 um2, half of release
1.0's 549.6 um2. The chains are therefore ordered by clock leaf after the tree, with each hop between leaves
taken from a later leaf to an earlier one where the order allows, since such a hop needs no hold cell at
100 MHz, and every shift repair session frees ``scan_en`` so that it times the gated registers and SRAM
pins.

Setup repair runs with a margin at every stage before routing: 20 ps at placement, which is what the clock
tree took in run 012 (+5.8 to -12.5 ps), 20 ps at the repair stage, and 25 ps at global route. The last is
the routed goal of +15.4 ps, release 1.0's figure, plus the 9.5 ps that detailed route took from the worst
endpoint in run 012.

The main path budgets at SS are below. The SRAM clock-to-output is 218 ps in its view, 240 ps derated.

.. list-table::
   :header-rows: 1

   * - Path
     - Budget
   * - record or twiddle read to the first register
     - 240 ps clock-to-output plus the bank mux and wire, of 889 ps
   * - capture add to the SRAM data pins
     - one 32-bit add plus 55 ps setup
   * - accumulator loop
     - one 3:2 row and a 44-bit prefix adder
   * - obs input to the input registers
     - 1,200 ps of 2,000 after the 800 ps input delay
   * - coefficient port register to the pins
     - 666 ps of 1,333 after the 667 ps output delay
   * - coef_ready to the port register's enable
     - 666 ps of 1,333
   * - AXI ports to and from registers
     - 978 ps of 1,778 after 800 ps

Scan
----

Every flop except the two cleared flops of each reset synchronizer is a scan flop (SDFH, which has only an
inverted output, so chains invert). Eight chains run from ``scan_in[7:0]`` to ``scan_out[7:0]``, balanced
within 10 flops. A chain that passes from one clock tree to another goes through a DLL lockup latch (DLLx1,
which placement repair may size up for its load), and no chain ends on the first stage of a synchronizer.
Every clock gate has its test enable on ``scan_en``. The scan check lists the spare flops by name and fails on
any other flop left off a chain.

In shift mode every port is timed against scan_clk with a maximum input and output delay of 2,000 ps, 20% of
the period, and a minimum of 0, as in func, so that a hold check at a port can fail.

Spare cells
-----------

A block placed four times on a chip is mended after tapeout by metal-only changes, so the repair stage places
a grid of spare-cell clusters before any repair, about 1% of the standard-cell area at a pitch of about 30
um. A cluster holds inverters, NAND2, NOR2 and AO22 gates, a buffer and a D flop (DFFHQNx1), with every input
tied off through the cluster's tie cells and every output open. The flop's clock is tied off too, and it is
left off the scan chains. The cells are fixed and marked dont_touch, so that no repair, sizing or placement
moves them. They are counted apart from hold cells and left out of the cell area that the hold share and the
SLVT share divide by. The integration notes list the clusters with their positions.
