Zircon-DPD verification
=======================

Zircon-DPD is checked against a bit-exact reference model written in Python from the block plan and the
interface document. The model computes every value that the block makes visible: the coefficient port words
of a run, the coefficients, the Jacobian banks and the record after the run. A case generator runs the model
on a set of scenarios and writes those values as hexadecimal files under ``tests/cases/``. The SystemVerilog
testbench drives the block with the same integer plant and compares what it reads back with those files.

Reference model
---------------

The model is ``model/zircon_model.py``. It uses plain Python integers, so every width and rounding is
written out, and it raises an error where a value leaves the width that the block plan gives it.

.. list-table::
   :header-rows: 1

   * - Step
     - Model function
     - Arithmetic
   * - Capture averaging
     - ``accumulate_record``
     - first period written sign-extended, later periods added in 32 bits
   * - Rounding to 16 bits
     - ``round_record``
     - (sum + 2^(a-1)) >> a, and the sum itself when a is 0
   * - Table fold
     - ``fold``
     - word p[8:1], half p[0], quadrant p[10:9], negation in 17 bits
   * - Correlation
     - ``correlate``
     - acc_I += xI c + xQ s, acc_Q += xQ c - xI s, 44-bit accumulators
   * - Bin rounding
     - ``round_bin``
     - (acc + 2^11) >> 12
   * - Jacobian column
     - ``sensitivity``
     - s_j (b_j - b0) in 32 bits
   * - Reduction
     - ``reduce``
     - (v + 2^(s-1)) >> s, saturated to 18 bits
   * - Gradient
     - ``gradient``
     - sum over the bins of conj(J') b0'
   * - Step
     - ``step``
     - sat18(c - (g >>> GAIN_SHIFT)), I and Q separately
   * - Perturbation
     - ``perturb``
     - real part moved by 2^d toward zero, s_j = -1 when the real part is 0 or more
   * - Loop
     - ``Engine.run``
     - the coefficient port word order of the interface document

The reduction adds its rounding half at full width, as the hardware's 33-bit add does. A sensitivity can
reach 2^31 - 2^15 (2,147,450,880) in magnitude. The coefficient registers hold
the unperturbed values. The perturbation is applied only to the word that goes to the port, and the step
starts from the register.

The model runs each measurement as one plant period repeated 2^a times. In a clean run every captured
period sees the same coefficients, because the settle waits for the coefficient FIFO to empty and then for
a marker, and the capture starts at the marker after that. The averaged record is therefore 2^a times the
period and rounds back to it exactly. The rounding itself is checked on its own in the model's tests.

Plant
~~~~~

The plant stands for the predistorter, the power amplifier and the observation receiver. It is integer and
bit-exact, so the bench and the model produce the same samples.

The sine table S[r] (r = 0 to 2,047) holds cos = round(32767 cos(2 pi r / 2048)) and sin likewise. The
current coefficients c_j start at zero and each word accepted on the coefficient port replaces c_index. At
the first beat of each period the plant computes the spur amplitudes

    A_k = s_k + ((sum over j of H[k][j] c_j) >>> P)

with complex integer products and 64-bit sums, and holds them for the period. Sample n of the period is the
two tones plus the 16 spurs.

    main_I = (T C(f1) + T C(f2)) >>> 15, main_Q = (T S(f1) + T S(f2)) >>> 15

    spur_I = (Ar C(fk) - Ai S(fk)) >>> 15, spur_Q = (Ar S(fk) + Ai C(fk)) >>> 15

    x = sat16(main + sum of the spurs), I and Q separately

Here C(f) and S(f) are the table entry at (f n) mod 2048. Hold every plant value in 64 bits. In the rails
scenario a spur amplitude reaches 63,249, so Ar C - Ai S needs more than 32 bits.

Four samples make a beat, and the marker is on the beat that carries sample 0. The period counter advances
only on valid beats, so a bench that inserts idle beats or corrupts markers still sends the next sample on
the next valid beat.

Plant choice and convergence
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The tones are at frequency indices 301 and 331 with T = 10,000, so the two-tone peak is 19,979. The 16 spurs
sit on intermodulation and harmonic frequencies of the pair, and their magnitudes add up to 4,142, so even
with every spur in phase a sample stays below 26,000.

.. list-table::
   :header-rows: 1

   * - Bins
     - Frequency indices
     - Magnitude of s_k (LSB)
   * - third-order intermodulation
     - 271, 361
     - 600, 540
   * - fifth-order intermodulation
     - 241, 391
     - 300, 260
   * - seventh-order intermodulation
     - 211, 421
     - 150, 130
   * - ninth-order intermodulation
     - 181, 451
     - 80, 70
   * - second harmonics and the sum
     - 602, 632, 662
     - 400, 350, 300
   * - third harmonics and sums
     - 903, 933, 963, 993
     - 200, 180, 170, 160
   * - image of the first tone
     - 1747
     - 250

The spur phases and the matrix phases follow fixed fractional sequences in ``model/gen_cases.py``. P is
16. Row k of H is a row of the 24-point DFT, with a phase per row and per column and a row scale r_k between
0.85 and 1.15, so that the magnitude of H[k][j] is 2^16 r_k / 56 (1,001 to 1,281). The rows are orthogonal,
so every spur is nulled independently and each converges at a rate set by its own r_k.

A spur of amplitude A reads as A x 2^14 in its bin. Write h = H / 2^P for the spur change per coefficient LSB.
A sensitivity column then stores about 2^(14+d) h, and an update moves the spurs by

    A' = A - mu h h^H A, mu = 2^(28 + d - SENS_SHIFT - BIN_SHIFT - GAIN_SHIFT)

Because the rows are orthogonal, h h^H is diagonal with entries 24 r_k^2 / 56^2. With d = 12, SENS_SHIFT 4,
BIN_SHIFT 7 and GAIN_SHIFT 22, mu h h^H is 0.98 r_k^2, between 0.71 and 1.30. Each spur therefore shrinks by
a factor of at most 0.30 per iteration, and the total spur power falls by more than ten times.

The same settings keep every value inside its range in the workload scenario.

.. list-table::
   :header-rows: 1

   * - Value
     - Largest in the workload
     - Range
   * - sample, any period of the run
     - 20,614
     - 32,767
   * - baseline bin reduced by BIN_SHIFT
     - 68,863
     - 131,071
   * - sensitivity reduced by SENS_SHIFT
     - 81,987
     - 131,071
   * - coefficient
     - 9,326
     - 131,071

The model counts saturated samples, reductions and steps, and its tests require none in the workload.

.. list-table::
   :header-rows: 1

   * - Iteration
     - Spur power (sum of abs(b0)^2, >> 20)
     - RMS spur amplitude (LSB)
   * - 0 (starting coefficients)
     - 363,957,597
     - 298.1
   * - 1
     - 7,368,147
     - 42.4
   * - 2 (after the run)
     - 321,884
     - 8.9

The last row is the baseline that the final coefficients would give. The model computes it, since the run
ends before another measurement.

Scenarios
~~~~~~~~~

Every scenario uses the plant above, SETTLE_PERIODS 1, d = 12, SENS_SHIFT 4 and BIN_SHIFT 7.

.. list-table::
   :header-rows: 1

   * - Scenario
     - N
     - a
     - Iterations
     - GAIN_SHIFT
     - REPEAT_LIMIT
     - Starting coefficients
   * - workload
     - 16
     - 1
     - 2
     - 22
     - 3
     - all zero
   * - short
     - 4
     - 0
     - 1
     - 22
     - 3
     - spread within +/-4,000
   * - partial3
     - 3
     - 0
     - 1
     - 22
     - 3
     - spread within +/-4,000
   * - partial6
     - 6
     - 0
     - 1
     - 22
     - 3
     - spread within +/-4,000
   * - rails
     - 4
     - 0
     - 1
     - 18
     - 3
     - at and near the rails
   * - errorstop
     - 4
     - 0
     - 1
     - 22
     - 1
     - spread within +/-4,000

In rails, coefficients 0 to 3 have real parts +131,071, -131,072, 0 and -1, and every other part is within
64 of a rail. The spurs then clip the samples, the reductions saturate and 16 steps saturate, and the
perturbation moves each rail value toward zero. GAIN_SHIFT is 18 there so that steps overshoot the rails.

In errorstop the bench stops the markers from the moment it accepts the word that perturbs coefficient 4,
the last word before measurement 5. The settle or capture times out twice, which exceeds the REPEAT_LIMIT
of 1, and the loop restores coefficient 4 and stops with ERROR. No capture of measurement 5 starts, so the
record keeps the capture of measurement 4.

Files
~~~~~

Every file starts with the line ``// generated by model/gen_cases.py, do not edit`` and then holds one
hexadecimal value per line, fixed width, two's complement where signed. Record and Jacobian words are
{Q, I} as in the banks, and coefficient words are {I, Q} as on the port.

.. list-table::
   :header-rows: 1

   * - File
     - Lines
     - Contents
   * - ``sine.hex``
     - 2,048
     - {sin, cos} of the plant's sine table, 8 digits
   * - ``twiddle.hex``
     - 256
     - quarter-wave twiddle words in the interface document's format, 16 digits
   * - ``<scenario>/plant.hex``
     - 820
     - f1, f2, T, P, then fk, s_k real and imaginary for 16 bins, then H[k][j] real and imaginary (k outer), 8 digits
   * - ``<scenario>/regs.hex``
     - 60
     - {address, data} of CONFIG0 to CONFIG2, BIN_INDEX 0 to 7, IRQ_ENABLE and the 48 coefficient registers, 12 digits
   * - ``<scenario>/port.hex``
     - words of one clean run
     - {index, I, Q} coefficient port words, 11 digits
   * - ``<scenario>/coefs.hex``
     - 24
     - {I, Q} coefficients after the run, 9 digits
   * - ``<scenario>/jacobian.hex``
     - 25 N
     - {Q, I} of JACOBIAN m, b for m = 0 to 24 and b below N (m outer), 16 digits
   * - ``<scenario>/record.hex``
     - 2,048
     - {Q sum, I sum} of the record after the run, 16 digits
   * - ``<scenario>/spur.hex``
     - iterations + 1
     - baseline spur power of each iteration and after the run, 16 digits
   * - ``<scenario>/meta.hex``
     - 4
     - N, AVG_LOG2, ITERATIONS, stop measurement (0x1F for none), 8 digits

The record after a run is the capture of measurement 24 of the last iteration. In errorstop it is the
capture of measurement 4, and only Jacobian rows 0 to 4 are defined. The generator writes the other rows as
zero, and the bench compares rows below the stop measurement only. The stop port sequence ends with the word
that restores coefficient 4.

Running the model
~~~~~~~~~~~~~~~~~

You regenerate the cases after any change to the model or the scenarios, and commit the files with it::

    python3 model/gen_cases.py
    python3 model/gen_cases.py --check
    python3 -m pytest tests/test_model.py

``--check`` compares the generated text with ``tests/cases/`` and writes nothing. It lists every stale file
and exits with 1. The generator is deterministic, so running it twice gives the same bytes.

The model's tests check the fold against math.cos for all 2,048 phases, the multiply-accumulate against a
direct complex sum, the rounding and saturation edge cases of the record, the bins, the reductions and the
step, the perturbation at both rails and at 0 and -1, the word order of a run and of an error stop, that
the workload's spur power falls in every iteration without saturation, and that ``tests/cases/`` is up to
date. The up-to-date and convergence checks are also run once on a deliberately bad input to show that
they fail.

Bench runs
----------

The testbench is ``tb/zircon_dpd_tb.sv``. It loads ``twiddle.hex`` and a scenario's ``regs.hex`` over AXI,
writes START, runs the plant from ``plant.hex`` and ``sine.hex``, and compares the port words, COEF,
JACOBIAN and RECORD windows with the scenario's files. You select a run with ``+test=NAME``.

Sign-off allows twelve runs, and they repeat many times under gate simulation and mutants, so the
scenarios are folded into nine runs. Together they take about 43 s of CPU, nearly all of it spent
evaluating the block: 41.6 s for the first six, as the run record Bench CPU time explains, and under a second
for each of the last three.

.. list-table::
   :header-rows: 1

   * - Run
     - Scenario
     - What it checks
   * - ``test=workload``
     - workload
     - the sustained loop end to end, all 168 port words, the Jacobian, coefficients and every fifth record
       sample (all eight record banks), the spur power of each iteration, the measurement time, and a second
       START stopped by core_rst_n in the second averaged period, after which record reads in every bank are
       answered with one period's sum or two
   * - ``test=resets``
     - short
     - each reset alone in mid-traffic with the outcome of the interface document, an access in the first
       cycle after each reset ends, and tx_rst_n while words wait in the FIFO (resend of all 24, TX_RESET,
       restart at measurement 0)
   * - ``test=reset_length``
     - rails
     - each reset at its 20 ns minimum, alone and together, from a random start and in each cycle of a FIFO
       transfer, then the rails scenario (perturbation at the rails, saturation of the reductions and step)
   * - ``test=capture_errors``
     - partial6
     - early and missing markers, a forced drop with obs_clk run faster, the observation reset during a
       capture, each repeated with its IRQ_STATUS bits, a long idle stream before a capture with no overflow,
       and a partial second group, ending with the model's coefficients
   * - ``test=windows``
     - partial3
     - twiddle loads in address and reverse order read back, window reads during a run, SLVERR and DECERR
       answers, strobes, W1C and irq, fewer bins than lanes, and coef_ready held low at random and for
       longer than a settle with the port sequence unchanged
   * - ``test=error_stop``
     - errorstop
     - markers stop, TIMEOUT and the stop on the repeat limit with ERROR, REPEAT and DONE, the perturbed
       coefficient restored before ERROR, and a restart whose baseline uses the restored value
   * - ``test=obs_reset_hold``
     - errorstop, 1 bin
     - obs_rst_n asserted in the period after the first settle marker of measurement 1 and held: OBS_RESET and
       REPEAT, TIMEOUT and REPEAT 8,192 to 8,224 core cycles later and again after as long, then the stop on
       REPEAT_LIMIT 2 with the restore word, ERROR and DONE, and measurement 0 of a new run after the release
   * - ``test=obs_reset_settle_start``
     - errorstop, 1 bin
     - coef_ready held low on the last word before measurement 1 while obs_rst_n asserts, so the settle begins
       in reset: TIMEOUT and REPEAT 8,192 to 8,224 core cycles after the word is taken, with or without
       OBS_RESET, then the stop on REPEAT_LIMIT 1 with the restore word, ERROR and DONE
   * - ``test=repeat_timing``
     - errorstop, 1 bin
     - where a failed settle and a failed capture resume, by time at the port: a 20 ns obs_rst_n pulse in the
       settle of measurement 1 must be followed by SETTLE_PERIODS markers again before the capture (6,652 to
       7,936 core cycles from the release to the next word), and an early marker in the capture of
       measurement 2 by a new capture at the next marker with no settle (3,199 to 4,480 core cycles)

Assertions in the bench hold the port rule of the interface document: no AXI handshake and no coefficient
transfer from the fourth edge after a reset asserts through the fourth edge after it releases.

Two cases of the held observation reset are not tested. A timeout that the settle's own timer raises in the
cycle that the hold begins is not counted a second time, and no run reaches that cycle. A reset released in
the cycle that the hold's timer expires restarts the settle, which then fails at once on that timeout and
uses one repeat, since 8,192 cycles did pass without a marker. No run reaches that cycle either.

Three behaviours cannot be seen at the ports and are checked only through their effects. Beats ignored
during the observation reset, and a beat in the first cycle after it, show only through the repeat count and
the final coefficients. An IRQ_STATUS event meeting a W1C write in the same cycle cannot be timed from
outside.

Mutants that survived
~~~~~~~~~~~~~~~~~~~~~

The first draw of sign-off's mutants (seed 0) caught 46 of 50 on the RTL of commit 1ae42b2 and again on the
bench of commit 223aee0, above both of sign-off's bars. A survivor in ``axi_regs`` was caught once the master
changed its address and data after each handshake, and one in the capture adder took its place. With the
checks in the table below, the same draw catches 48 of 50, all 30 drawn over all modules and 18 of the 20 in
control logic. With the RTL frozen at 212e040, the draw takes the condition that sends a failed settle to the
wait for the observation reset and a failed capture straight to a new capture; inverted, it survived the
eight runs of that commit, which check events and results but not when a repeat resumes, and
``test=repeat_timing`` catches it. The two that survive change nothing that the interface document defines, and the table gives
the reason.

.. list-table::
   :header-rows: 1

   * - Place
     - Mutant
     - Outcome
   * - ``compressor_brent_kung_adder.sv`` line 123
     - one prefix node of the capture adder for sample 2, Q, stuck at 0 (sum bit 26)
     - Caught by ``test=workload``. The carry into bit 26 comes from adding two negative samples, which only
       the workload's averaging does. The run reads every fifth record sample, so every sample slot and bank
       is compared, where every fourth sample would compare one slot only.
   * - ``capture_accumulate.sv`` line 231
     - the record read made on every pop, also outside a capture
     - Caught by ``test=workload``. A capture cut by core_rst_n in its second averaged period leaves the read
       request on, so a record window read of that bank half is never answered. The run reads eight
       neighbouring record samples after such a reset and fails when a read gets no response.
   * - ``capture_accumulate.sv`` line 237
     - the reset of the write-back pipeline lost
     - Not caught, and no test is added. Up to two record writes in flight when core_rst_n asserts still
       complete. Which record words a core reset leaves written depends on how far the capture had come when
       the reset was seen, and the interface document leaves both the crossing latency and the three edges
       before a reset is seen free. The mutant therefore looks like a reset seen one entry later.
   * - ``jacobian_unit.sv`` line 80
     - the measurement number stored in every cycle
     - Not caught, and no test is added. A Jacobian write goes to another row only if the measurement number
       changes within the three core cycles between a lane result and its write. The loop changes it only
       after the bins are written, at a START while idle, at a core reset, which clears the write pipeline as
       well, or after the 24 words that follow a transmit reset, long after the lanes have delivered their
       last result. No input sequence reaches the mutant.

Measurement time
~~~~~~~~~~~~~~~~

The workload run reads CORR_CYCLES after the run, whose last correlation is a 16-bin one, and prints
``FIGURE measure_cycles N``. The sequencer counts from the cycle in which it issues the first sample address
through the cycle in which the macros write the last bin, both included. In the block plan's pipeline the
last address is issued in cycle 8,191 and the last bin is written in cycle 8,204, so the count is 8,205
against the goal of 8,224.

Layout checks
~~~~~~~~~~~~~

Besides sign-off, the project's own checks read what the flow has built and never start a stage. You run them
all with ``make checks``, or one at a time by its target. Each check fails when its input is missing or cannot
be read, and each has a ``_fails`` target that shows it failing on a bad input from ``tests/cases/``.

.. list-table::
   :header-rows: 1

   * - Target
     - What it checks
     - Bad input in its ``_fails`` target
   * - ``check_floorplan``
     - utilization, keep-out, pin sides, macro placement and routing layers after placement, and the scan
       chains of the newest database with its chain list: balance, lockups, coverage, and no flop off the
       chains but the reset synchronizers' cleared flops and the spare flops with their clocks tied off,
       which it names
     - a placed design with one fault of each kind, and the newest database with a chain cut, a plain flop
       off the chains and a flop named like a spare with a live clock
   * - ``check_scan_shift``
     - a pattern flushed through every scan chain of the netlist
     - a netlist with one chain cut
   * - ``check_reset_unknown``
     - four-state simulation of the RTL through reset, with no unknown output
     - an AXI register file with one output left unreset
   * - ``check_clock_tree``
     - insertion of at most 350 ps and skew of at most 80 ps per domain at SS, TT and FF, SRAM pins included,
       and a lead of at least 0 ps at FF for each SRAM clock pin over its wrapper's input registers. The lead
       of every macro is listed. The axi_clk and core_clk mean insertion difference is reported per corner
       and not judged. A second session times shift with scan_en free on the same extraction: insertion from
       scan_clk's pin and skew per tree at SS, TT and FF, against the same limits, with the sinks of each
       tree equal to func's.
     - three delay cells ahead of one SRAM clock pin, and the shift session with scan_en held at 1
       (``check_clock_tree_shift_fails``), which loses the gated registers and SRAM pins
   * - ``check_hold_repair``
     - hold-repair cells by path class, each cell split equally among the classes it serves, with class rows
       that add up to the total. Spare cells are reported on a line of their own and left out of the cell
       area. Hold cells must take at most 6.0% of it and the scan-shift class at most 274.8 um2.
     - a hold buffer that drives nothing (``check_hold_repair_fails``), a report whose rows add up to
       more cells than its total (``check_hold_repair_sums_fails``), and release 1.0's report, which misses
       both goals (``check_hold_repair_target_fails``)
   * - ``check_hold_margin``
     - worst hold slack of at least 5 ps in func and shift mode at SS, TT and FF, from the final database and
       parasitics, one corner per OpenROAD session
     - the final database with one hold cell taken out of a short path at FF
   * - ``check_design_shares``
     - hold cells under 10% of cell area, SLVT under 28% of cells, both without spare cells, and a lockup
       latch wherever a chain changes clock tree
     - delay cells added and a lockup latch removed

The hold margin check reports the worst path of each mode and corner in ``reports/hold_margin.txt``. On run 009
it fails, with func at FF at 4.1 ps and shift at FF at 0.7 ps, the same figures as run 009's sign-off.
