Zircon-DPD interface
====================

This page gives what you see at the ports and registers of ``zircon_dpd``, fully enough to verify the block
from outside. The block plan gives the structure behind it.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Meaning
   * - core_clk
     - in
     - 1
     -
     - main clock, 1.125 GHz
   * - core_rst_n
     - in
     - 1
     - async
     - core reset, active low
   * - axi_clk
     - in
     - 1
     -
     - core_clk / 2, edge-aligned with it
   * - axi_rst_n
     - in
     - 1
     - async
     - register port reset, active low
   * - obs_clk
     - in
     - 1
     -
     - observation clock, 500 MHz
   * - obs_rst_n
     - in
     - 1
     - async
     - observation reset, active low
   * - obs_data
     - in
     - 128
     - obs_clk
     - four complex samples, sample j I in [32j+15:32j], Q in [32j+31:32j+16]
   * - obs_valid
     - in
     - 1
     - obs_clk
     - beat is valid
   * - obs_marker
     - in
     - 1
     - obs_clk
     - sample 0 of this beat is sample 0 of a period
   * - tx_clk
     - in
     - 1
     -
     - transmit clock, 750 MHz
   * - tx_rst_n
     - in
     - 1
     - async
     - transmit reset, active low
   * - coef_valid
     - out
     - 1
     - tx_clk
     - a coefficient word is offered
   * - coef_ready
     - in
     - 1
     - tx_clk
     - the predistorter takes the word
   * - coef_index
     - out
     - 5
     - tx_clk
     - coefficient number, 0 to 23
   * - coef_data
     - out
     - 36
     - tx_clk
     - I in [35:18], Q in [17:0], each 18-bit two's complement
   * - s_axi_aw*, w*, b*, ar*, r*
     - 
     -
     - axi_clk
     - AXI4-Lite slave, 16-bit address (awaddr, araddr), 32-bit data, wstrb, 2-bit resp; no AxPROT
   * - irq
     - out
     - 1
     - axi_clk
     - interrupt, high while any enabled status bit is set
   * - scan_clk
     - in
     - 1
     -
     - scan shift clock, 100 MHz
   * - test_mode
     - in
     - 1
     - static
     - high in test: every tree runs on scan_clk, reset synchronizers bypassed
   * - scan_en
     - in
     - 1
     - static
     - high while shifting
   * - scan_in
     - in
     - 8
     - scan_clk
     - chain inputs
   * - scan_out
     - out
     - 8
     - scan_clk
     - chain outputs

A transfer on the coefficient port takes place at a tx_clk edge where coef_valid and coef_ready are both high.
coef_valid, coef_index and coef_data come from registers and stay constant while coef_valid is high and
coef_ready is low. Words leave in the order that the loop writes them.

The observation input is sampled on every obs_clk edge. A beat with obs_valid low is ignored, marker included.

Registers
---------

Addresses are byte addresses. Every register is 32 bits at a 4-byte aligned address. Address bits [1:0] are ignored. Writes honour wstrb
byte by byte. Reserved bits read 0 and ignore writes.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Fields
   * - 0x0000
     - CTRL
     - W
     - [0] START: start a run. Reads 0.
   * - 0x0004
     - STATUS
     - R
     - [0] BUSY, [1] ERROR (the last run stopped on the repeat limit; cleared by START), [12:8] MEASUREMENT
       (0 to 24; stays 24 through the update until the last new coefficient enters the coefficient FIFO, then
       reads 0), [31:16] ITERATION (iterations finished in this run; steps when an update ends)
   * - 0x0008
     - CONFIG0
     - RW
     - [3:0] BIN_COUNT_M1 (bins minus one), [7:4] AVG_LOG2 (a), [12:8] PERTURB_LOG2 (d), [21:16]
       GAIN_SHIFT
   * - 0x000C
     - CONFIG1
     - RW
     - [7:0] SETTLE_PERIODS, [15:8] REPEAT_LIMIT, [31:16] ITERATIONS
   * - 0x0010
     - CONFIG2
     - RW
     - [3:0] BIN_SHIFT, [11:8] SENS_SHIFT
   * - 0x0014
     - IRQ_ENABLE
     - RW
     - [7:0] one enable per IRQ_STATUS bit
   * - 0x0018
     - IRQ_STATUS
     - R, W1C
     - [0] DONE, [1] ERROR, [2] REPEAT, [3] OVERFLOW, [4] PERIOD, [5] OBS_RESET, [6] TIMEOUT, [7] TX_RESET
   * - 0x001C
     - CORR_CYCLES
     - R
     - [15:0] core cycles of the last finished correlation, from its first sample address to the cycle in
       which its last bin is written, counted as in the block plan (Measurement time)
   * - 0x0040 + 4i
     - BIN_INDEX i (i = 0 to 7)
     - RW
     - [10:0] frequency index of bin 2i, [26:16] frequency index of bin 2i+1
   * - 0x0100 + 8j
     - COEF_I j (j = 0 to 23)
     - RW window
     - [17:0] real part of coefficient j, read sign-extended to 32 bits
   * - 0x0104 + 8j
     - COEF_Q j
     - RW window
     - [17:0] imaginary part of coefficient j, read sign-extended
   * - 0x2000 + 0x800t + 8w
     - TWIDDLE t, word w, low half
     - RW window
     - bits [31:0] of word w of table t (t = 0 to 3, w = 0 to 255)
   * - 0x2004 + 0x800t + 8w
     - TWIDDLE t, word w, high half
     - RW window
     - bits [63:32] of word w of table t
   * - 0x4000 + 8n
     - RECORD_I n (n = 0 to 2,047)
     - R window
     - 32-bit I sum of sample n
   * - 0x4004 + 8n
     - RECORD_Q n
     - R window
     - 32-bit Q sum of sample n
   * - 0x8000 + 128m + 8b
     - JACOBIAN_I m, b (m = 0 to 31, b = 0 to 15)
     - R window
     - real part of the word that holds bin b of measurement m (bank b mod 4, address 4m + b / 4)
   * - 0x8004 + 128m + 8b
     - JACOBIAN_Q m, b
     - R window
     - imaginary part of that word

Values above the field's range are kept as written but used as follows: AVG_LOG2 above 8 acts as 8,
PERTURB_LOG2 above 16 acts as 16. A REPEAT_LIMIT of zero stops on the first failed capture. Any other address
in 0x0000 to 0xFFFF answers DECERR, and a write to a read-only register or window answers SLVERR with no
effect. STATUS and IRQ_STATUS writes other than the W1C bits have no effect and answer OKAY.

Measurement 0 holds the baseline bins, and measurement m (1 to 24) the sensitivity column of coefficient m - 1,
as the block plan defines them. Jacobian words of measurements 25 to 31 are the unused bank words. A run writes only the words of bins below N of
measurements 0 to 24.

Twiddle table format
~~~~~~~~~~~~~~~~~~~~

Word w holds cos(2w) in [15:0], sin(2w) in [31:16], cos(2w+1) in [47:32] and sin(2w+1) in [63:48], each a
16-bit two's-complement value of the angle 2 pi r / 2048 for phase r. The host fills the tables before the
first run, usually with round(32767 cos) and round(32767 sin).

A write of a low half updates the enabled bytes of the 64-bit staging register and nothing else. A write of a
high half updates the enabled bytes of the staging register's upper 32 bits and then writes the whole staging
register to word w of all four tables. To load word w, write its low half and then its high half. A read of a
low or high half reads word w of table t. The staging register is cleared by the AXI reset.

Interrupt
~~~~~~~~~

IRQ_STATUS bits are set by events and cleared by writing 1. ``irq`` is high while any bit of IRQ_STATUS AND
IRQ_ENABLE is set.

.. list-table::
   :header-rows: 1

   * - Bit
     - Set when
   * - DONE
     - a run ends, normally or with an error
   * - ERROR
     - a run stops because a measurement failed more than REPEAT_LIMIT times
   * - REPEAT
     - a capture failed and is repeated, or a failed capture stopped the run
   * - OVERFLOW
     - an entry that was dropped for a full FIFO reached a capture
   * - PERIOD
     - a capture saw a period of other than 512 entries or a missing marker
   * - OBS_RESET
     - the observation reset was seen during a settle or a capture
   * - TIMEOUT
     - no marker came for 8,192 core cycles during a settle or a capture
   * - TX_RESET
     - the transmit reset ended and the 24 coefficients were written again into the coefficient FIFO (they
       may still wait at the port)

Normal operation
----------------

#. Fill the twiddle tables.
#. Write BIN_INDEX, CONFIG0 to CONFIG2 and IRQ_ENABLE, and the starting coefficients.
#. Write CTRL.START. STATUS.BUSY reads 1 from the first read after the write response.
#. The block writes the 24 coefficients, then runs ITERATIONS iterations of 25 measurements and an update.
#. DONE is set and BUSY falls once the run's last coefficient word has left the port. The coefficients and the Jacobian banks can then be read.

Configuration is copied at START. Writes to CONFIG0 to CONFIG2 and BIN_INDEX during a run change the registers
and take effect at the next START. A START during a run is ignored.

Word order at the coefficient port
----------------------------------

For one run the words are, in order:

#. coefficients 0 to 23 as held in the registers,
#. for each iteration: before measurement 1, coefficient 0 perturbed; before measurement m (2 to 24),
   coefficient m - 2 restored and then coefficient m - 1 perturbed; after measurement 24, coefficient 23
   restored; after the update, coefficients 0 to 23 with their new values.

A perturbed word differs from the register only in its real part, moved by 2^d toward zero (subtracted when
the real part is zero or more). ITERATIONS of zero sends only the first 24 words.

The settle of a measurement starts only when every word written before it has left the port. So if
coef_ready is held low, the loop waits, and no capture of that measurement uses samples from before the words
were taken. The first of the SETTLE_PERIODS markers may open a period that began just before the last word was
taken, so SETTLE_PERIODS - 1 whole periods of the new coefficients are certain.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - Register write and read in the same cycle
     - The write is served first. Accesses are served one at a time.
   * - Window read of the record or Jacobian banks during a run
     - Waits for a cycle that the engine leaves free, then returns the word at that moment. Order against
       the engine's own write to that word is free. A record read during a correlation waits until the
       correlation ends, because it shares the correlation's read path.
   * - Window read of a twiddle table during a correlation
     - Waits until the correlation ends.
   * - Twiddle window write during a run
     - SLVERR, no effect on the staging register or the tables.
   * - Coefficient write during a run
     - SLVERR, no effect.
   * - Coefficient read during a run
     - OKAY with the register's value at that moment.
   * - START while BUSY
     - Ignored.
   * - Configuration write during a run
     - Taken into the register, used at the next START.
   * - coef_ready low for longer than the settle
     - The loop waits. The settle counts from the moment the FIFO is empty.
   * - FIFO full during a capture
     - The beat is dropped, the capture fails, OVERFLOW and REPEAT are set, and the capture is repeated.
   * - FIFO full outside a capture
     - The beat is dropped with no report. It cannot happen with a running core_clk, since the read side
       drains faster than the input fills.
   * - Early marker, missing marker
     - The capture fails, PERIOD and REPEAT are set, and the capture is repeated.
   * - Markers stop arriving
     - After 8,192 core cycles without a marker in a settle or capture, TIMEOUT and REPEAT are set and the
       settle or capture is repeated, up to REPEAT_LIMIT.
   * - IRQ_STATUS event and a W1C write of the same bit in the same cycle
     - The bit stays set.

Resets
------

Each reset must be held low for at least 20 ns. The resets may be asserted and released in any order and at
any time, alone or together.

.. list-table::
   :header-rows: 1

   * - Reset alone
     - Effect
   * - core_rst_n
     - The run stops with no DONE. The record, tables and Jacobian banks keep their contents (not reset),
       coefficients return to zero, both FIFOs are cleared, so coefficient words in flight are lost and
       coef_valid falls within three tx_clk edges. Window accesses already accepted end with SLVERR, and new
       window accesses answer SLVERR at once with no effect, the twiddle staging register included, while
       register accesses go on. Registers on axi_clk keep their values except that STATUS reads 0. After the reset ends, a START writes all 24 coefficients first.
   * - axi_rst_n
     - The register file returns to its reset values (all zero), the AXI ready and valid outputs are low
       while in reset, and irq is low. A window access in progress is abandoned on both sides, so the first
       access after the reset starts clean. A running loop goes on with its copied configuration, and its
       events are lost while the register file is in reset.
   * - obs_rst_n
     - Beats are ignored while in reset. The capture FIFO is cleared on both sides. A settle or capture in
       progress fails with OBS_RESET and REPEAT and is repeated. While the reset stays asserted, the repeat
       sees no marker and fails with TIMEOUT and REPEAT every 8,192 core cycles until REPEAT_LIMIT stops the
       run. A settle or capture that begins while the reset is asserted may report OBS_RESET or only
       TIMEOUT.
   * - tx_rst_n
     - coef_valid is low within three tx_clk edges and stays low while in reset. The coefficient FIFO is
       cleared, so words in it are lost. After the reset ends, the block writes all 24 coefficient registers
       again and sets TX_RESET. A running loop abandons its measurement and restarts the iteration at
       measurement 0 after that resend. A transmit reset during the update lets the update finish, and the
       resend carries the new coefficients before the next iteration. During an error stop, the resend is
       followed by ERROR and DONE.

If the core reset is still seen when the transmit reset ends, nothing is resent and TX_RESET stays clear.

No port accepts a transfer while the logic behind it is in reset: while the AXI reset or the core reset is
seen in axi_clk, the register port or its windows answer as above; while the observation reset is seen in
obs_clk, beats are not written; while the transmit reset is seen in tx_clk, coef_valid is low. A raw reset is
seen within three edges of the domain's clock, and the logic leaves reset on the fourth edge after release.
An access in the first cycle after that is served normally.

Reset values: every register field is 0, so a START after reset with nothing written runs one bin (bin 0 at
frequency index 0) with no averaging, d = 0, no settle, a repeat limit of 0 and zero iterations, which sends
the 24 zero coefficients and ends.
