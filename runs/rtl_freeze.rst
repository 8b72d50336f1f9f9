RTL freeze
==========

The RTL is frozen at commit 212e040 (four lanes, 57,639 cells at synthesis in run 019). It differs from the
first freeze, commit 97e0174 (57,648 cells, runs 002 to 018 and release 1.0), only in the sequencer: the
marker timeout now runs while a settle that failed on the observation reset waits for that reset to end,
so a reset held without end reaches the repeat limit instead of stopping the run. Two bench runs
(``test=obs_reset_hold`` and ``test=obs_reset_settle_start``) fail on the first freeze and pass on this one.
The outline is unchanged. A later change to ``rtl/`` needs its reason from a report, a review finding or a
failing test, named in its commit and in the run record that follows it.

Outline
-------

The outline is the one that 54% starting utilization gave (``flow/size_die.py`` on the synthesis of that
commit, run 003), with the bottom row left empty so that every VSS rail reaches the grid (run 005).

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - Die
     - 222.912 x 146.880 um (origin at 0, 0)
   * - Core
     - the whole die, 32,741.3 um2, rows from y = 0.270 um
   * - Keep-out
     - 36 x 36 um at the south-west corner, no cells and no wires
   * - Utilization
     - 53.3% at the floorplan, 56.4% after placement, 59% after global route (run 006); 59.7% routed, as the
       sign-off run of run 008 measured it
