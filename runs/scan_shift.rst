Scan shift: every chain flushed on the routed top and partition
===============================================================

Sign-off does not trace scan chains, so we flush them in our own simulation
(``make scan-shift``). The chains are first traced in the netlist from
``scan_in[k]`` to ``scan_out[k]`` through buffers and inverters, which gives
each chain's length in scan flops and its polarity. Every SDFH stage inverts
and the stitcher adds no inverter, so the polarity is the parity of the length.
The traced lengths agree with the stitcher's own lines::

  [INFO FLW-0913] Stitched 6996 scan flops into 8 chains of 874, 875, 874, 875, 874, 875, 874, 875.
  [INFO FLW-0961] Stitched 2848 spine scan flops into 8 segments of 356, 356, 356, 356, 356, 356, 356, 356 ahead of u_subcore0.

The netlist is then simulated in Verilator 5.046 with cell models that Yosys
writes from the kit's TT Liberty at run time, the bench's model of the ICG
cell, and port-only models of the three memories. The simulation is two-state
and zero-delay. ``scan_en`` is held at 1 from time zero, ``rst_n`` and
``s_axi_aresetn`` are held high, every other input is low, and ``clk`` runs at
10 ns. Each chain gets its own pseudo-random pattern of length + 64 bits, and
every bit is checked at ``scan_out[k]`` when it leaves, exactly length cycles
after it entered and with the chain's polarity.

The top ran on its routed ``6_final.v``, the make default, with the routed
partition netlist of r08 in all four instances, since the partition views were
not written yet::

  make scan-shift SCAN_PARTITION_NETLIST=build/isu_top/partition_r08/6_final.v

Before that it ran on netlists written from its placed, global-route and
routed databases by ``tests/scan/write_netlist.tcl``, which leaves out tap and
fill cells because they have no signal pin. The routed one, for example::

  SCAN_DB=build/isu_top/results/asap7/isu_top/base/5_route.odb \
    SCAN_NETLIST=build/scan/isu_top_routed.v openroad -exit -no_init tests/scan/write_netlist.tcl

Results
-------

=================== ======= ================= ======== ======= ==========
Netlist             Chains  Length            Polarity Checked Mismatches
=================== ======= ================= ======== ======= ==========
isu_subcore (r08)   0 2 4 6 874               true     938     0
isu_subcore (r08)   1 3 5 7 875               inverted 939     0
isu_top (final)     0 2 4 6 356 + 4 x 874     true     3,916   0
isu_top (final)     1 3 5 7 356 + 4 x 875     true     3,920   0
=================== ======= ================= ======== ======= ==========

Every run ends in ``SCAN SHIFT PASS``, with 7,508 bits checked in the partition
and 31,344 at the top. The placed top (``make scan-top-placed``, 14,999 cells,
ideal clock), the top at global route and the routed top (17,709 cells each)
pass with the same lengths and polarities as ``6_final.v``. The 79 spine flops
on ``axi_clk`` lie on the chains behind their own branch of the routed tree, so
the clock gate passes every edge in shift mode as intended.

The planted faults of ``make scan-shift-bad`` are made at run time from the
same netlists, and each is judged against the lengths traced before the fault.
Both the placed and the routed top gave the result below.

============================================ ====================================== ==========
Fault                                        Result                                 Mismatches
============================================ ====================================== ==========
None                                         every chain passes                     0
Top chain 5, a spine flop's SI moved to the  chain 5 fails, output follows latency  2,064
SI net of the flop ahead (one stage skipped) 3,855 inverted, other chains pass
Partition chain 2, a flop's SI tied low      chain 2 fails, output stuck at 1,      450
                                             other chains pass
============================================ ====================================== ==========

Run times on two threads:

================================ ======= ========== =========
Run                              Compile Simulation Total
================================ ======= ========== =========
Partition alone, 1,830 cycles    39 s    0.0 s      41 s
Top placed, 7,792 cycles         114 s   0.5 s      116 s
Top at global route              142 s   0.6 s      145 s
Top routed                       139 s   0.5 s      142 s
Top ``6_final.v``                112 s   0.3 s      114 s
``scan-shift-bad``, placed top   156 s   0.6 s      161 s
``scan-shift-bad``, routed top   178 s   0.3 s      183 s
================================ ======= ========== =========

Verilator's conversion of the top takes most of the time. The top took 114 to
145 s, as the machine's load varied, so the 2-minute aim is met only on a quiet
machine. Hierarchical verilation of the partition, Verilator's own ``-O0``,
``-fno-inline`` and simplified cell models were each tried, and none was
faster.

Not checked
-----------

* The final partition views. ``make scan-shift`` defaults to
  ``build/isu_subcore/views/6_final.v`` and fails until ``READY`` is written
  beside it. The planted faults were run on the placed and the routed top
  databases, not on ``6_final.v``.
* Unknown values. A two-state run shows an undriven scan input as a fixed
  level, which the pattern check catches, but not an X.
* Shift timing. Hold across the ``axi_clk`` gate and along the chains belongs
  to the shift mode of the sign-off's timing, not to this zero-delay run.
* Capture. The project has no capture mode, so only shifting is simulated.

Final netlists
--------------

``make scan-shift`` with its defaults, on the top r05's ``6_final.v`` (23:58)
and the delivered partition's ``6_final.v`` (layout r10), passed in 3 minutes
on a loaded machine::

  SCAN SHIFT PASS: 8 chains, 7792 cycles, 31344 bits checked, no mismatch

Each chain runs through the four partition chains (874 or 875 flops each) and
then the spine segment (356 flops), 3,852 or 3,856 flops in all, with the
spine segment at the end as the top's scan stitch now places it.
``make scan-shift-bad`` was not repeated on these netlists.

After the top's ECO
-------------------

``make scan-shift`` and ``make scan-shift-bad`` now read the ECO's netlist
(``build/isu_top/results/asap7/isu_top/eco/6_final.v``, which matches the top's
``final.odb``) with the delivered partition's ``6_final.v``. Both passed::

  SCAN SHIFT PASS: 8 chains, 7792 cycles, 31344 bits checked, no mismatch
  SCAN SHIFT FAIL: 1 of 8 chains, 2064 of 31344 bits mismatched
  SCAN-SHIFT-BAD PASS: chain 5 failed as planted (output follows latency 3855 inverted), the other chains passed
  SCAN SHIFT FAIL: 1 of 8 chains, 450 of 7508 bits mismatched
  SCAN-SHIFT-BAD PASS: chain 2 failed as planted (output stuck at 1), the other chains passed

The chains are those of r05 (3,852 and 3,856 flops), since the ECO resized
cells and added buffers off the chains.

Clean rebuild
-------------

``make scan-shift`` and ``make scan-shift-bad`` in the clean clone, on the
rebuilt top (isu_top r08, after both ECO rounds) and partition (r14), passed::

  SCAN SHIFT PASS: 8 chains, 1830 cycles, 7508 bits checked, no mismatch
  SCAN SHIFT PASS: 8 chains, 7792 cycles, 31344 bits checked, no mismatch

The first line is the partition alone and the second the top, with the same
chain lengths as before. Both planted faults failed their own chain as planned.
