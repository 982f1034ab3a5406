r16: make signoff on a new machine
==================================

The machine that had built r15 was replaced by a new one of the same kind, with
an empty cache folder and ``signoff`` 1.6d. We cloned ``c7d1597`` (the RTL,
constraints and flow of r15) into an empty folder and ran ``make signoff``
there on eight threads (``NUM_CORES`` 8), from 13:45 UTC. The clone had no lock
folder beside it, as in CI.

Once the partition's views were written (17:03), the run was stopped and
continued as two runs side by side, ``make subcore-signoff`` and ``make
top-place top-cts top-grt top-route top-final top-eco``, since the top's
stages need only the views. The stop cut the partition's sign-off in its first
minute, and it was started again whole. The order of the flow steps at each
level is that of ``make signoff``.

Partition
---------

Every database equals r15's, which equal r14's:

============================================== ================= =================
Result                                         r15               r16
============================================== ================= =================
Partition ``2_floorplan.odb``                  4c83f8874e7f      4c83f8874e7f
Partition ``3_place.odb``                      c45f6d7da68f      c45f6d7da68f
Partition ``4_cts.odb``                        6f5579ef7a56      6f5579ef7a56
Partition ``5_1_grt.odb``                      f69472ba64cb      f69472ba64cb
Partition ``5_route.odb``                      476d74255512      476d74255512
Partition ``6_final.odb``, after the ECO       ebdb8e20b021      ebdb8e20b021
============================================== ================= =================

The figures are the first 12 hex digits of each file's SHA-1. The partition
took 3 h 18 min from synthesis to its views, 1 h 40 min of it in detailed
routing, with other work on the machine.

``make subcore-signoff`` (``--release``, 17:04 to 17:34)::

  SIGNOFF PASS isu_subcore: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, goals, faults

Its figures equal r15's: setup +23.1 ps (func, SS), hold +9.2 ps (shift, FF),
IR drop 0.32%, 48.4 mW (estimate), 0 router markers, 0 DRC markers in the 36
drawn windows of 176, lines 99.8% and branches 99.8%, mutants 29 of 30 and 16
of 20 by the main bench (survivors 2, 91, 92, 101 and 110). The partition
bench of ``d6db566`` is not in this commit.

Top
---

The top's stages from synthesis to the functional ECO round also equal r15's:

============================================== ================= =================
Result                                         r15               r16
============================================== ================= =================
Top ``2_floorplan.odb``                        00f024b6a1f6      00f024b6a1f6
Top ``3_place.odb``                            de080c4969ef      de080c4969ef
Top ``4_cts.odb``                              f48706eb0b6a      f48706eb0b6a
Top ``5_1_grt.odb``                            77a12907686f      77a12907686f
Top ``5_route.odb``                            c167f160dccd      c167f160dccd
Top ``6_final.odb``, functional ECO            51ea66b090ee      51ea66b090ee
============================================== ================= =================

The stages took 2 h 0 min to the functional ECO, beside the partition's
sign-off for the first half hour. The shift-mode ECO round was still in its
detailed route at 19:24, and the record was written then. That round, the
top's whole sign-off, flat timing, the ``scan_en`` timing, the target checks
and the scan flush of r16 were not run to their end. The top's signed-off
layout is therefore still that of isu_top r08, judged by isu_top r09, and r16
shows only that this machine rebuilds it exactly up to the shift-mode ECO.

Partition DRC on other draws
----------------------------

The sign-off's drc checks 36 of the partition's 176 windows of 10 um, drawn
from its seed. We ran it again with seeds 2 to 5 on r16's partition GDS
(``signoff run signoff/isu_subcore.toml --only drc --seed N -j 4``, from the
main checkout, with the clone's layout linked into its build folder). Every
run passed with no judged marker:

==== ============ ================ =========================================
Seed Windows      New windows      Markers of rules that stock blocks break
==== ============ ================ =========================================
own  36           36               23,214 (14 rules)
2    36           22               23,264 (14 rules)
3    36           17               23,107 (15 rules)
4    36           9                22,172 (15 rules)
5    36           14               23,205 (15 rules)
==== ============ ================ =========================================

Together the five draws cover 98 of the 176 windows. The window of each run
was read off the extent of its clipped M2 shapes, which is our own reading of
the sign-off's window files. The top was not drawn again.
