{
  "top": "isu_subcore",
  "files": ["rtl/pkg/isu_pkg.sv", "rtl/*.sv"],
  "inc": [],
  "clocks": [{"port": "clk", "period_ns": 1.111, "target_ns": 1.111}],
  "reset": {"port": "rst_n", "active": "low", "sync": true},
  "bench": {"top": "isu_top_tb", "files": ["tb/isu_top_tb.sv"], "inc": ["tb"], "data": ["tb/vectors"], "seconds": 40,
            "instance": "dut.u_subcore0",
            "plusargs": ["+test=workload", "+test=core_reset", "+test=axi_reset", "+test=counters", "+test=read_slots",
                         "+test=var_queue", "+test=exit_reuse", "+test=block_barrier", "+test=fetch_miss", "+test=axi_regs",
                         "+test=busy", "+test=launch_limits"]},
  "spec": "doc/interface.rst",
  "model": "model/isu_model.py",
  "macros": ["fakeram_256x128", "fakeram_32x46", "fakeregfile_64x64"],
  "platform": "asap7",
  "flow": {"config": "flow/isu_subcore/config.mk", "sdc": ["constraints/isu_subcore_func.sdc"]},
  "goal": {"figure": "cells", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
