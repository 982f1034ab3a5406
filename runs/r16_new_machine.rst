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

The top's stages and sign-off of this run had not ended when this record was
written.
