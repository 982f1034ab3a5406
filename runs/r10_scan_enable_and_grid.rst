r10: scan enable tree, denser supply straps, rebuilt partition
==============================================================

The partition was built again from synthesis after the queue change in
``isu_var_queue`` (the fixed-latency hold ends in the cycle the queue head
leaves), with two fixes for the failures of r09 and with the floorplan that
keeps 0.2 um clear beside the clock pin
(``make subcore-place subcore-cts subcore-grt subcore-route subcore-final``).
Synthesis gave 43,049 cells (42,885 in r08).

Scan enable tree
----------------

In r09 ``scan_en`` drove all 6,997 scan-enable pins as one net, with 207.5 ns
of slew at SS. Both SDCs hold ``scan_en`` by case analysis, so every
``repair_design`` of the flow leaves the net alone. Taking the case analysis
off for one ``repair_design`` call was tried on r08's placement, and it buffered
the net as a chain of 424 ``BUFx16f`` cells, 32 deep, with 1.5 ns from the
port to the last SE pin. We build the tree ourselves instead, after detailed
placement (``scan_enable_tree`` in ``flow/common/scan.tcl``, called from the
post-placement hook). The SE pins are halved across the longer side of their
box until each group has at most 32 pins, and each group gets a ``BUFx4`` at
its centre. The leaf buffers are grouped four to a ``BUFx8`` the same way, and
so on up to one ``BUFx12`` at the port::

  [INFO FLW-0914] Buffered scan_en to 6996 pins through 4, 16, 64, 256 buffers per level under one root.

The tree is 341 buffers. On the routed database the worst SE slew is
186 ps against the Liberty limit of 320 ps, and the slowest SE pin is reached
420 ps after the port at SS (``make subcore-report-routed``). In
shift mode the scan enable has 6 ns from its 4 ns input budget to the next
capture edge, so the tree delay is not a concern there. A first version with
16 branches of 16 leaves under the root left the far branches of the root net
at 520 ps of slew.

Supply grid
-----------

r09 failed the IR drop at the tag ways (VDD, 5.38 mV) and the buffer macros
(VSS, 4.96 mV). The drop is local to the memories, and the average drop on VDD
was 0.33 mV. Each memory draws its Liberty power plus the power that the
specification states, which at the workload was 5.6 mW for a data way, 3.35 mW
for a tag way and 6.2 mW for a buffer half (8.0, 4.8 and 8.9 mA at 0.7 V). All
of that current comes down from the M6 supply pins through the V5 cuts where
the memory grid's M5 straps cross M6, at 11.8 ohm a cut and two cuts a
crossing. With M6 at 5.4 um and the memory M5 straps at 2.7 um, a data way (84
um tall) met 96 such crossings, but a tag way (11.2 um) met only 4 and a
buffer half 15, so the tag way's 4.8 mA saw about 1.5 ohm.

The grid now has:

* M6 straps at 2.7 um instead of 5.4 um (same width, 0.288 um), so that a tag
  way meets four M6 straps and a buffer half ten;
* memory M5 straps at 1.35 um instead of 2.7 um, so that a tag way carries
  four strap pairs. A tag way then meets 16 crossings (about 0.37 ohm, under
  2 mV) and a buffer half 50;
* standard-cell M5 straps at 2.7 um instead of 5.4 um. With only the M6 pitch
  halved, the worst point moved to cells beside the buffer macros, whose rails
  end at the macro halo up to 4 um from the nearest M5 strap.

Candidate grids were screened on r08's layout with the grid rebuilt and
OpenROAD's ``analyze_power_grid`` fed with r09's instance power, from the M6
pins:

=================================================== ========== ==========
Grid                                                VDD drop   VSS drop
=================================================== ========== ==========
r08 (M5 5.4, M6 5.4, memory M5 2.7 um)              0.77%      0.71%
M6 at 2.7 um                                        0.48%      0.51%
M6 at 2.7 um, memory M5 at 1.35 um                  0.48%      0.46%
M5 at 2.7 um, memory M5 at 1.35 um, M6 at 5.4 um    0.43%      0.40%
the same with 0.544 um M6 straps                    0.43%      0.43%
M5 and M6 at 2.7 um, memory M5 at 1.35 um (chosen)  0.32%      0.30%
=================================================== ========== ==========

The straps take 0.384 um of every 2.7 um of M5 (14%) and 0.768 um of every
2.7 um of M6 (28%), and 28% of M5 over the memories. Global routing still
finds M5 at 12% and M6 at 21% of its capacity (10% and 16% in r08). M6 stays
the supply pin layer, now with 39 VDD and 40 VSS straps across the full width.

The memory M5 straps at 17.18 um and 159.25 um fall on the outer edge of the
data ways, where pdngen places no M4 via (220 ``PDN-0110`` warnings). Those
two straps are fed from M6 only.

Results
-------

================================ ============ ============ ============ ============
Figure                           Placement    Clock tree   Global route Routed
================================ ============ ============ ============ ============
Setup WNS, SS                    +103.1 ps    +77.0 ps     +37.0 ps     +32.6 ps
Hold WNS, worse of SS and FF     -3.5 ideal   +15.0 ps     +15.0 ps     see r11
Hold buffers added               0            2,130        75
Design area                      9,481 um2    9,682 um2    9,844 um2    9,844 um2
Utilization                      56%          57.6%        58.6%        58.6%
================================ ============ ============ ============ ============

The clock-tree area is taken before the repair that follows the tree. The
routed slack is the flow's final report, with one SPEF read for both
corners; r11 has the sign-off's figures. The tree has 701 buffers, five in
every path, and 546 dummy loads, as before. The clock-tree stage repaired
1,091 hold endpoints with 1,315 buffers in the functional pass and 335 with
815 in the shift pass.

Global routing had no overflow (M2 47%, M3 41%, M4 33%, M5 12%, M6 21%).
Detailed routing converged in 40 minutes instead of 91, since the last markers
at the clock pin of r08 are gone::

  [INFO DRT-0199]   Number of violations = 17716.
  [INFO DRT-0199]   Number of violations = 2944.
  [INFO DRT-0199]   Number of violations = 2138.
  [INFO DRT-0199]   Number of violations = 55.
  [INFO DRT-0199]   Number of violations = 1.
  [INFO DRT-0199]   Number of violations = 1.
  [INFO DRT-0199]   Number of violations = 0.

Clock latency on the routed database, from the ``clk`` pin, midway between
early and late, with the routed SPEF at both corners:

==================================== ================ ================
Figure                               SS               FF
==================================== ================ ================
Mean latency to the flops            211.1 ps         124.5 ps
Earliest and latest flop             201.2, 226.9 ps  117.7, 136.4 ps
Skew over the flops                  25.7 ps          18.7 ps
Memory clock pins, from the mean     +3.9 to +16.5 ps +1.5 to +7.6 ps
==================================== ================ ================

The placement estimate after the tree was 223.9 ps mean and 20.4 ps skew at
SS. The routed M5 trunk is faster than the estimate, and r08 measured the
same way gave 205.4 ps and 22.5 ps. At SS the memory clock pins lie +8.7 and +3.9 ps from the mean at the data
ways, +11.7 and +6.5 ps at the tag ways and +16.5 and +10.7 ps at the buffer
halves, whose two pins each are within 0.2 ps of each other.

Of 45,723 logic cells (6,366 um2), 2,205 are hold buffers with 161 um2, which
is 2.5% of the cell area (2.8% in r08). SLVT cells are 9.0% of all cells.

On eight threads, synthesis took 2 minutes, floorplan and placement 10, the
clock tree 4, global routing 5, detailed routing and fill 41 and the final
stage 4.

Not done
--------

* The planted-fault targets still do not include a memory off its M4 tracks
  (r07).
