include = "signoff/isu_top.limits.toml"
design = "design.json"
patience = 4

# The partition's hand-off views. Before they were delivered, the top was rehearsed on views written from an
# earlier routed partition, named with -D.
[vars]
partition_views = "build/isu_subcore/views"
partition_gds = "build/isu_subcore/final.gds"
partition_report = "build/signoff/isu_subcore_pass/report.json"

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
report = "$partition_report"

[[macro]]
name = "fakeregfile_64x64"
model = ["rtl/macros/fakeregfile_64x64.v"]

[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "fakeram_32x46"

# POWER
# The die is fed by flip-chip bumps over its M9 stripes, VDD and VSS on alternate stripe pairs, each rail on a
# grid of 21.6 um across and 43.2 um up, with 16 um pads. Each bump feeds its stripe at five points under the
# pad. Each partition draws the power of its own whole sign-off run (48.4 mW in its passing run, with
# typical-only memory views).
[power]
macro_mw.isu_subcore = 48.4
# Written by flow/isu_top/bumps.tcl: 98 VDD and 84 VSS bumps, 16.0 um pads, each rail at 21.6 um across and 43.2 um up.
sources.VDD = [
  ["M9", 18.864, 3.860], ["M9", 18.864, 7.060], ["M9", 18.864, 10.260], ["M9", 18.864, 13.460], ["M9", 18.864, 16.660],
  ["M9", 18.864, 47.060], ["M9", 18.864, 50.260], ["M9", 18.864, 53.460], ["M9", 18.864, 56.660], ["M9", 18.864, 59.860],
  ["M9", 18.864, 90.260], ["M9", 18.864, 93.460], ["M9", 18.864, 96.660], ["M9", 18.864, 99.860], ["M9", 18.864, 103.060],
  ["M9", 18.864, 133.460], ["M9", 18.864, 136.660], ["M9", 18.864, 139.860], ["M9", 18.864, 143.060], ["M9", 18.864, 146.260],
  ["M9", 18.864, 176.660], ["M9", 18.864, 179.860], ["M9", 18.864, 183.060], ["M9", 18.864, 186.260], ["M9", 18.864, 189.460],
  ["M9", 18.864, 219.860], ["M9", 18.864, 223.060], ["M9", 18.864, 226.260], ["M9", 18.864, 229.460], ["M9", 18.864, 232.660],
  ["M9", 18.864, 263.060], ["M9", 18.864, 266.260], ["M9", 18.864, 269.460], ["M9", 18.864, 272.660], ["M9", 18.864, 275.860],
  ["M9", 40.464, 3.860], ["M9", 40.464, 7.060], ["M9", 40.464, 10.260], ["M9", 40.464, 13.460], ["M9", 40.464, 16.660],
  ["M9", 40.464, 47.060], ["M9", 40.464, 50.260], ["M9", 40.464, 53.460], ["M9", 40.464, 56.660], ["M9", 40.464, 59.860],
  ["M9", 40.464, 90.260], ["M9", 40.464, 93.460], ["M9", 40.464, 96.660], ["M9", 40.464, 99.860], ["M9", 40.464, 103.060],
  ["M9", 40.464, 133.460], ["M9", 40.464, 136.660], ["M9", 40.464, 139.860], ["M9", 40.464, 143.060], ["M9", 40.464, 146.260],
  ["M9", 40.464, 176.660], ["M9", 40.464, 179.860], ["M9", 40.464, 183.060], ["M9", 40.464, 186.260], ["M9", 40.464, 189.460],
  ["M9", 40.464, 219.860], ["M9", 40.464, 223.060], ["M9", 40.464, 226.260], ["M9", 40.464, 229.460], ["M9", 40.464, 232.660],
  ["M9", 40.464, 263.060], ["M9", 40.464, 266.260], ["M9", 40.464, 269.460], ["M9", 40.464, 272.660], ["M9", 40.464, 275.860],
  ["M9", 62.064, 3.860], ["M9", 62.064, 7.060], ["M9", 62.064, 10.260], ["M9", 62.064, 13.460], ["M9", 62.064, 16.660],
  ["M9", 62.064, 47.060], ["M9", 62.064, 50.260], ["M9", 62.064, 53.460], ["M9", 62.064, 56.660], ["M9", 62.064, 59.860],
  ["M9", 62.064, 90.260], ["M9", 62.064, 93.460], ["M9", 62.064, 96.660], ["M9", 62.064, 99.860], ["M9", 62.064, 103.060],
  ["M9", 62.064, 133.460], ["M9", 62.064, 136.660], ["M9", 62.064, 139.860], ["M9", 62.064, 143.060], ["M9", 62.064, 146.260],
  ["M9", 62.064, 176.660], ["M9", 62.064, 179.860], ["M9", 62.064, 183.060], ["M9", 62.064, 186.260], ["M9", 62.064, 189.460],
  ["M9", 62.064, 219.860], ["M9", 62.064, 223.060], ["M9", 62.064, 226.260], ["M9", 62.064, 229.460], ["M9", 62.064, 232.660],
  ["M9", 62.064, 263.060], ["M9", 62.064, 266.260], ["M9", 62.064, 269.460], ["M9", 62.064, 272.660], ["M9", 62.064, 275.860],
  ["M9", 83.664, 3.860], ["M9", 83.664, 7.060], ["M9", 83.664, 10.260], ["M9", 83.664, 13.460], ["M9", 83.664, 16.660],
  ["M9", 83.664, 47.060], ["M9", 83.664, 50.260], ["M9", 83.664, 53.460], ["M9", 83.664, 56.660], ["M9", 83.664, 59.860],
  ["M9", 83.664, 90.260], ["M9", 83.664, 93.460], ["M9", 83.664, 96.660], ["M9", 83.664, 99.860], ["M9", 83.664, 103.060],
  ["M9", 83.664, 133.460], ["M9", 83.664, 136.660], ["M9", 83.664, 139.860], ["M9", 83.664, 143.060], ["M9", 83.664, 146.260],
  ["M9", 83.664, 176.660], ["M9", 83.664, 179.860], ["M9", 83.664, 183.060], ["M9", 83.664, 186.260], ["M9", 83.664, 189.460],
  ["M9", 83.664, 219.860], ["M9", 83.664, 223.060], ["M9", 83.664, 226.260], ["M9", 83.664, 229.460], ["M9", 83.664, 232.660],
  ["M9", 83.664, 263.060], ["M9", 83.664, 266.260], ["M9", 83.664, 269.460], ["M9", 83.664, 272.660], ["M9", 83.664, 275.860],
  ["M9", 105.264, 3.860], ["M9", 105.264, 7.060], ["M9", 105.264, 10.260], ["M9", 105.264, 13.460], ["M9", 105.264, 16.660],
  ["M9", 105.264, 47.060], ["M9", 105.264, 50.260], ["M9", 105.264, 53.460], ["M9", 105.264, 56.660], ["M9", 105.264, 59.860],
  ["M9", 105.264, 90.260], ["M9", 105.264, 93.460], ["M9", 105.264, 96.660], ["M9", 105.264, 99.860], ["M9", 105.264, 103.060],
  ["M9", 105.264, 133.460], ["M9", 105.264, 136.660], ["M9", 105.264, 139.860], ["M9", 105.264, 143.060], ["M9", 105.264, 146.260],
  ["M9", 105.264, 176.660], ["M9", 105.264, 179.860], ["M9", 105.264, 183.060], ["M9", 105.264, 186.260], ["M9", 105.264, 189.460],
  ["M9", 105.264, 219.860], ["M9", 105.264, 223.060], ["M9", 105.264, 226.260], ["M9", 105.264, 229.460], ["M9", 105.264, 232.660],
  ["M9", 105.264, 263.060], ["M9", 105.264, 266.260], ["M9", 105.264, 269.460], ["M9", 105.264, 272.660], ["M9", 105.264, 275.860],
  ["M9", 126.864, 3.860], ["M9", 126.864, 7.060], ["M9", 126.864, 10.260], ["M9", 126.864, 13.460], ["M9", 126.864, 16.660],
  ["M9", 126.864, 47.060], ["M9", 126.864, 50.260], ["M9", 126.864, 53.460], ["M9", 126.864, 56.660], ["M9", 126.864, 59.860],
  ["M9", 126.864, 90.260], ["M9", 126.864, 93.460], ["M9", 126.864, 96.660], ["M9", 126.864, 99.860], ["M9", 126.864, 103.060],
  ["M9", 126.864, 133.460], ["M9", 126.864, 136.660], ["M9", 126.864, 139.860], ["M9", 126.864, 143.060], ["M9", 126.864, 146.260],
  ["M9", 126.864, 176.660], ["M9", 126.864, 179.860], ["M9", 126.864, 183.060], ["M9", 126.864, 186.260], ["M9", 126.864, 189.460],
  ["M9", 126.864, 219.860], ["M9", 126.864, 223.060], ["M9", 126.864, 226.260], ["M9", 126.864, 229.460], ["M9", 126.864, 232.660],
  ["M9", 126.864, 263.060], ["M9", 126.864, 266.260], ["M9", 126.864, 269.460], ["M9", 126.864, 272.660], ["M9", 126.864, 275.860],
  ["M9", 148.464, 3.860], ["M9", 148.464, 7.060], ["M9", 148.464, 10.260], ["M9", 148.464, 13.460], ["M9", 148.464, 16.660],
  ["M9", 148.464, 47.060], ["M9", 148.464, 50.260], ["M9", 148.464, 53.460], ["M9", 148.464, 56.660], ["M9", 148.464, 59.860],
  ["M9", 148.464, 90.260], ["M9", 148.464, 93.460], ["M9", 148.464, 96.660], ["M9", 148.464, 99.860], ["M9", 148.464, 103.060],
  ["M9", 148.464, 133.460], ["M9", 148.464, 136.660], ["M9", 148.464, 139.860], ["M9", 148.464, 143.060], ["M9", 148.464, 146.260],
  ["M9", 148.464, 176.660], ["M9", 148.464, 179.860], ["M9", 148.464, 183.060], ["M9", 148.464, 186.260], ["M9", 148.464, 189.460],
  ["M9", 148.464, 219.860], ["M9", 148.464, 223.060], ["M9", 148.464, 226.260], ["M9", 148.464, 229.460], ["M9", 148.464, 232.660],
  ["M9", 148.464, 263.060], ["M9", 148.464, 266.260], ["M9", 148.464, 269.460], ["M9", 148.464, 272.660], ["M9", 148.464, 275.860],
  ["M9", 170.064, 3.860], ["M9", 170.064, 7.060], ["M9", 170.064, 10.260], ["M9", 170.064, 13.460], ["M9", 170.064, 16.660],
  ["M9", 170.064, 47.060], ["M9", 170.064, 50.260], ["M9", 170.064, 53.460], ["M9", 170.064, 56.660], ["M9", 170.064, 59.860],
  ["M9", 170.064, 90.260], ["M9", 170.064, 93.460], ["M9", 170.064, 96.660], ["M9", 170.064, 99.860], ["M9", 170.064, 103.060],
  ["M9", 170.064, 133.460], ["M9", 170.064, 136.660], ["M9", 170.064, 139.860], ["M9", 170.064, 143.060], ["M9", 170.064, 146.260],
  ["M9", 170.064, 176.660], ["M9", 170.064, 179.860], ["M9", 170.064, 183.060], ["M9", 170.064, 186.260], ["M9", 170.064, 189.460],
  ["M9", 170.064, 219.860], ["M9", 170.064, 223.060], ["M9", 170.064, 226.260], ["M9", 170.064, 229.460], ["M9", 170.064, 232.660],
  ["M9", 170.064, 263.060], ["M9", 170.064, 266.260], ["M9", 170.064, 269.460], ["M9", 170.064, 272.660], ["M9", 170.064, 275.860],
  ["M9", 191.664, 3.860], ["M9", 191.664, 7.060], ["M9", 191.664, 10.260], ["M9", 191.664, 13.460], ["M9", 191.664, 16.660],
  ["M9", 191.664, 47.060], ["M9", 191.664, 50.260], ["M9", 191.664, 53.460], ["M9", 191.664, 56.660], ["M9", 191.664, 59.860],
  ["M9", 191.664, 90.260], ["M9", 191.664, 93.460], ["M9", 191.664, 96.660], ["M9", 191.664, 99.860], ["M9", 191.664, 103.060],
  ["M9", 191.664, 133.460], ["M9", 191.664, 136.660], ["M9", 191.664, 139.860], ["M9", 191.664, 143.060], ["M9", 191.664, 146.260],
  ["M9", 191.664, 176.660], ["M9", 191.664, 179.860], ["M9", 191.664, 183.060], ["M9", 191.664, 186.260], ["M9", 191.664, 189.460],
  ["M9", 191.664, 219.860], ["M9", 191.664, 223.060], ["M9", 191.664, 226.260], ["M9", 191.664, 229.460], ["M9", 191.664, 232.660],
  ["M9", 191.664, 263.060], ["M9", 191.664, 266.260], ["M9", 191.664, 269.460], ["M9", 191.664, 272.660], ["M9", 191.664, 275.860],
  ["M9", 213.264, 3.860], ["M9", 213.264, 7.060], ["M9", 213.264, 10.260], ["M9", 213.264, 13.460], ["M9", 213.264, 16.660],
  ["M9", 213.264, 47.060], ["M9", 213.264, 50.260], ["M9", 213.264, 53.460], ["M9", 213.264, 56.660], ["M9", 213.264, 59.860],
  ["M9", 213.264, 90.260], ["M9", 213.264, 93.460], ["M9", 213.264, 96.660], ["M9", 213.264, 99.860], ["M9", 213.264, 103.060],
  ["M9", 213.264, 133.460], ["M9", 213.264, 136.660], ["M9", 213.264, 139.860], ["M9", 213.264, 143.060], ["M9", 213.264, 146.260],
  ["M9", 213.264, 176.660], ["M9", 213.264, 179.860], ["M9", 213.264, 183.060], ["M9", 213.264, 186.260], ["M9", 213.264, 189.460],
  ["M9", 213.264, 219.860], ["M9", 213.264, 223.060], ["M9", 213.264, 226.260], ["M9", 213.264, 229.460], ["M9", 213.264, 232.660],
  ["M9", 213.264, 263.060], ["M9", 213.264, 266.260], ["M9", 213.264, 269.460], ["M9", 213.264, 272.660], ["M9", 213.264, 275.860],
  ["M9", 234.864, 3.860], ["M9", 234.864, 7.060], ["M9", 234.864, 10.260], ["M9", 234.864, 13.460], ["M9", 234.864, 16.660],
  ["M9", 234.864, 47.060], ["M9", 234.864, 50.260], ["M9", 234.864, 53.460], ["M9", 234.864, 56.660], ["M9", 234.864, 59.860],
  ["M9", 234.864, 90.260], ["M9", 234.864, 93.460], ["M9", 234.864, 96.660], ["M9", 234.864, 99.860], ["M9", 234.864, 103.060],
  ["M9", 234.864, 133.460], ["M9", 234.864, 136.660], ["M9", 234.864, 139.860], ["M9", 234.864, 143.060], ["M9", 234.864, 146.260],
  ["M9", 234.864, 176.660], ["M9", 234.864, 179.860], ["M9", 234.864, 183.060], ["M9", 234.864, 186.260], ["M9", 234.864, 189.460],
  ["M9", 234.864, 219.860], ["M9", 234.864, 223.060], ["M9", 234.864, 226.260], ["M9", 234.864, 229.460], ["M9", 234.864, 232.660],
  ["M9", 234.864, 263.060], ["M9", 234.864, 266.260], ["M9", 234.864, 269.460], ["M9", 234.864, 272.660], ["M9", 234.864, 275.860],
  ["M9", 256.464, 3.860], ["M9", 256.464, 7.060], ["M9", 256.464, 10.260], ["M9", 256.464, 13.460], ["M9", 256.464, 16.660],
  ["M9", 256.464, 47.060], ["M9", 256.464, 50.260], ["M9", 256.464, 53.460], ["M9", 256.464, 56.660], ["M9", 256.464, 59.860],
  ["M9", 256.464, 90.260], ["M9", 256.464, 93.460], ["M9", 256.464, 96.660], ["M9", 256.464, 99.860], ["M9", 256.464, 103.060],
  ["M9", 256.464, 133.460], ["M9", 256.464, 136.660], ["M9", 256.464, 139.860], ["M9", 256.464, 143.060], ["M9", 256.464, 146.260],
  ["M9", 256.464, 176.660], ["M9", 256.464, 179.860], ["M9", 256.464, 183.060], ["M9", 256.464, 186.260], ["M9", 256.464, 189.460],
  ["M9", 256.464, 219.860], ["M9", 256.464, 223.060], ["M9", 256.464, 226.260], ["M9", 256.464, 229.460], ["M9", 256.464, 232.660],
  ["M9", 256.464, 263.060], ["M9", 256.464, 266.260], ["M9", 256.464, 269.460], ["M9", 256.464, 272.660], ["M9", 256.464, 275.860],
  ["M9", 278.064, 3.860], ["M9", 278.064, 7.060], ["M9", 278.064, 10.260], ["M9", 278.064, 13.460], ["M9", 278.064, 16.660],
  ["M9", 278.064, 47.060], ["M9", 278.064, 50.260], ["M9", 278.064, 53.460], ["M9", 278.064, 56.660], ["M9", 278.064, 59.860],
  ["M9", 278.064, 90.260], ["M9", 278.064, 93.460], ["M9", 278.064, 96.660], ["M9", 278.064, 99.860], ["M9", 278.064, 103.060],
  ["M9", 278.064, 133.460], ["M9", 278.064, 136.660], ["M9", 278.064, 139.860], ["M9", 278.064, 143.060], ["M9", 278.064, 146.260],
  ["M9", 278.064, 176.660], ["M9", 278.064, 179.860], ["M9", 278.064, 183.060], ["M9", 278.064, 186.260], ["M9", 278.064, 189.460],
  ["M9", 278.064, 219.860], ["M9", 278.064, 223.060], ["M9", 278.064, 226.260], ["M9", 278.064, 229.460], ["M9", 278.064, 232.660],
  ["M9", 278.064, 263.060], ["M9", 278.064, 266.260], ["M9", 278.064, 269.460], ["M9", 278.064, 272.660], ["M9", 278.064, 275.860],
  ["M9", 299.664, 3.860], ["M9", 299.664, 7.060], ["M9", 299.664, 10.260], ["M9", 299.664, 13.460], ["M9", 299.664, 16.660],
  ["M9", 299.664, 47.060], ["M9", 299.664, 50.260], ["M9", 299.664, 53.460], ["M9", 299.664, 56.660], ["M9", 299.664, 59.860],
  ["M9", 299.664, 90.260], ["M9", 299.664, 93.460], ["M9", 299.664, 96.660], ["M9", 299.664, 99.860], ["M9", 299.664, 103.060],
  ["M9", 299.664, 133.460], ["M9", 299.664, 136.660], ["M9", 299.664, 139.860], ["M9", 299.664, 143.060], ["M9", 299.664, 146.260],
  ["M9", 299.664, 176.660], ["M9", 299.664, 179.860], ["M9", 299.664, 183.060], ["M9", 299.664, 186.260], ["M9", 299.664, 189.460],
  ["M9", 299.664, 219.860], ["M9", 299.664, 223.060], ["M9", 299.664, 226.260], ["M9", 299.664, 229.460], ["M9", 299.664, 232.660],
  ["M9", 299.664, 263.060], ["M9", 299.664, 266.260], ["M9", 299.664, 269.460], ["M9", 299.664, 272.660], ["M9", 299.664, 275.860],
]
sources.VSS = [
  ["M9", 26.464, 25.460], ["M9", 26.464, 28.660], ["M9", 26.464, 31.860], ["M9", 26.464, 35.060], ["M9", 26.464, 38.260],
  ["M9", 26.464, 68.660], ["M9", 26.464, 71.860], ["M9", 26.464, 75.060], ["M9", 26.464, 78.260], ["M9", 26.464, 81.460],
  ["M9", 26.464, 111.860], ["M9", 26.464, 115.060], ["M9", 26.464, 118.260], ["M9", 26.464, 121.460], ["M9", 26.464, 124.660],
  ["M9", 26.464, 155.060], ["M9", 26.464, 158.260], ["M9", 26.464, 161.460], ["M9", 26.464, 164.660], ["M9", 26.464, 167.860],
  ["M9", 26.464, 198.260], ["M9", 26.464, 201.460], ["M9", 26.464, 204.660], ["M9", 26.464, 207.860], ["M9", 26.464, 211.060],
  ["M9", 26.464, 241.460], ["M9", 26.464, 244.660], ["M9", 26.464, 247.860], ["M9", 26.464, 251.060], ["M9", 26.464, 254.260],
  ["M9", 48.064, 25.460], ["M9", 48.064, 28.660], ["M9", 48.064, 31.860], ["M9", 48.064, 35.060], ["M9", 48.064, 38.260],
  ["M9", 48.064, 68.660], ["M9", 48.064, 71.860], ["M9", 48.064, 75.060], ["M9", 48.064, 78.260], ["M9", 48.064, 81.460],
  ["M9", 48.064, 111.860], ["M9", 48.064, 115.060], ["M9", 48.064, 118.260], ["M9", 48.064, 121.460], ["M9", 48.064, 124.660],
  ["M9", 48.064, 155.060], ["M9", 48.064, 158.260], ["M9", 48.064, 161.460], ["M9", 48.064, 164.660], ["M9", 48.064, 167.860],
  ["M9", 48.064, 198.260], ["M9", 48.064, 201.460], ["M9", 48.064, 204.660], ["M9", 48.064, 207.860], ["M9", 48.064, 211.060],
  ["M9", 48.064, 241.460], ["M9", 48.064, 244.660], ["M9", 48.064, 247.860], ["M9", 48.064, 251.060], ["M9", 48.064, 254.260],
  ["M9", 69.664, 25.460], ["M9", 69.664, 28.660], ["M9", 69.664, 31.860], ["M9", 69.664, 35.060], ["M9", 69.664, 38.260],
  ["M9", 69.664, 68.660], ["M9", 69.664, 71.860], ["M9", 69.664, 75.060], ["M9", 69.664, 78.260], ["M9", 69.664, 81.460],
  ["M9", 69.664, 111.860], ["M9", 69.664, 115.060], ["M9", 69.664, 118.260], ["M9", 69.664, 121.460], ["M9", 69.664, 124.660],
  ["M9", 69.664, 155.060], ["M9", 69.664, 158.260], ["M9", 69.664, 161.460], ["M9", 69.664, 164.660], ["M9", 69.664, 167.860],
  ["M9", 69.664, 198.260], ["M9", 69.664, 201.460], ["M9", 69.664, 204.660], ["M9", 69.664, 207.860], ["M9", 69.664, 211.060],
  ["M9", 69.664, 241.460], ["M9", 69.664, 244.660], ["M9", 69.664, 247.860], ["M9", 69.664, 251.060], ["M9", 69.664, 254.260],
  ["M9", 91.264, 25.460], ["M9", 91.264, 28.660], ["M9", 91.264, 31.860], ["M9", 91.264, 35.060], ["M9", 91.264, 38.260],
  ["M9", 91.264, 68.660], ["M9", 91.264, 71.860], ["M9", 91.264, 75.060], ["M9", 91.264, 78.260], ["M9", 91.264, 81.460],
  ["M9", 91.264, 111.860], ["M9", 91.264, 115.060], ["M9", 91.264, 118.260], ["M9", 91.264, 121.460], ["M9", 91.264, 124.660],
  ["M9", 91.264, 155.060], ["M9", 91.264, 158.260], ["M9", 91.264, 161.460], ["M9", 91.264, 164.660], ["M9", 91.264, 167.860],
  ["M9", 91.264, 198.260], ["M9", 91.264, 201.460], ["M9", 91.264, 204.660], ["M9", 91.264, 207.860], ["M9", 91.264, 211.060],
  ["M9", 91.264, 241.460], ["M9", 91.264, 244.660], ["M9", 91.264, 247.860], ["M9", 91.264, 251.060], ["M9", 91.264, 254.260],
  ["M9", 112.864, 25.460], ["M9", 112.864, 28.660], ["M9", 112.864, 31.860], ["M9", 112.864, 35.060], ["M9", 112.864, 38.260],
  ["M9", 112.864, 68.660], ["M9", 112.864, 71.860], ["M9", 112.864, 75.060], ["M9", 112.864, 78.260], ["M9", 112.864, 81.460],
  ["M9", 112.864, 111.860], ["M9", 112.864, 115.060], ["M9", 112.864, 118.260], ["M9", 112.864, 121.460], ["M9", 112.864, 124.660],
  ["M9", 112.864, 155.060], ["M9", 112.864, 158.260], ["M9", 112.864, 161.460], ["M9", 112.864, 164.660], ["M9", 112.864, 167.860],
  ["M9", 112.864, 198.260], ["M9", 112.864, 201.460], ["M9", 112.864, 204.660], ["M9", 112.864, 207.860], ["M9", 112.864, 211.060],
  ["M9", 112.864, 241.460], ["M9", 112.864, 244.660], ["M9", 112.864, 247.860], ["M9", 112.864, 251.060], ["M9", 112.864, 254.260],
  ["M9", 134.464, 25.460], ["M9", 134.464, 28.660], ["M9", 134.464, 31.860], ["M9", 134.464, 35.060], ["M9", 134.464, 38.260],
  ["M9", 134.464, 68.660], ["M9", 134.464, 71.860], ["M9", 134.464, 75.060], ["M9", 134.464, 78.260], ["M9", 134.464, 81.460],
  ["M9", 134.464, 111.860], ["M9", 134.464, 115.060], ["M9", 134.464, 118.260], ["M9", 134.464, 121.460], ["M9", 134.464, 124.660],
  ["M9", 134.464, 155.060], ["M9", 134.464, 158.260], ["M9", 134.464, 161.460], ["M9", 134.464, 164.660], ["M9", 134.464, 167.860],
  ["M9", 134.464, 198.260], ["M9", 134.464, 201.460], ["M9", 134.464, 204.660], ["M9", 134.464, 207.860], ["M9", 134.464, 211.060],
  ["M9", 134.464, 241.460], ["M9", 134.464, 244.660], ["M9", 134.464, 247.860], ["M9", 134.464, 251.060], ["M9", 134.464, 254.260],
  ["M9", 156.064, 25.460], ["M9", 156.064, 28.660], ["M9", 156.064, 31.860], ["M9", 156.064, 35.060], ["M9", 156.064, 38.260],
  ["M9", 156.064, 68.660], ["M9", 156.064, 71.860], ["M9", 156.064, 75.060], ["M9", 156.064, 78.260], ["M9", 156.064, 81.460],
  ["M9", 156.064, 111.860], ["M9", 156.064, 115.060], ["M9", 156.064, 118.260], ["M9", 156.064, 121.460], ["M9", 156.064, 124.660],
  ["M9", 156.064, 155.060], ["M9", 156.064, 158.260], ["M9", 156.064, 161.460], ["M9", 156.064, 164.660], ["M9", 156.064, 167.860],
  ["M9", 156.064, 198.260], ["M9", 156.064, 201.460], ["M9", 156.064, 204.660], ["M9", 156.064, 207.860], ["M9", 156.064, 211.060],
  ["M9", 156.064, 241.460], ["M9", 156.064, 244.660], ["M9", 156.064, 247.860], ["M9", 156.064, 251.060], ["M9", 156.064, 254.260],
  ["M9", 177.664, 25.460], ["M9", 177.664, 28.660], ["M9", 177.664, 31.860], ["M9", 177.664, 35.060], ["M9", 177.664, 38.260],
  ["M9", 177.664, 68.660], ["M9", 177.664, 71.860], ["M9", 177.664, 75.060], ["M9", 177.664, 78.260], ["M9", 177.664, 81.460],
  ["M9", 177.664, 111.860], ["M9", 177.664, 115.060], ["M9", 177.664, 118.260], ["M9", 177.664, 121.460], ["M9", 177.664, 124.660],
  ["M9", 177.664, 155.060], ["M9", 177.664, 158.260], ["M9", 177.664, 161.460], ["M9", 177.664, 164.660], ["M9", 177.664, 167.860],
  ["M9", 177.664, 198.260], ["M9", 177.664, 201.460], ["M9", 177.664, 204.660], ["M9", 177.664, 207.860], ["M9", 177.664, 211.060],
  ["M9", 177.664, 241.460], ["M9", 177.664, 244.660], ["M9", 177.664, 247.860], ["M9", 177.664, 251.060], ["M9", 177.664, 254.260],
  ["M9", 199.264, 25.460], ["M9", 199.264, 28.660], ["M9", 199.264, 31.860], ["M9", 199.264, 35.060], ["M9", 199.264, 38.260],
  ["M9", 199.264, 68.660], ["M9", 199.264, 71.860], ["M9", 199.264, 75.060], ["M9", 199.264, 78.260], ["M9", 199.264, 81.460],
  ["M9", 199.264, 111.860], ["M9", 199.264, 115.060], ["M9", 199.264, 118.260], ["M9", 199.264, 121.460], ["M9", 199.264, 124.660],
  ["M9", 199.264, 155.060], ["M9", 199.264, 158.260], ["M9", 199.264, 161.460], ["M9", 199.264, 164.660], ["M9", 199.264, 167.860],
  ["M9", 199.264, 198.260], ["M9", 199.264, 201.460], ["M9", 199.264, 204.660], ["M9", 199.264, 207.860], ["M9", 199.264, 211.060],
  ["M9", 199.264, 241.460], ["M9", 199.264, 244.660], ["M9", 199.264, 247.860], ["M9", 199.264, 251.060], ["M9", 199.264, 254.260],
  ["M9", 220.864, 25.460], ["M9", 220.864, 28.660], ["M9", 220.864, 31.860], ["M9", 220.864, 35.060], ["M9", 220.864, 38.260],
  ["M9", 220.864, 68.660], ["M9", 220.864, 71.860], ["M9", 220.864, 75.060], ["M9", 220.864, 78.260], ["M9", 220.864, 81.460],
  ["M9", 220.864, 111.860], ["M9", 220.864, 115.060], ["M9", 220.864, 118.260], ["M9", 220.864, 121.460], ["M9", 220.864, 124.660],
  ["M9", 220.864, 155.060], ["M9", 220.864, 158.260], ["M9", 220.864, 161.460], ["M9", 220.864, 164.660], ["M9", 220.864, 167.860],
  ["M9", 220.864, 198.260], ["M9", 220.864, 201.460], ["M9", 220.864, 204.660], ["M9", 220.864, 207.860], ["M9", 220.864, 211.060],
  ["M9", 220.864, 241.460], ["M9", 220.864, 244.660], ["M9", 220.864, 247.860], ["M9", 220.864, 251.060], ["M9", 220.864, 254.260],
  ["M9", 242.464, 25.460], ["M9", 242.464, 28.660], ["M9", 242.464, 31.860], ["M9", 242.464, 35.060], ["M9", 242.464, 38.260],
  ["M9", 242.464, 68.660], ["M9", 242.464, 71.860], ["M9", 242.464, 75.060], ["M9", 242.464, 78.260], ["M9", 242.464, 81.460],
  ["M9", 242.464, 111.860], ["M9", 242.464, 115.060], ["M9", 242.464, 118.260], ["M9", 242.464, 121.460], ["M9", 242.464, 124.660],
  ["M9", 242.464, 155.060], ["M9", 242.464, 158.260], ["M9", 242.464, 161.460], ["M9", 242.464, 164.660], ["M9", 242.464, 167.860],
  ["M9", 242.464, 198.260], ["M9", 242.464, 201.460], ["M9", 242.464, 204.660], ["M9", 242.464, 207.860], ["M9", 242.464, 211.060],
  ["M9", 242.464, 241.460], ["M9", 242.464, 244.660], ["M9", 242.464, 247.860], ["M9", 242.464, 251.060], ["M9", 242.464, 254.260],
  ["M9", 264.064, 25.460], ["M9", 264.064, 28.660], ["M9", 264.064, 31.860], ["M9", 264.064, 35.060], ["M9", 264.064, 38.260],
  ["M9", 264.064, 68.660], ["M9", 264.064, 71.860], ["M9", 264.064, 75.060], ["M9", 264.064, 78.260], ["M9", 264.064, 81.460],
  ["M9", 264.064, 111.860], ["M9", 264.064, 115.060], ["M9", 264.064, 118.260], ["M9", 264.064, 121.460], ["M9", 264.064, 124.660],
  ["M9", 264.064, 155.060], ["M9", 264.064, 158.260], ["M9", 264.064, 161.460], ["M9", 264.064, 164.660], ["M9", 264.064, 167.860],
  ["M9", 264.064, 198.260], ["M9", 264.064, 201.460], ["M9", 264.064, 204.660], ["M9", 264.064, 207.860], ["M9", 264.064, 211.060],
  ["M9", 264.064, 241.460], ["M9", 264.064, 244.660], ["M9", 264.064, 247.860], ["M9", 264.064, 251.060], ["M9", 264.064, 254.260],
  ["M9", 285.664, 25.460], ["M9", 285.664, 28.660], ["M9", 285.664, 31.860], ["M9", 285.664, 35.060], ["M9", 285.664, 38.260],
  ["M9", 285.664, 68.660], ["M9", 285.664, 71.860], ["M9", 285.664, 75.060], ["M9", 285.664, 78.260], ["M9", 285.664, 81.460],
  ["M9", 285.664, 111.860], ["M9", 285.664, 115.060], ["M9", 285.664, 118.260], ["M9", 285.664, 121.460], ["M9", 285.664, 124.660],
  ["M9", 285.664, 155.060], ["M9", 285.664, 158.260], ["M9", 285.664, 161.460], ["M9", 285.664, 164.660], ["M9", 285.664, 167.860],
  ["M9", 285.664, 198.260], ["M9", 285.664, 201.460], ["M9", 285.664, 204.660], ["M9", 285.664, 207.860], ["M9", 285.664, 211.060],
  ["M9", 285.664, 241.460], ["M9", 285.664, 244.660], ["M9", 285.664, 247.860], ["M9", 285.664, 251.060], ["M9", 285.664, 254.260],
  ["M9", 307.264, 25.460], ["M9", 307.264, 28.660], ["M9", 307.264, 31.860], ["M9", 307.264, 35.060], ["M9", 307.264, 38.260],
  ["M9", 307.264, 68.660], ["M9", 307.264, 71.860], ["M9", 307.264, 75.060], ["M9", 307.264, 78.260], ["M9", 307.264, 81.460],
  ["M9", 307.264, 111.860], ["M9", 307.264, 115.060], ["M9", 307.264, 118.260], ["M9", 307.264, 121.460], ["M9", 307.264, 124.660],
  ["M9", 307.264, 155.060], ["M9", 307.264, 158.260], ["M9", 307.264, 161.460], ["M9", 307.264, 164.660], ["M9", 307.264, 167.860],
  ["M9", 307.264, 198.260], ["M9", 307.264, 201.460], ["M9", 307.264, 204.660], ["M9", 307.264, 207.860], ["M9", 307.264, 211.060],
  ["M9", 307.264, 241.460], ["M9", 307.264, 244.660], ["M9", 307.264, 247.860], ["M9", 307.264, 251.060], ["M9", 307.264, 254.260],
]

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
         "s_axi_wdata[6]", "s_axi_wdata[7]", "s_axi_wdata[8]", "s_axi_wdata[9]", "s_axi_wdata[10]",
         "s_axi_wdata[11]", "s_axi_wdata[12]", "s_axi_wdata[13]", "s_axi_wdata[14]", "s_axi_wdata[15]",
         "s_axi_wdata[16]", "s_axi_wdata[17]", "s_axi_wdata[18]", "s_axi_wdata[19]", "s_axi_wdata[20]",
         "s_axi_wdata[21]", "s_axi_wdata[22]", "s_axi_wdata[23]", "s_axi_wdata[24]", "s_axi_wdata[25]",
         "s_axi_wdata[26]", "s_axi_wdata[27]", "s_axi_wdata[28]", "s_axi_wdata[29]", "s_axi_wdata[30]",
         "s_axi_wdata[31]"]
reason = "every writable bit lies in bits 5:0 of byte 0, so the upper bytes and bits 31:6 of the data are ignored"

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the spine's flops become scan flops after synthesis, and each top chain is stitched through its spine segment behind u_subcore3, ahead of scan_out"

# SECOND BENCH
[[extra_bench]]
top = "isu_extra_tb"
files = ["tb/extra/isu_extra_tb.sv"]
plusargs = ["+test=select_order", "+test=fetch_redirect", "+test=fill_ways"]
