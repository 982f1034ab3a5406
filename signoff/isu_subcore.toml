include = "signoff/isu_subcore.limits.toml"
design = "designs/isu_subcore.json"
patience = 3

[files]
synth = "build/isu_subcore/synth.v"
odb = "build/isu_subcore/final.odb"
gds = "build/isu_subcore/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/isu_subcore_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/isu_subcore_shift.sdc"]

# PARTITION PORT BUDGETS
[[timing.port]]
name = "issue_op*"
modes = ["func"]
output_ns = [0.0, 0.500]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.040, 0.600]
output_ns = [0.0, 0.600]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "*"
modes = ["shift"]
input_pct = [0.0, 40]
output_pct = [0.0, 40]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[macro]]
name = "fakeregfile_64x64"
model = ["rtl/macros/fakeregfile_64x64.v"]

[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "fakeram_32x46"

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "every flop becomes a scan flop after synthesis, and the eight chains are stitched after global placement"

# SECOND BENCH
# The top's directed bench, which reaches the partition as dut.u_subcore0 like the main bench.
[[extra_bench]]
top = "isu_extra_tb"
files = ["tb/extra/isu_extra_tb.sv"]
plusargs = ["+test=select_order", "+test=fetch_redirect", "+test=fill_ways"]

# PARTITION BENCH
# The partition alone as dut, so its own pins are judged, among them the miss address hold.
[[extra_bench]]
top = "isu_subcore_tb"
files = ["tb/part/isu_subcore_tb.sv"]
plusargs = ["+test=traffic", "+test=busy", "+test=no_prefetch"]
