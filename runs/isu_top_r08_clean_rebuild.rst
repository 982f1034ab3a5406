isu_top r08: the top rebuilt on the rebuilt partition, two ECO rounds
=====================================================================

The top was rebuilt in the clean clone of the partition's run r14, on r14's
hand-off views, by ``make top-place top-cts top-grt top-route top-final
top-eco`` on eight threads (65 minutes), with the flow of r05 unchanged. The
first ECO round (functional mode, as in r05) gave::

  worst slack max 38.9
  [INFO RSZ-0034] Found 81 slew violations.
  [INFO RSZ-0039] Resized 30 instances.
  [INFO RSZ-0038] Inserted 3 buffers in 63 nets.
  [INFO RSZ-0046] Found 80 endpoints with hold violations.
  [INFO FLW-0990] 79 nets to route again.

The flow's reading holds ``scan_en`` free, so the hold figures of this round
include the ``scan_en`` paths to the AXI4-Lite scan enables (-35.2 ps), which
the sign-off's modes hold.

Shift-mode hold
---------------

A whole sign-off run on that database failed one check::

  FAIL  slack        28 of 30 items passed, 118 s
          fail hold/shift/TT: -0.000769 ns (at least 0), s_axi_araddr[7] to u_axi_slave.read_address[7]$_DFFE_PP_/D; 1 of 7140 endpoints miss, by 0.000769 ns in all
          fail hold/shift/FF: -0.003628 ns (at least 0), s_axi_araddr[7] to u_axi_slave.read_address[7]$_DFFE_PP_/D; 3 of 7140 endpoints miss, by 0.005272 ns in all

In shift mode the AXI4-Lite inputs are timed from the mean arrival of ``clk``,
about 50 ps ahead of the AXI4-Lite registers' own clock, where the functional
mode counts them from ``axi_clk``. The flow repairs shift-mode hold once, after
the clock tree and on placement parasitics (``shift_hold.tcl``). r05 kept
+2.0 ps there, and this layout ended 3.6 ps short. That run was stopped after
its gatesim check.

``make top-eco`` now adds a second round, ``top-eco-shift``, which reads the
first round's result in shift mode with ``scan_en`` freed, as
``shift_hold.tcl`` does, and repairs hold to 10 ps of margin::

  worst slack min -4.1
  [INFO RSZ-0046] Found 11 endpoints with hold violations.
  [INFO RSZ-0032] Inserted 11 hold buffers.
  worst slack min 10.2
  [INFO FLW-0990] 22 nets to route again.
  [INFO DRT-0199]   Number of violations = 0.

Sign-off
--------

``signoff run signoff/isu_top.toml -j 8 --record --out build/signoff/isu_top``
on commit ``f8dd7d3``, with the partition's run r14 as its level below, passed
in 36 minutes::

  PASS  mutants      2 of 2 items passed, 1735 s
          note: survivor 101 (control): rtl/isu_miss_unit.sv:139: 'state[0] != FREE' stuck at 1, in the logic of u_subcore3.u_fetch.u_miss.next_line_held
  SIGNOFF PASS isu_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

======================== ================== ==================
Mode and corner          Setup (ps)         Hold (ps)
======================== ================== ==================
func SS / TT / FF        +39.2 / +129.2 /   +23.2 / +20.2 /
                         +145.7             +10.9
shift SS / TT / FF       +100.6 / +131.1 /  +24.5 / +17.9 /
                         +146.7             +10.7
======================== ================== ==================

=================================== ================== ==================
Figure                              r07 (on r10)       r08 (on r14)
=================================== ================== ==================
Worst setup / hold                  +63.9 / +2.0 ps    +39.2 / +10.7 ps
IR drop, worst rail                 1.32% (9.27 mV)    1.32% (9.27 mV)
Power, workload, TT (estimate)      203.6 mW           203.5 mW
Clock latency / skew, SS            486.6 / 58.1 ps    510.2 / 82.8 ps
Port skew                           48.8 ps            64.9 ps
Placed cells / cell area            18,351 / 2,446 um2 18,163 / 2,435 um2
Mutants, both benches (all / ctrl)  100% / 95.0%       100% / 95.0%
DRC violations / router markers     0 / 0              0 / 0
=================================== ================== ==================

The clock skew rose from 58.1 to 82.8 ps of the 100 ps limit, and it is set
by the AXI4-Lite registers. The tree stage balanced the ``axi_clk`` root with
ten delay buffers to a mean of 469.5 ps against its 463.5 ps target at SS
(r05: 461.5 ps against 460.1 ps), and in flat timing (f09) the latest
AXI4-Lite register arrives at 513.7 ps, against 488.9 ps in f07, while the
earliest spine register stays at 431 ps. This was not tuned further.

Not judged or left open
-----------------------

* drc ran on the windows that the sign-off draws. The stock-rule markers
  (171,377) were not judged. The two M8 pieces of each port strip remain
  (isu_top r07).
* Power and IR drop rest on the memories' typical-only views and are
  estimates.
