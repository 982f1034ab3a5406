Runs
====

Every run below is of ``isu_subcore``, with the flow in
``flow/isu_subcore`` and the commands of the top-level ``Makefile``, on four
threads up to r04 and on eight from r05. Timing is at the SS corner with 5%
derates and 33 ps of setup uncertainty, from ``constraints/isu_subcore_func.sdc``,
and hold is the worse of SS and FF. Before the clock tree the clocks are ideal,
so hold figures are not meaningful there. Up to global route the parasitics are
the flow's estimates. Where a stage was stopped, the figures are those at the
stop.

===== ============================ ========= ========= ============ ========== ===== =============== ================= ===========
Run   Stage reached                WNS (ps)  TNS (ps)  Hold (ps)    Overflow   DRC   Cell area (um2) Design area (um2) Utilization
===== ============================ ========= ========= ============ ========== ===== =============== ================= ===========
r01   floorplan, stopped at grid   n/a       n/a       n/a          n/a        n/a   n/a             n/a               n/a
r02   synthesis                    n/a       n/a       n/a          n/a        n/a   6,573           9,987             n/a
r03   detailed placement           -12.8     -795.9    -10.6 ideal  not run    n/a   not recorded    10,683            57%
r04   detailed placement, 12 warps +19.6     0         -6.1 ideal   not run    n/a   not recorded    9,477             56%
r05   clock tree                   +15.0     0         +15.0        not run    n/a   not recorded    9,681             58%
r06   global route, stopped        -13.9     n/a       n/a          0          n/a   n/a             n/a               n/a
r07   detailed route, stopped      +16.7     0         +15.0        0          n/a   not recorded    9,864             59%
r08   detailed route and fill      +14.3 grt 0         +15.0 grt    0          0     not recorded    9,831             58%
r09   sign-off on r08's layout     +7.3      0         +9.1         0          0     6,359           as r08            as r08
r10   detailed route and final     +32.6     0         +15.0 grt    0          0     6,366           9,844             59%
r11   sign-off on r10's layout     +32.6     0         +7.6         0          0     6,372           as r10            as r10
r12   sign-off, SIGNOFF PASS       +32.6     0         +7.6         0          0     6,372           as r10            as r10
r13   sign-off, RTL dff8973, PASS  +32.6     0         +7.6         0          0     6,372           as r10            as r10
r14   clean rebuild, ECO, PASS     +23.1     0         +9.2         0          0     6,383           not recorded      not recorded
r15   repeat of r14, release PASS  +23.1     0         +9.2         0          0     6,383           not recorded      not recorded
r16   r15 on a new machine, PASS   +23.1     0         +9.2         0          0     6,383           not recorded      not recorded
r17   r16's layout, outline goal   +23.1     0         +9.2         0          0     6,383           as r14            as r14
r18   release build, release PASS  +23.1     0         +9.2         0          0     6,383           as r14            as r14
r19   pointer build, release PASS  +23.1     0         +9.2         0          0     6,383           as r14            as r14
r20   queue change, ECO stopped    -9.5      -14.6     +8.5         0          0     not recorded    9,877             59%
r22   queue build, release PASS    +10.4     0         +5.5         0          0     6,413           not recorded      not recorded
===== ============================ ========= ========= ============ ========== ===== =============== ================= ===========

The two area columns count different things. Cell area is the standard cells
alone, without macros, fill and taps: the synthesized area in r02, the routed
report's logic cells in r10 and the sign-off's ``cell_area_um2`` from r09 on.
Design area is the flow's own figure, which includes the six macros, and
utilization is that area over the core. In r02 it is the synthesized cells
plus the macros' LEF area of 3,413 um2 (their Liberty area is 3,332 um2), the
figure that the outline was sized from. A sign-off run judges the layout of
an earlier run, and the table names that run for its design area. No run from
r14 on recorded a design area.

Records:

* ``r01_flow_gates.rst``: the flow's own checks stopping the bring-up, and what was changed.
* ``r02_first_synthesis.rst``: the first cell count and the outline derived from it.
* ``r03_first_placement.rst``: the first placed slack at 16 warps, its worst paths and their RTL source.
* ``r04_twelve_warps.rst``: the outline and placement at 12 warps.
* ``r05_clock_tree.rst``: the partition's clock tree, its latency and skew, and the repair after it.
* ``r06_scan_enable.rst``: the global route whose repair did not converge on the scan enable tree.
* ``r07_macro_pin_tracks.rst``: the detailed route that stopped at memory pins between M4 tracks.
* ``r08_routed.rst``: the rebuilt partition through detailed routing and fill.
* ``r09_subcore_signoff.rst``: the first whole sign-off run of the partition and its four failed checks.
* ``r10_scan_enable_and_grid.rst``: the scan enable tree, the denser supply straps and the rebuilt partition.
* ``r11_subcore_signoff.rst``: the sign-off of the rebuilt partition, with every check passing on its own items.
* ``r12_subcore_signoff_pass.rst``: the whole run on r10's layout with the pending list emptied, and its verdict.
* ``r13_subcore_signoff_assertions.rst``: the whole run again after the assertion-only RTL change.
* ``r14_clean_rebuild.rst``: the partition rebuilt from a clean checkout, its one-endpoint miss, the ECO stage that closes it, and its passing whole run.
* ``r15_repeat_and_release.rst``: ``make signoff`` repeated in one go from a clean checkout, with every database equal to r14's and isu_top r08's, the bench fault that the first release run found, and the release runs of both levels (isu_top r09).
* ``r16_new_machine.rst``: ``make signoff`` of r15's commit on a new machine, with every partition database equal to r15's and the partition's release run passing.
* ``r17_outline_goal.rst``: the release run of r16's databases with the specification's frozen-outline goal.
* ``r18_release_build.rst``: the release build, one uninterrupted ``make signoff`` of ``7fc1b00`` in a clean clone, with every routed database of both levels equal to those signed off before, both release runs passing with the lock compared, the flat run f11, the project checks and the hand-off views; with the top's drc draws of seeds 3 and 4.
* ``r19_launch_pointer_build.rst``: the build of the start-pointer change in steps, with the partition's databases equal to r14's, the gate-level guard that failed once, and both release runs passing.
* ``r20_queue_leave_build.rst``: the queue head's leave beside a fixed-latency operation, the workload's four draws before and after, the partition laid out again with a 9.5 ps miss, and the repair round whose reroute stops with DRT-1231.
* ``r22_queue_leave_release_build.rst``: the build of release 1.2, with the flow's new margins, the repair round of threshold-voltage swaps whose wires the global router removed (10 opens in the first sign-off), the swaps made on the source database, and both levels' release runs passing. r21, an earlier build of the same inputs in steps, was not judged whole and has no record of its own.

The placement picture is ``isu_subcore_placed.png`` (``make subcore-picture``), and the
routed layout of r22 is ``isu_subcore_final.png`` (``make subcore-picture SUBCORE_PICTURE=final``).

Top level
---------

The top runs use the flow in ``flow/isu_top``. In r01 and r02 they ran on
eight threads, with the four partitions as abstracts written from the placed
partition. Those Liberty views are estimates from the placed database, so
slack across a partition pin is an estimate there too. r03 ran on four
threads.

============ ================================ ========= ========= ============ ========== ====== =============== ======
Run          Stage reached                    WNS (ps)  TNS (ps)  Hold (ps)    Overflow   DRC    Cell area (um2) Cells
============ ================================ ========= ========= ============ ========== ====== =============== ======
isu_top r01  synthesis, partitions boxed      n/a       n/a       n/a          n/a        n/a    1,852           14,033
isu_top r02  placement and global route       +21.7     0         +0.7 ideal   0          n/a    2,207           14,998
isu_top r03  routed and GDS, r08 views        +30.9     0         -35.1 shift  0          n/a    2,398           17,701
isu_top r04  ECO, sign-off, final views       +33.8     0         -9.2 shift   0          23,045 2,433           18,154
isu_top r05  denser grid, sign-off, ECO       +63.9     0         +2.0 shift   0          0      2,446           18,351
isu_top r06  sign-off after the ECO           +63.9     0         +2.0 shift   0          0      2,446           18,351
isu_top r07  whole sign-off, SIGNOFF PASS     +63.9     0         +2.0 shift   0          0      2,446           18,351
isu_top r08  rebuilt on r14, SIGNOFF PASS     +39.2     0         +10.7 shift  0          0      2,435           18,163
isu_top r09  r08 again, release PASS          +39.2     0         +10.7 shift  0          0      2,435           18,163
isu_top r10  strip feed, axi_clk, IR fail     passed    0         passed       0          n/a    2,419           17,944
isu_top r11  VSS strip ECO, release PASS      +41.7     0         +10.4 shift  0          0      2,419           17,944
isu_top r12  release build, release PASS      +41.7     0         +10.4 shift  0          0      2,419           17,944
isu_top r13  pointer build, release PASS      +43.4     0         +10.8 shift  0          0      2,412           17,906
isu_top r14  queue build, release PASS        +26.7     0         +10.9 shift  0          0      2,412           17,912
isu_top r15  again at f07e34e, ECO stopped    +42.3     0         +2.9         0          0      not recorded    n/a
============ ================================ ========= ========= ============ ========== ====== =============== ======

Cell area and cells count the spine's standard cells and the port buffers,
without the partitions, macros, fill and taps. In isu_top r01 they are the
synthesized spine, and in isu_top r02 the placed cells, which took 10.8% of
the spine and strip rows.

From r03 the partitions are views written from a routed partition, r08's in
r03 and the rebuilt partition's own hand-off views from r04. Slack from r03 on is
the sign-off's, with extracted parasitics, worst over modes and corners. The
router's own check found no marker in r03, r04 or r05. The DRC deck was run on r04
and r05, on 185 of 924 windows, and its count is the markers in rules that
stock blocks do not break. In r05 the deck ran on the layout before the ECO,
and the slack and cell area are those after it. r04 and r05 ran on eight
threads.

Records: ``isu_top_r01_synthesis.rst``, ``isu_top_r02_floorplan.rst``,
``isu_top_r03_clock_tree.rst``, ``isu_top_r04_final_views.rst`` and
``isu_top_r05_grid_and_constraints.rst``. The pictures ``isu_top_floorplan.png``
and ``isu_top_placed.png`` (``make top-picture``) show r05, and
``isu_top_final.png`` the final database after its ECO. The sign-off of that
database split over two runs is ``isu_top_r06_eco_signoff.rst``, and its whole
run, which passed, is ``isu_top_r07_whole_signoff.rst``. The top rebuilt on the
rebuilt partition r14, with the shift-mode ECO round and its passing whole run, is
``isu_top_r08_clean_rebuild.rst``. The top rebuilt with the port strips fed
from the partition grid, the ``axi_clk`` root balanced on its true latency and
the trunk stages moved off the branches, with its failed and its passing
sign-off, is ``isu_top_r10_strips_and_clock.rst``. ``isu_top_final.png`` now
shows isu_top r10, and ``isu_top_strip_r08.png`` and ``isu_top_strip_r10.png``
(``make top-picture-strip``) the south port strip's supply layers before and
after. The release build, in which isu_top r12 rebuilt r11's databases bit
for bit and passed its whole run, is ``r18_release_build.rst``. The build of the
start-pointer change, in which r19 rebuilt the partition's databases bit for
bit and isu_top r13 laid out the changed spine and passed its whole run, is
``r19_launch_pointer_build.rst``. The build of release 1.2, in which r22
rebuilt the partition with the queue change and isu_top r14 laid out the top
on it, is ``r22_queue_leave_release_build.rst``. It also holds isu_top r15,
the top laid out again at ``f07e34e``, whose figures are the flow's own after
routing (0 router markers) and whose functional ECO round stopped with
DRT-1231; ``isu_top_floorplan.png``,
``isu_top_placed.png`` and ``isu_top_final.png`` now show isu_top r14, and
``isu_subcore_placed.png`` and ``isu_subcore_final.png`` r22.
