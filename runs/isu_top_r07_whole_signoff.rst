isu_top r07: whole sign-off run on the final database
=====================================================

The final top database of r05 and r06 (``build/isu_top/final.odb`` and
``final.gds`` of 00:29, after the ECO) was judged by one whole run on eight
jobs, with ``--record``, on commit ``d261b4d``::

  signoff run signoff/isu_top.toml -j 8 --record --out build/signoff/isu_top_final

It passed every check in 45 minutes, 37 of them in drc and 28 in mutants,
which ran beside each other::

  PASS  slack        30 of 30 items passed, 59 s
          note: timed by the project's Liberty views as given, not flat: isu_subcore
  PASS  lvs          7 of 7 items passed, 616 s
          note: asap7 has no LVS deck: the GDS's metal and vias were traced to the cells' pins, and no device was extracted
  PASS  ir           2 of 2 items passed, 717 s
  PASS  mutants      2 of 2 items passed, 1662 s
          note: all: 96.7% by the design's own bench alone, which is what binds at a release
          note: control: 95.0% by the design's own bench alone, which is what binds at a release
          note: survivor 101 (control): rtl/isu_miss_unit.sv:139: 'state[0] != FREE' stuck at 1, in the logic of u_subcore3.u_fetch.u_miss.next_line_held
  PASS  drc          3 of 3 items passed, 2235 s
          note: the deck ran on 185 of the die's 924 windows; --seed draws others
          note: 168514 markers lie in 20 rules that stock blocks break too, and are not judged
  PASS  levels       1 of 1 items passed, 0 s
  PASS  goals        1 of 1 items passed, 0 s
  SIGNOFF PASS isu_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The levels check took the partition's passing run r13 (its report under
``build/signoff/isu_subcore_pass``), made on the same partition GDS and RTL.
The figures equal those of r06, so ``runs/signoff.csv`` did not change.

From ``report.json``:

======================== ================== ==================
Mode and corner          Setup (ps)         Hold (ps)
======================== ================== ==================
func SS / TT / FF        +63.9 / +119.1 /   +24.1 / +16.3 /
                         +138.1             +9.3
shift SS / TT / FF       +86.0 / +120.9 /   +25.5 / +11.7 /
                         +139.1             +2.0
======================== ================== ==================

=================================== =========================================
Figure                              Value
=================================== =========================================
IR drop, worst rail                 1.32% (9.27 mV), limit 1.5%
Power, TT, workload activity        203.6 mW, 193.6 mW of it in the four
                                    partitions (estimates)
Clock latency / skew, SS            486.6 ps / 58.1 ps
Placed cells / cell area            18,351 / 2,445.6 um2
Cells of all levels                 171,302
DRC violations / router markers     0 / 0
Mutants caught, both benches        100% all, 95.0% control
Coverage, lines / branches          99.8% / 99.8%
=================================== =========================================

This is the first whole run to pass on the top, so both levels are now signed
off: the partition by r13 and the top by this run.

Not judged or left open
-----------------------

* drc ran on the 185 windows of 924 that the sign-off draws. Other seeds were
  not run.
* The 168,514 markers of the rules that stock blocks break too were not judged.
  Among them are the two M8 pieces of each port strip (``M8.S.6`` and
  ``M8.S.8``, isu_top r05). A trial on a copy of the ECO's ``6_1_fill.odb``
  removed the four pieces and the 238 via arrays on them. The final report's
  connectivity check then failed::

    [WARNING PSM-0039] Unconnected instance FILLER_2_1780/VDD at location (97.578um, 1.890um).
    [ERROR PSM-0069] Check connectivity failed on VDD.

  The first 1,000 unconnected instances, where the tool stops listing them,
  held 256 port buffers, 15 tap cells, 6 end caps and 723 fillers of the rows
  in the strips, so the pieces are those rows' only feed from M9. The trial was discarded, and the final database keeps them. A fix
  needs a grid or row change at the floorplan and a new top run.
* Shift-mode hold at FF keeps only +2.0 ps. Flat timing reads +11.6 ps there
  (f07).
* Power and IR drop rest on the memories' typical-only views and are estimates.
