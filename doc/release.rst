Plainview-ISU release 1.2
=========================

Release 1.2 of ``isu_top`` is commit ``f07e34e`` (tag ``v1.2``). It changes the
partition's variable-latency queue: its head may now leave in any cycle whose
allocate stage holds no fixed-latency operation, unless the operation in
control would lose a read slot or follow it on the same interval-2 unit
(Plainview-ISU interface, Variable-latency queue; design review S4 to S6). The
workload's issue rate rises from 930 to 962 per partition per 1,000 cycles, as
the lowest of the bench's four draws of a loop that follows the stated
workload, against the goal of 950. The spine is that of release 1.1.

Every layout result below comes from the build recorded as partition sign-off
run r22, top sign-off run isu_top r14 and flat run f13
(``runs/r22_queue_leave_release_build.rst``), made in steps in clean clones
with an empty build folder, on eight threads, on 2026-12-23. The partition was
built through its routed database, and the top through its three ECO rounds,
at ``7508d13``. The partition's repair round, views and GDS were made again at
``f07e34e``, which makes the round's swaps on the source database, and the
top's port-strip round and GDS again on that GDS. Every sign-off, flat, scan,
target and hand-off step ran at ``f07e34e``. The top was thus laid out on the
partition's views from before that fix, which differ from the final views by
at most 1.07 ps in any arc, and judged on the final views. A ``make signoff``
of one commit in one piece was not run, and a top laid out again at
``f07e34e`` (isu_top r15) stopped in its functional ECO round with the
router's DRT-1231, so ``make signoff`` of the release commit does not finish
(see Open at release). The commits after ``f07e34e`` change records and
documents only.

Verdicts
--------

================================== ===================================================
Step                               Verdict
================================== ===================================================
``isu_subcore``, ``--release``     ``SIGNOFF PASS isu_subcore``, 29 checks passed,
                                   the specification's lock compared (r22)
``isu_top``, ``--release``         ``SIGNOFF PASS isu_top``, 30 checks passed,
                                   the lock compared, r22 as the level below
                                   (isu_top r14)
Flat timing, both levels           passed in every mode and corner (f13)
``scan_en`` at the shift clock     passed at SS and FF (f13)
Scan flush of the routed netlists  8 of 8 chains at each level, no mismatch
Target checks                      every check passed
Hand-off views and their check     written, and its check passed
================================== ===================================================

Each project check also ran on its planted faults in the same build and
failed on every one of them, as it must (``scan-enable-sta-bad``,
``scan-shift-bad``, ``target-checks-bad``, ``handoff-check-bad``).

The first partition sign-off of the build failed its routing and LVS checks
on 10 open nets: the repair round's threshold-voltage swaps, made while the
global router tracked the database, had removed the wires of the nets on the
three swapped cells. From ``f07e34e`` a round that changes no net makes its
swaps on the source database in a session of its own, where every wire stays
(``runs/r22_queue_leave_release_build.rst``).

Hand-off views
--------------

``make handoff`` wrote the views into ``build/handoff`` of the build:
296 MB in 37 files, both levels' GDS, abstract LEF, Liberty at SS, TT and FF,
netlist, SPEF and the SDC of each mode, the clock budget and the flat reports.
Its ``MANIFEST`` names commit ``f07e34e`` (and ``f07e34e`` for the partition
views) and lists a SHA-256 for every file; the manifest itself has the SHA-256
``d5318210fdbc232575cb2a3d0d2483cbda75af7cb3bf6bac56006b745124fd3d``. No view file is committed, and ``make signoff`` writes them
again. What the views cannot carry, and the figures to use instead, are in
Plainview-ISU integration notes, Hand-off views.

Targets against results
-----------------------

Every layout figure below was measured by the build of release 1.2 (r22,
isu_top r14 and f13).

=========================================== ==================== =========================
Target                                      Limit                Release 1.2
=========================================== ==================== =========================
Clock                                       900 MHz (1.111 ns)   met at both levels and flat
Issue rate, workload, per 1,000 cycles      at least 950         962, the lowest of four
                                                                 draws (983, 962, 988, 981)
Partition setup / hold, sign-off            0 ps                 +10.4 / +5.5 ps
Top setup / hold, sign-off, func            0 ps                 +26.7 / +11.3 ps
Top setup / hold, sign-off, shift           0 ps                 +102.0 / +10.9 ps
Flat setup / hold, func, SS and FF          0 ps                 +10.4 / +9.5 ps
Flat setup / hold, shift, SS and FF         0 ps                 +101.3 / +9.5 ps
Insertion from ``clk``, SS                  595 ps               497.3 ps
Insertion behind the divider, SS            714 ps               482.0 ps
Flat skew, SS / FF                          100 ps               40.0 / 28.5 ps
IR drop, partition, VDD / VSS               0.5%                 0.31% / 0.30%
IR drop, top, VDD / VSS                     1.5%                 1.05% / 1.32%
IR drop, both levels, VDD / VSS             2%                   1.37% / 1.62%
Die area, partition / top                   17,100 / 90,100 um2  17,096 / 90,040 um2
SLVT share, partition / spine               at most 25%          10.69% / 7.58%
Hold buffers, partition / spine             under 10% of cells   2.65% / 7.83%
Power, workload, TT (estimate)                                   203.5 mW, 48.4 mW each
                                                                 partition
Scan chains flushed, routed netlists        every bit            8 of 8 at each level
DRC, LVS, router markers                    clean                pass
=========================================== ==================== =========================

The DRC deck runs on a share of the windows: the build drew 36 of the
partition's 176 and 185 of the top's 924, with no judged marker. The README's
table of targets gives the verification figures (coverage, mutants, bench
runs, model compare) with their runs.

Figures that pass through the memories rest on their typical-only Liberty
views and are estimates.

Open at release
---------------

* The partition's margins are smaller than release 1.1's: setup +10.4 ps
  (+23.1 ps before) on the L0 read into the instruction buffer, and hold
  +5.5 ps (+9.2 ps before) at a fill-data input in shift mode.
* The floorplan stage carries only the port strips' VDD pieces to the
  partition grid; a third ECO round on the routed database carries the VSS
  pieces, whose via enclosure reaches 27 nm past the core edge.
* DRC has not run on every window of this release's GDS (above).
* ``scan_en`` is held in both sign-off modes and timed only by the flat run at
  the shift clock. There is no at-speed capture mode, and the scan flush is
  two-state and zero-delay.
* The memories have typical-only Liberty views, so power, drop and the paths
  through them are estimates, and the views of ``isu_top`` cannot carry the
  ``axi_clk`` arcs, the ``s_axi_aresetn`` hold, the partitions' clock trees,
  the shift mode or the memories' doubled derate (Plainview-ISU integration
  notes, Hand-off views).
* Mutant survivors: 101 at the top; 2 (equivalent, unproven), 92, 101 and 110
  at the partition, with 110 caught by the partition bench only.
* The bench's store-role guard passes by one store over its bar for role 1,
  and the start-state register that fixes its phase was not found.
* ``make signoff`` of ``f07e34e`` does not finish: the top laid out again on
  the final partition views placed differently from isu_top r14, and its
  functional ECO round stopped in the router with DRT-1231 (isu_top r15).
  Release 1.2 was built in steps, not by one ``make signoff``.
* The README's open items list the rest, each with its reason.

``signoff/pending`` was empty at the release commit: no sign-off check was failing or waived.
