r12: partition sign-off pass
============================

``signoff run signoff/isu_subcore.toml -j 4 --record`` ran on r10's layout
(build/isu_subcore/final.odb and final.gds, RTL at ``7e32109``) after the
partition rows of ``signoff/pending`` were removed, with the bench of
``3c7ad52``. It took about 30 minutes on four jobs while layout runs shared the
machine. The verdict was::

  SIGNOFF PASS isu_subcore: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

The figures written to ``runs/signoff.csv`` equal r11's::

  bench_issue_per_kcycle=950 synth_cells=43043 die_area_um2=17096 core_area_um2=16809 cell_area_um2=6371.6
  wire_length_um=3.1991e+05 power_mw=48.443 period_ns=1.111 setup_slack_ns=0.032605 hold_slack_ns=0.007624
  timed_endpoints=29468 exceptions=2 excepted_endpoints=0

Notes from the tool that stand:

* Paths that touch the memories are estimates, since their timing views are
  typical only. The same holds for their power and the drop.
* The activity comes from a run without cell delays, so glitch power is left
  out.
* ASAP7 has no LVS deck. The GDS's metal and vias were traced to the cells'
  pins, and no device was extracted.
* Equivalence was proved with ``scan_en`` at 0, and ``scan_out`` was not
  compared. The chains are flushed by the project's own scan shift run.
