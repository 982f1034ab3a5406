include = "signoff/isu_top.limits.toml"
design = "design.json"
patience = 4

# The partition's hand-off views. Before they were delivered, the top was rehearsed on views written from an
# earlier routed partition, named with -D.
[vars]
partition_views = "build/isu_subcore/views"
partition_gds = "build/isu_subcore/final.gds"

[files]
synth = "build/isu_top/synth.v"
odb = "build/isu_top/final.odb"
gds = "build/isu_top/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/isu_top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/isu_top_shift.sdc"]

# HARDENED PARTITION
[[macro]]
name = "isu_subcore"
lef = "$partition_views/isu_subcore.lef"
gds = "$partition_gds"
lib = { slow = "$partition_views/isu_subcore_slow.lib", fast = "$partition_views/isu_subcore_fast.lib", typical = "$partition_views/isu_subcore_typical.lib" }

[[macro]]
name = "fakeregfile_64x64"
model = ["rtl/macros/fakeregfile_64x64.v"]

[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "fakeram_32x46"

# CROSSINGS
[[crossing]]
scheme = "synchroniser"
from = ["s_axi_aresetn"]
to = ["u_axi_clock.u_aresetn_sync.first_stage"]
modes = ["func"]
reason = "the divider takes the AXI4-Lite reset through a two-flop clk synchronizer, because axi_clk runs at the clk rate while the divider is in reset"

# STRUCTURE
[[allow]]
what = "constant_output"
names = ["s_axi_bresp", "s_axi_rresp"]
reason = "every AXI4-Lite response is OKAY"

[[allow]]
what = "unread_input"
names = ["s_axi_awprot", "s_axi_arprot"]
reason = "the protection bits are ignored"

[[allow]]
what = "unread_input"
names = ["s_axi_awaddr[0]", "s_axi_awaddr[1]", "s_axi_araddr[0]", "s_axi_araddr[1]"]
reason = "every register is a 32-bit word, so the byte offset is ignored"

[[allow]]
what = "unread_input"
names = ["s_axi_wstrb[1]", "s_axi_wstrb[2]", "s_axi_wstrb[3]",
         "s_axi_wdata[6]", "s_axi_wdata[7]", "s_axi_wdata[8]", "s_axi_wdata[9]",
         "s_axi_wdata[1*]", "s_axi_wdata[2*]", "s_axi_wdata[3*]"]
reason = "every writable bit lies in bits 5:0 of byte 0, so the upper bytes and bits 31:6 of the data are ignored"

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the spine's flops become scan flops after synthesis, and each top chain is stitched through its spine segment ahead of u_subcore0"

# SECOND BENCH
[[extra_bench]]
top = "isu_extra_tb"
files = ["tb/extra/isu_extra_tb.sv"]
plusargs = ["+test=select_order", "+test=fetch_redirect", "+test=fill_ways"]
