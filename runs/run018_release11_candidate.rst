Run 018: first full run of release 1.1's flow
============================================

Run 018 is the first ``make signoff`` of release 1.1's whole flow from an empty build folder. It started
from a fresh clone of commit 513149d (the deferred port budgets and the ECO's setup floor) with
``SIGNOFF_ARGS=--record make signoff THREADS=4`` at 16:31, built the frozen RTL (commit 97e0174) and ran
without a stop to the ECO stage, where the detailed router stopped on a pin without access point (below).
The ECO stage was mended in commit ca85123 and the run was resumed from the ECO stage at 19:37 with
``make signoff_built`` in the same clone at that commit, which changes no input of the earlier stages. It is
a candidate, not the release: its hand-off views cannot equal the committed ones (release 1.0's), so
sign-off's rebuilt check fails in it by construction; the views are to be committed from this flow and
rebuilt equal in the release run.

Stages up to detailed route
---------------------------

Stage times at four threads (detailed route at fourteen): synthesis to the end of the repair stage's shift
session 17 minutes (16:31 to 16:48), global route 20 minutes (its func session 18), detailed route 76 minutes.
The global-route stage was less than half of run 012's 43 minutes, since its func hold repair inserted 744
buffers (708 endpoints) now that the SI pins are left to the shift session.

Every SRAM lead at FF at the first global route, before any trim, was 7.9 ps or more (record bank 5 the
least; banks 4 to 7, which the tap buffers feed, 22.6, 7.9, 25.4 and 16.3 ps), as in trial 015, whose
placement run 018 repeats up to the tree.

The port budgets were set on each session's own parasitics (``ports:`` lines of the logs). In the
global-route shift session the scan_in paths now showed before its repair::

   ss   hold         8.9          0.0         0
   tt   hold        -1.6         -1.6         1
   ff   hold       -13.2        -23.0         3

and the session's repair (208 cells at a 12 ps margin) left shift hold at +33.4 / +20.0 / +12.0 ps at SS /
TT / FF. The func session ended at setup +25.1 ps at SS and hold +37.6 / +25.7 / +15.1 ps; 64,915 cells,
19,422 um2 (59%).

Hold cells inserted by stage (the flow's own counts; the classes come from the project's check below): repair
stage func 2,874, its shift session 553, global route func 744, its shift session 208.

Detailed route and the ECO
--------------------------

Detailed route ended with 0 violations. On the ECO stage's extraction before the ECO::

   timing: ss   setup        6.9          0.0         0
   timing: ss   hold        31.2          0.0         0
   timing: tt   hold        17.0          0.0         0
   timing: ff   hold         3.9          0.0         0
   eco: 8 endpoints over all corners have setup under 20.0 ps or hold under 5.0 ps before the ECO

Detailed route took 18.2 ps of setup at SS, as in trial 015 (18.1). The endpoints under 20 ps at SS were
``u_record/sample_i[15]`` from ``u_sequencer/avg_log2[0]`` (+6.9 ps), trial 015's lane 1 path from
``sin_fifth[1]`` (+9.5 ps), two lane 1 ``u_mac_i`` rows from ``cos_fifth[11]`` (+11.5, +15.1 ps) and three
more ``sample_i`` bits (+17.5 to +18.8 ps). Hold at FF under 7 ps: ``u_update/partial_real[0]`` SI (+3.9
ps) and two more at +5.5 ps. The ECO swapped three cells' threshold flavour for setup and inserted three
hold buffers, and six nets went back to the router.

The router then stopped seven minutes into its first pass::

   [ERROR DRT-1231] Pin g_lane\[0\].u_lane/u_mac_i/carry_row\[22\]$_DFF_P_/SE does not have access point
   Error: eco.tcl, 164 DRT-1231

The pin's net was not among the six. The ECO keeps the wires of untouched nets, and this one ended at a pin
that had lost its access point beside the changed cells. Commit ca85123 has the stage read the router's log
when it stops, take the wires off the net of each pin that DRT-1231 names, and route again, up to four
attempts; any other error still stops it.

The resumed ECO
---------------

(to come: the resumed ECO's attempts, its routed figures, the final stage, the views, sign-off and the
project checks)
