Plainview-ISU release 1.0
=========================

Release 1.0 of ``isu_top`` is commit ``7fc1b00`` (tag ``v1.0``). Every
result below comes from one uninterrupted ``make signoff`` of that commit in a
clean clone, with an empty build folder, on eight threads, from 01:59 to
07:24 UTC on 2026-12-22: partition sign-off run r18, top sign-off run
isu_top r12 and flat run f11 (``runs/r18_release_build.rst``). The commits
after ``7fc1b00`` change the records and documents only.

Verdicts
--------

================================== ===================================================
Step                               Verdict of the release build
================================== ===================================================
``isu_subcore``, ``--release``     ``SIGNOFF PASS isu_subcore``, 29 checks passed,
                                   the specification's lock compared (r18)
``isu_top``, ``--release``         ``SIGNOFF PASS isu_top``, 30 checks passed,
                                   the lock compared, r18 as the level below
                                   (isu_top r12)
Flat timing, both levels           passed in every mode and corner (f11)
``scan_en`` at the shift clock     passed at SS and FF (f11)
Scan flush of the routed netlists  8 of 8 chains at each level, no mismatch
Target checks                      every check passed
Hand-off views and their check     written, and its check passed
================================== ===================================================

Each project check also ran on its planted faults in the same build and
failed on every one of them, as it must (``scan-enable-sta-bad``,
``scan-shift-bad``, ``target-checks-bad``, ``handoff-check-bad``).

The databases of both levels equal, bit for bit, those that runs r14 to r17
and isu_top r10 and r11 signed off before (the GDS files with their record
dates set aside), so the layouts that the earlier records describe are the
released ones.

Hand-off views
--------------

``make handoff`` wrote the views into ``build/handoff`` of the release build:
294 MB in 37 files, both levels' GDS, abstract LEF, Liberty at SS, TT and FF, netlist, SPEF and the SDC of each mode, the clock budget and the flat reports. Its ``MANIFEST`` names commit ``7fc1b00`` and lists a SHA-256
for every file; the manifest itself has the SHA-256
``a6e117391d2e6866164d7051d555e902b1a1716f17e853f6846472648191ffe8``. No view
file is committed, and ``make signoff`` writes them again. What the views
cannot carry, and the figures to use instead, are in Plainview-ISU integration
notes, Hand-off views.

Targets against results
-----------------------

Every figure below was measured by the release build (r18, isu_top r12 and
f11) and equals that of the runs before it on the same databases (r17,
isu_top r11 and f10).

=========================================== ==================== =========================
Target                                      Limit                Release 1.0
=========================================== ==================== =========================
Clock                                       900 MHz (1.111 ns)   met at both levels and flat
Issue rate, workload, per 1,000 cycles      at least 950         950
Partition setup / hold, sign-off            0 ps                 +23.1 / +9.2 ps
Top setup / hold, sign-off, func            0 ps                 +41.7 / +10.4 ps
Flat setup / hold, func, SS and FF          0 ps                 +16.3 / +11.8 ps
Flat setup / hold, shift, SS and FF         0 ps                 +77.2 / +11.8 ps
Insertion from ``clk``, SS                  595 ps               514.9 ps
Insertion behind the divider, SS            714 ps               488.7 ps
Flat skew, SS / FF                          100 ps               60.7 / 53.5 ps
IR drop, partition, VDD / VSS               0.5%                 0.32% / 0.30%
IR drop, top, VDD / VSS                     1.5%                 1.05% / 1.32%
IR drop, both levels, VDD / VSS             2%                   1.37% / 1.62%
Die area, partition / top                   17,100 / 90,100 um2  17,096 / 90,040 um2
SLVT share, partition / spine               at most 25%          12.65% / 11.54%
Hold buffers, partition / spine             under 10% of cells   2.78% / 7.50%
Power, workload, TT (estimate)                                   203.5 mW, 48.4 mW each
                                                                 partition
Scan chains flushed, routed netlists        every bit            8 of 8 at each level
DRC, LVS, router markers                    clean                pass
=========================================== ==================== =========================

The DRC deck runs on a share of the windows: the release build drew 36 of the
partition's 176 and 185 of the top's 924, and further draws of the same GDS
bring them to 98 (r16) and 372 (``runs/r18_release_build.rst``), with no
judged marker. The README's table of targets gives the verification figures
(coverage, mutants, bench runs, model compare) with their runs.

Figures that pass through the memories rest on their typical-only Liberty
views and are estimates.

Open at release
---------------

* The floorplan stage carries only the port strips' VDD pieces to the
  partition grid; a third ECO round on the routed database carries the VSS
  pieces, whose via enclosure reaches 27 nm past the core edge. Moving this
  into the floorplan changes every later database and was not done for this
  release.
* The top's worst sign-off hold is +10.4 ps (shift, FF), and the flat skew
  60.7 ps of 100, set by the spine registers that routing leaves about 20 ps
  early and by coupling on the west trunk branch (8.7 ps east to west). A
  double-spacing rule on the trunk was not tried.
* DRC has not run on every window (above).
* ``scan_en`` is held in both sign-off modes and timed only by the flat run at
  the shift clock. There is no at-speed capture mode, and the scan flush is
  two-state and zero-delay.
* The memories have typical-only Liberty views, so power, drop and the paths
  through them are estimates, and the views of ``isu_top`` cannot carry the
  ``axi_clk`` arcs, the ``s_axi_aresetn`` hold, the partitions' clock trees,
  the shift mode or the memories' doubled derate (Plainview-ISU integration
  notes, Hand-off views).
* Mutant survivors: 101 at the top; 2 and 91 (equivalent, unproven), 92, 101
  and 110 at the partition, with 110 caught by the partition bench only.
* ``make signoff`` repeats exactly at eight threads; no other thread count was
  tried.
* The README's open items list the rest, each with its reason.

``signoff/pending`` is empty: no sign-off check is failing or waived.
