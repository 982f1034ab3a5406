r15: make signoff repeated from a clean checkout, and release runs
==================================================================

``make signoff`` had run in one clean clone before (r14 and isu_top r08), but in
pieces, so no single run had shown that the flow rebuilds both levels exactly.
We cloned ``2ca5c95`` into an empty folder and ran ``make signoff`` there on
eight threads (``NUM_CORES`` 8), in one go, from 07:05 to 11:36 UTC, with
other work on the machine. Every step passed, among them both whole sign-off
runs::

  SIGNOFF PASS isu_subcore: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, goals, faults
  SIGNOFF PASS isu_top: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults

The clone had no lock folder beside it, so lock had nothing to compare, as in
CI.

Repeat
------

We compared the clone's results with those of the earlier clean rebuild
(r14 and isu_top r08), which the main build folder holds:

============================================== ================= =================
Result                                         Main build        Clone
============================================== ================= =================
Partition ``2_floorplan.odb``                  4c83f8874e7f      4c83f8874e7f
Partition ``3_place.odb``                      c45f6d7da68f      c45f6d7da68f
Partition ``4_cts.odb``                        6f5579ef7a56      6f5579ef7a56
Partition ``5_1_grt.odb``                      f69472ba64cb      f69472ba64cb
Partition ``5_route.odb``                      476d74255512      476d74255512
Partition ``6_final.odb``, after the ECO       ebdb8e20b021      ebdb8e20b021
Top ``2_floorplan.odb``                        00f024b6a1f6      00f024b6a1f6
Top ``3_place.odb``                            de080c4969ef      de080c4969ef
Top ``4_cts.odb``                              f48706eb0b6a      f48706eb0b6a
Top ``5_1_grt.odb``                            77a12907686f      77a12907686f
Top ``5_route.odb``                            c167f160dccd      c167f160dccd
Top ``6_final.odb``, functional ECO            51ea66b090ee      51ea66b090ee
Top ``6_final.odb``, shift-mode ECO            074aece5c26f      074aece5c26f
Top ``6_final.v``, shift-mode ECO              c1d47a72cbe6      c1d47a72cbe6
============================================== ================= =================

The figures are the first 12 hex digits of each file's SHA-1. The GDS files
differ only in the dates of their library and structure records (with those
zeroed, the top's reads 503d9d1fcef2 and the partition's 03966774ddbb on both
sides), the SPEF files only in their ``*DATE`` line, and the synthesized
netlists only in the source paths of their attributes. The logs of flat
timing, the ``scan_en`` timing and the target checks with their planted faults
are the same apart from the tools' run times. Every figure of the two sign-off
runs equals that of r14 and isu_top r08, except the simulation time of the
rtl check. ``make signoff`` therefore rebuilds the signed-off layouts exactly
at eight threads, and the main build folder holds the same databases as the
clone.

Release runs on the port-compare bench
--------------------------------------

After the repeat, the main bench gained the exact port compare with the
reference model (``runs/verif_mutants.rst``), and ``make signoff`` now runs
both sign-offs with ``--release``. The RTL, constraints and flow are those of
``2ca5c95``, so the layouts above stand. A ``--release`` run of the top on
isu_top r08 before the bench change passed (``--out
build/signoff/top_release_trial``, 30 checks).

The first release run of the partition on ``f6eea73`` failed gate-level
simulation::

  FAIL  gatesim      22 of 24 items passed, 1277 s
          fail synth/test=var_queue: fails from seed1, seed2: BENCH FAIL cycle 1729: port compare bursts, cycle 147: the RTL gives issue2 8250001801af7152fedac26ef44e7a207f3, the model gives fetch 1000000003004; issue2 8250001801af7152fedac26ef44e7a207f3

The sign-off's RTL bench binary failed in the same way when started with
random initial values (``+verilator+rand+reset+2``, seeds 1 and 2), so the
netlist was not the cause. A trace of partition 1 showed the same beats and
control as seed 3, except one fill beat whose upper 128 bits were random. That
beat carries words 0x1801E and 0x1801F of line 0x3003, and the program has no
word at 0x1801F. The bench read its program image as ``exists(address) ?
image[address] : 0``. The simulator reads both arms of such a conditional, and
the read of a missing key adds it, with a random value under random
initialisation, so the word was random. In seed 1 it decoded as a jump in
partition 1, which then skipped its request for line 0x3004. The fix
(``0a2487e``) reads every associative array only after ``exists()``, in the
port compare, in two counts of the main bench, in the second bench and in the
compare bench. var_queue, read_slots and fetch_miss then passed from zeros,
ones and seeds 1 to 3 in a local build with the sign-off's options.

Both whole runs were then repeated on ``0a2487e`` with ``--release``, the
partition on eight threads, the top on eight threads after it, since the top's
levels check reads the partition's report. Both passed::

  SIGNOFF PASS isu_subcore: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults
  SIGNOFF PASS isu_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Gate-level simulation passed every run at both levels from seeds 1 to 3 and
from all ones. The figures equal those of r14 and isu_top r08, apart from the
simulation times:

=================================== ==================== ====================
Figure                              r15 (partition)      isu_top r09
=================================== ==================== ====================
Worst setup / hold                  +23.1 / +9.2 ps      +39.2 / +10.7 ps
Power, workload, TT (estimate)      48.4 mW              203.5 mW
IR drop, VDD / VSS                  0.32% / 0.30%        1.05% / 1.32%
Coverage, lines / branches          99.8% / 99.8%        99.8% / 99.8%
Mutants, main bench (all / ctrl)    29 of 30 / 16 of 20  30 of 30 / 19 of 20
Bench runs, RTL simulation time     12 of 12             12 of 12, 6.0 s
=================================== ==================== ====================

The survivors are 2, 91, 92, 101 and 110 at the partition and 101 at the top,
as before. The release runs could not also record (``--release`` and
``--record`` exclude each other), and the record check found every figure
within its band of ``runs/signoff.csv``, which stays as written by the runs
of ``f8dd7d3``.

Not checked here
----------------

The repeat ran at eight threads only. The drc check ran on the windows that
the sign-off draws. The clone's results were compared by hash and by diff of
the logs, not by a second sign-off of the main build folder's databases.
