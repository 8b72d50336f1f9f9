Run 012: sign-off of release 1.0
================================

Run 012 is the clean sign-off run of commit 2ad72a5, which became release 1.0. It built the frozen RTL
(commit 97e0174) from a fresh clone with ``SIGNOFF_ARGS=--record make signoff THREADS=4``, from an empty
build folder, and ran without a stop from synthesis to the last project check (20:48 to 00:48, four hours). The
commit keeps run 010's flow for every stage up to the final database, with the scan order off and the
lockup latches free to size, and adds the committed hand-off views in ``views/``, which sign-off's rebuilt
check compares with the views that the run builds.

Result
------

.. code-block:: text

   PASS  rebuilt      6 of 6 items passed, 0 s
   PASS  goals        3 of 3 items passed, 0 s
   SIGNOFF PASS zircon_dpd: 29 passed; not applicable: frozen, antenna, levels, faults, record

The rebuilt check compared the three Liberty views, the LEF and the two SDC files in ``views/`` with those
that ``make views`` wrote in the run, and all six were equal byte for byte. Every project check passed
(floorplan, scan flush of 8 chains, 1,098 reset-unknown checks, clock tree, hold repair, hold margin, design
shares), and each failing demonstration failed as intended. ``runs/signoff.csv`` came out unchanged. The
bench's six runs took 46 s of CPU in the run, against sign-off's 40 s (a note, not a failure).

The release's hold-margin check still had the shift blind spot (``shift_hold_check.rst``) and read +12.0 ps
in shift at FF. The check of commit 8950145, run on run 012's final database afterwards, reads +30.3, +17.6
and +7.4 ps at SS, TT and FF in both modes, as sign-off does (``run012_hold_margin_shift_fixed.txt``).

Stage times at four threads (the detailed route at fourteen): synthesis to repair 15 minutes, global route 43 (its func session 41),
detailed route 89, ECO to GDS 8, views 17, sign-off and project checks 69.

Repeatability
-------------

The run repeats run 010, which was interrupted once, at the same thread count. The databases of the two runs
were compared byte for byte:

.. list-table::
   :header-rows: 1

   * - Stage
     - Run 012 against run 010
   * - synthesis netlist, floorplan, scan, placement, tree (``5_cts.odb``)
     - identical
   * - repair (``6_repair_func.odb``, ``6_repair.odb``)
     - one cell's orientation differs: optimize_mirroring mirrored 23,811 instances against 23,812, and
       g_lane[0].u_lane/u_mac_i/u_adder/g_level[0].g_bit.g_node[39].u_generate (AND2x2) is R0 against MY
   * - global route (``7_groute.odb``)
     - differs as a file; every rebalance, timing and repair line of both sessions' logs is identical
   * - detailed route, ECO, final (``8_route.odb``, ``9_eco.odb``, ``final.odb``)
     - identical
   * - hand-off views in ``views/``
     - identical, byte for byte, to the committed files

The mirroring step breaks a tie differently from one run to the next. The difference had gone by the
detailed route, so every figure of run 010 holds for run 012, and the README and the
integration notes give them as run 012's.

Not checked
-----------

The run was not repeated a third time, so how often the mirroring tie changes a later stage is not known.
