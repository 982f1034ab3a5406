r08: rebuilt partition through routing
======================================

The partition was built again from synthesis with the memories on the M4
tracks (r07) and ``scan_en`` held low in the functional SDC (r06):
``make subcore-place subcore-cts subcore-grt subcore-route``.
Synthesis gave the same 42,885 cells as r04, and the floorplan check passed
(67 passed, 0 failed).

Clock tree
----------

========================================== ============= ============
Figure                                     SS            FF
========================================== ============= ============
Mean latency from the ``clk`` pin          222.0 ps      129.6 ps
Earliest and latest flop                   212.5, 231.5  122.8, 136.5
Skew over the flops                        19.0 ps       13.8 ps
Memory clock pins, from the mean           +6.8 to +16.5 +3.2 to +9.2
========================================== ============= ============

The tree has 712 buffers, five in every path, and 564 dummy loads. The
post-tree repair found 243 setup endpoints under the 10 ps margin (worst
-19.3 ps) and 1,299 hold endpoints (worst -22.3 ps, at the buffer macros' data
inputs). It added 1,465 hold buffers in the functional pass and 889 in the
shift pass, and left setup at +37.6 ps and hold at +14.9 ps.

Global route
------------

Global routing had no overflow on any layer (M2 45%, M3 39%, M4 33%, M5 10%,
M6 16% used). Setup on the routed estimate opened at -38.9 ps over 80
endpoints and was repaired to +14.3 ps, with 101 more hold buffers. Hold ended
at +15.0 ps and the design area at 9,831 um2 (58%).

Detailed route
--------------

The memory pins were all reached this time, with no ``DRT-0419`` warning.
Detailed routing converged to no violation, but slowly::

  [INFO DRT-0199]   Number of violations = 18052.    (iteration 0)
  [INFO DRT-0199]   Number of violations = 2103.     (iteration 1)
  [INFO DRT-0199]   Number of violations = 1.        (iteration 10 to 50, between 1 and 10)
  [INFO DRT-0199]   Number of violations = 0.

From iteration 10 the last markers were M5 spacing between the 0.4 um clock pin
and the ``fill_data`` pins on the next M5 tracks, 24 nm away::

  violation type: Metal Spacing
    srcs: net:fill_data[2] net:clk
    bbox = (79.9440, 0.0000) - (79.9680, 0.2270) on Layer M5

The router cleared them in the end, but they cost about 40 of its 60 minutes.
The floorplan now keeps 0.2 um clear on both sides of the clock pin. That was
checked through pin placement only (nearest pin 240 nm from ``clk``, against
48 nm here), not through routing. ``check_antennas`` found no violation, as
the kit has no antenna rules. Filler cells were placed.

Run times on eight threads: synthesis 2.5 min, floorplan and placement 14 min,
clock tree 4 min, global route 19 min, detailed route and fill 91 min.

Not done
--------

* The final stage (extraction, ``6_final.odb``, GDS) and the abstract views
  (``make subcore-final subcore-views``) were not run, so ``final.odb`` and
  ``final.gds`` do not exist yet.
* No timing after detailed routing: the slack in the run table is the global
  route's estimate.
* The whole sign-off was not run on this database.
