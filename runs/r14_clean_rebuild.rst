r14: the partition rebuilt from a clean checkout, with an ECO stage
===================================================================

``make signoff`` was started in a clean clone of ``d261b4d`` on eight threads.
It rebuilt the partition from the RTL to GDS in 84 minutes, and its sign-off
then failed on one endpoint::

  FAIL  slack        35 of 36 items passed, 126 s
          fail setup/func/SS: -0.00495 ns (at least 0), u_fetch.u_l0_cache.probe_check$_SDFF_PN0_/QN to u_fetch.buf_write_instr[21]$_DFFE_PP_/D; 1 of 14524 endpoints miss, by 0.00495 ns in all

The flow's final report read the same figure (``worst slack max -4.95``), so
the miss was no extraction difference. The cause was the netlist. Synthesis of
the committed RTL (``dff8973``) gave 42,923 cells, where the layout r10 had been
built from a synthesis of ``7e32109`` with 43,043 cells. The assertion-only
change between them added two arming flops that synthesis removes, but ABC's
mapping still moved, mostly between SLVT and RVT cells. A second synthesis of
``dff8973`` in the main build folder gave a netlist identical to the clean
clone's apart from source paths, so synthesis repeats exactly, and r10 cannot
be rebuilt from the committed RTL. The signed-off r10 (runs r11 to r13) stays
equivalent to the RTL (sign-off check rtl), but it is no longer what ``make``
builds.

Fix
---

The top's repair round on the routed database moved to ``flow/common/eco.tcl``
and became a partition stage too (``make subcore-eco``, now part of ``make
signoff``). It reads the final database with its SPEF at both corners, repairs
slew, setup to 10 ps of margin and hold to 5 ps with unchanged cells locked,
routes the changed nets again and writes a flow variant ``eco``, whose final
report and GDS follow as in the base. The routing layer range is set again in
the script. The partition's views and routed report now read the ECO's
result. On the clean clone::

  worst slack max -4.9
  [INFO RSZ-0094] Found 17 endpoints with setup violations.
  [INFO RSZ-0051] Resized 4 instances: 1 up, 0 up match, 0 down, 3 VT
  [INFO RSZ-0033] No hold violations found.
  [INFO FLW-0990] 13 nets to route again.
  [INFO DRT-0199]   Number of violations = 0.

The final report after the ECO read ``worst slack max 23.08``. The ECO, the
routed report, the views and the sign-off were run in the clean clone after
pulling the commits that add the stage; the stages before it were those of
``d261b4d``, whose flow files for them are unchanged.

Sign-off
--------

``signoff run signoff/isu_subcore.toml -j 6 --out build/signoff/isu_subcore_pass``
on ``e601082`` (the bench with the new survivor cases) passed in 20 minutes::

  SIGNOFF PASS isu_subcore: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults

======================== ================== ==================
Mode and corner          Setup (ps)         Hold (ps)
======================== ================== ==================
func SS / TT / FF        +23.1 / +255.7 /   +35.2 / +21.3 /
                         +310.6             +11.8
shift SS / TT / FF       +5,636 / +5,745 /  +24.4 / +17.6 /
                         +5,800             +9.2
======================== ================== ==================

=================================== ==================== ====================
Figure                              r13 (layout r10)     r14
=================================== ==================== ====================
Cells at synthesis                  43,043               42,923
Cell area                           6,372 um2            6,383 um2
Worst setup / hold                  +32.6 / +7.6 ps      +23.1 / +9.2 ps
IR drop, worst rail                 0.32%                0.32% (2.21 mV)
Power, workload, TT (estimate)      48.4 mW              48.4 mW
Clock latency / skew, SS            211.1 / 25.7 ps      217.7 / 30.3 ps
Mutants, main bench (all / ctrl)    27 of 30 / 15 of 20  29 of 30 / 16 of 20
=================================== ==================== ====================

The routed report gives 2.8% of the cell area in hold buffers and 12.7% of
the cells in SLVT. The survivors are 2, 91, 92, 101 and 110 (``runs/verif_mutants.rst``). The
routed report gives the memory clock pins 1 to 14 ps after the flops' mean at
SS, and the worst ``scan_en`` slew 165.7 ps.

A second whole run on the same layout, on ``f8dd7d3`` with ``--record``
(``--out build/signoff/isu_subcore_rec``), passed again and wrote the
partition's figures to ``runs/signoff.csv``::

  SIGNOFF PASS isu_subcore: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

In that run the mutant draw set 91 aside by rule and redrew it, and the
control figure was 80.0% again.

Not checked here
----------------

The determinism of the stages before the ECO was not tested by a second
clean build. The drc check ran on the windows that the sign-off draws.
