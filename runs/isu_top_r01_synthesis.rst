isu_top r01: spine synthesis and the early sign-off gate
========================================================

The top was synthesized with the four partitions as black boxes (``make
top-synth``, Yosys through ORFS, ``CORNER`` = WC, LVT first with RVT and SLVT
allowed, no adder map, ``SYNTH_ARGS`` = -noabc, DFFHQx4 barred, four threads).
The partition's RTL stays in the file list and ``isu_subcore`` is named in
``SYNTH_BLACKBOXES``. The run takes 40 s.

Bring-up
--------

Three attempts failed before the netlist was written.

* The slang front end elaborates the boxed partition's children and stopped on
  the memories::

    rtl/isu_ibuf_ram.sv:14:3: error: unknown module 'fakeregfile_64x64'

  The memories' Liberty is now given to the top as well, as the partition
  flow does, so that they are known cells.

* The box kept its default parameter on every instance, which OpenSTA rejects
  in a netlist::

    isu_subcore #(
      .WARPS(32'b00000000000000000000000000001100)
    ) u_subcore0 (
    [ERROR STA-0171] .../1_2_yosys.v line 89116, syntax error

  A canonicalize hook (``flow/isu_top/synth_box.tcl``) drops the parameter.
  The partition is hardened with the same default, so nothing is lost.

* ORFS then loads the netlist into a database, which needs a LEF for the box::

    [ERROR ORD-2013] instance u_subcore0 LEF master isu_subcore not found.

  ``top-synth`` therefore stops at the Yosys netlist. The database step
  belongs to the floorplan, once the partition's abstract exists.

Figures
-------

================================= =========== ============
Figure                            Plan        Synthesis
================================= =========== ============
Spine cells (partitions excluded) 14,000      14,033
Flops                             n/a         2,848
Buffers                           n/a         838
SLVT share                        at most 25% 18.8%
Standard cell area (um2)          n/a         1,852
================================= =========== ============

The one clock gate (``ICGx1_ASAP7_75t_R`` in ``isu_clock_gate``) is kept.
Yosys merged the divider flop with the ``axi_phase`` port register, since
both have the same reset and next state. The gate's enable is therefore driven
by the ``axi_phase`` flop.

Early sign-off
--------------

The first early run, with only the ``[[macro]]`` entry for the partition and
the two modes added, passed every judged check. The path from
``s_axi_aresetn`` into the divider's reset synchronizer was still timed as
a synchronous ``axi_clk`` to ``clk`` path, which only the whole run judges. In
an OpenSTA session of our own on the same netlist and SDC it fails by design::

  1100.00 1100.00 ^ input external delay
     4.24 1104.24 ^ s_axi_aresetn (in)
          1104.24 ^ u_axi_clock.u_aresetn_sync.first_stage$_DFF_P_/D
          1061.46   data required time
           -42.78   slack (VIOLATED)

and by 13.7 ps for hold. The constraints now bound that one path with
``set_max_delay -ignore_clock_latency`` at 1.3 ns (1.1 ns outside and 0.2 ns
to the first stage) and cut its hold check. Its ``[[crossing]]`` entry names the
synchronizer. The same session then gives 179 ps of slack against the bound.

===================================== ========== ==========
``s_axi_aresetn`` to the synchronizer  Before     After
===================================== ========== ==========
Setup slack, SS, ideal clocks         -42.8 ps   +179.2 ps (bound)
Hold slack                            -13.7 ps   not checked (cut)
===================================== ========== ==========

``signoff run signoff/isu_top.toml --early build/isu_top/synth.v`` gives
SIGNOFF PARTIAL in 47 s, with lock, exceptions (3 of 3), constrained (12 of
12) and sdc (20 of 20) passed and placement not applicable to a netlist. Its
notes::

  note: 8 scan pins have no driver yet, which only an early run allows: scan_out[0], ...
  note: there is no Liberty yet for isu_subcore (no lib given), so its paths,
  unconstrained endpoints and unclocked registers were not judged

Not checked
-----------

* Paths into and out of the partitions, since the partition has no Liberty
  view yet.
* The ``[[allow]]`` entries for the constant responses and the unread
  AXI4-Lite bits, and the ``[[crossing]]`` entry, wait for the structure and
  crossings checks of a whole run. The unread bits were listed from the
  netlist (``s_axi_awprot``, ``s_axi_arprot``, address bits 1:0, ``s_axi_wstrb``
  bits 3:1 and ``s_axi_wdata`` bits 31:6).
* Once the flops are replaced, ``scan_en`` reaches 2,848 spine scan flops and
  the clock gate's test enable under the 555 ps input budget. This is not
  timed before placement.
