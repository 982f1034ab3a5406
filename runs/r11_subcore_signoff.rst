r11: sign-off of the rebuilt partition
======================================

``signoff run signoff/isu_subcore.toml -j 8`` ran on r10's layout after
``make subcore-final``, and took 16 minutes. Every check of the partition
passed. The verdict was still SIGNOFF FAIL, because three rows of the pending
list now stand over checks that pass, and the record had no row yet::

  FAIL  electrical   13 of 14 items passed, 160 s
          fail pending/*: nothing fails under the pending row isu_subcore:electrical: remove the row
  FAIL  ir           2 of 3 items passed, 867 s
          fail pending/*: nothing fails under the pending row isu_subcore:ir: remove the row
  FAIL  mutants      2 of 3 items passed, 955 s
          fail pending/*: nothing fails under the pending row isu_subcore:mutants: remove the row
  OPEN  record       0 of 1 items passed, 0 s
  SIGNOFF FAIL isu_subcore (not signed off): 24 passed; failed: mutants, ir, electrical; open: record

The two checks that failed in r09 now pass on their own items::

  slew/func/SS: 0 pins over; worst _66003_/A2 0.3128 ns (at most 0.32)
  drop/VDD: 0.31529 % (at most 0.5), 2.21 mV at u_ibuf.u_ram_high.u_macro (75.73, 53.376)
  drop/VSS: 0.29986 % (at most 0.5), 2.1 mV at u_ibuf.u_ram_high.u_macro (75.73, 53.376)

The worst slew is a logic pin and no longer a scan-enable pin. The mutants
passed too (90% of all, 75% of control).

Figures
-------

==================================== ============ ============ ============
Figure                               SS           TT           FF
==================================== ============ ============ ============
Setup slack, func                    +32.6 ps     +236.4 ps    +283.3 ps
Hold slack, func                     +34.9 ps     +20.6 ps     +11.6 ps
Setup slack, shift                   +5,623 ps    +5,725 ps    +5,772 ps
Hold slack, shift                    +19.0 ps     +13.1 ps     +7.6 ps
Mean clock latency                   211.1 ps     155.7 ps     124.5 ps
==================================== ============ ============ ============

================================ ============ ============
Figure                           r09 (r08)    r11 (r10)
================================ ============ ============
Setup slack, worst               +7.3 ps      +32.6 ps
Hold slack, worst                +9.1 ps      +7.6 ps
Worst slew, SS                   207.5 ns     0.313 ns
IR drop, VDD and VSS             0.77, 0.71%  0.32, 0.30%
Clock skew                       n/a          25.7 ps
Port register skew               n/a          11.9 ps
Router markers, DRC              0, 0         0, 0
Cell area                        6,359 um2    6,372 um2
Power (workload, TT)             48.5 mW      48.4 mW
================================ ============ ============

Total negative slack is zero in every mode and corner. The worst hold slack,
+7.6 ps in shift mode at FF, leaves the 4 to 6 ps that flat timing across the
partition pin is expected to take. The power, the drop and every path through
a memory are estimates, since the memories have typical views only.

The whole run was then repeated with ``--record``, which wrote 13 figures to
``runs/signoff.csv``, all equal to the first run's. By then the mutants row
was gone from the pending list, and the verdict named only stale rows::

  FAIL  record       0 of 1 items passed, 0 s
          fail pending/*: nothing fails under the pending row isu_subcore:record: remove the row
          note: 13 figures were written to runs/signoff.csv, not compared
  SIGNOFF FAIL isu_subcore (not signed off): 25 passed; failed: ir, electrical, record

Not done
--------

* The pending rows ``isu_subcore:electrical``, ``isu_subcore:ir`` and
  ``isu_subcore:record`` must go before the partition can pass as a whole.
* The views in ``build/isu_subcore/views`` were written from this layout, but
  no flat run of the top with them has been made.
