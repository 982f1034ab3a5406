isu_top r06: sign-off of the top after its ECO
==============================================

The ECO of isu_top r05 (26 resized cells, 4 buffers, 76 nets routed again)
cleared the seven slew pins of r05's whole run. The final database
(``build/isu_top/final.odb`` and ``final.gds`` of 00:29) was then judged in two
runs beside each other, every check but drc with ``--record`` on eight jobs,
and drc alone on six::

  signoff run signoff/isu_top.toml -j 8 --only <every check but drc> --record --out build/signoff/isu_top_rec
  signoff run signoff/isu_top.toml -j 6 --only drc --out build/signoff/isu_top_eco_drc

The first passed 28 checks, levels among them (the partition's run r13 on the
same GDS and RTL), and wrote the top's figures to ``runs/signoff.csv``. Its
only failure was the pending row for record, which it reported as having
nothing under it, so the row was removed::

  SIGNOFF FAIL isu_top (not signed off): 28 passed; failed: record; not applicable: frozen, antenna, rebuilt, faults; not run: drc
  figures: bench_issue_per_kcycle=950 synth_cells=14033 die_area_um2=90040 core_area_um2=88865 cell_area_um2=2445.6
  wire_length_um=2.3542e+05 power_mw=203.57 period_ns=1.111 setup_slack_ns=0.063875 hold_slack_ns=0.001964
  timed_endpoints=15594 exceptions=6 excepted_endpoints=4 max_delays_ns=6.4267

======================== ================== ==================
Mode and corner          Setup (ps)         Hold (ps)
======================== ================== ==================
func SS / TT / FF        +63.9 / +119.1 /   +24.1 / +16.3 /
                         +138.1             +9.3
shift SS / TT / FF       +86.0 / +120.9 /   +25.5 / +11.7 /
                         +139.1             +2.0
======================== ================== ==================

The drop is 1.05% on VDD and 1.32% on VSS against 1.5%, and power is 203.6 mW
with each partition at its own run's 48.4 mW (an estimate, as the memories
have typical views only).

The drc run passed in 34 minutes::

  PASS  drc          3 of 3 items passed, 2037 s
          note: the deck ran on 185 of the die's 924 windows; --seed draws others
          note: 168514 markers lie in 20 rules that stock blocks break too, and are not judged

Every check has therefore passed on this database, but split over two runs.

No single whole run has judged this database, so the top is not signed off.
The shift-mode hold of +2.0 ps at FF is the thinnest margin.
