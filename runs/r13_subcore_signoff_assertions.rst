r13: partition sign-off after the assertion change
==================================================

The top's gate-level runs from random and all-ones starts failed at the first
clock edges on the partition's RTL assertions (isu_top r04, gatesim), because
the partition's registered reset starts at a random level. Commits
``e119215`` and ``dff8973`` make the partition's assertions wait for a reset
of at least two cycles. Synthesis removes the arming flops together with the
assertions, so the layout of r10 stands. The top's gatesim then passed 24 of
24 on r04's netlists.

The RTL is no longer the one that r12 judged, so the partition's whole run was
repeated on the same layout, on six jobs, in 20 minutes::

  SIGNOFF PASS isu_subcore: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults

All figures equal r12's, and the record check compared them with
``runs/signoff.csv`` (15 of 15 within 2%). The deck ran on 36 of the die's
176 windows, as sign-off draws them. This run's folder is the one that the
top's configuration names as the partition's report.
