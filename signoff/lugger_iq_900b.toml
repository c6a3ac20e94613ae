include = "signoff/lugger_iq_900b.limits.toml"
design = "design_900b.json"

# Time-outs are doubled for a flat block of 50,000 cells and eight macros.
patience = 2

# Stepping B is a metal-only change on the grade's final database. Its netlist is proved against
# the patched RTL resynthesized with the grade's settings, whose register arrays are named as in
# the grade's netlist (make builds the copy with eco/900b/name_like.py), since the routed netlist
# keeps the grade's names.
[files]
synth = "build/900b/synth/results/asap7/lugger_iq/base/1_2_yosys_grade_names.v"
odb = "build/900b/flow/results/asap7/lugger_iq/base/6_final.odb"
gds = "build/900b/flow/results/asap7/lugger_iq/base/6_final.gds"

[[macro]]
name = "fakeregfile_64x64"
model = ["model/fakeregfile_64x64.sv"]

[[mode]]
name = "func"
sdc = ["constraints/g900_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/g900_shift.sdc"]

# What the change keeps from the grade
[frozen]
start = "build/g900/flow/results/asap7/lugger_iq/base/6_final.odb"
keep = ["base_layers", "placement", "clock_tree", "pins", "outline"]
layers = ["V4", "M5", "V5", "M6", "V6", "M7", "V7", "M8", "V8", "M9"]
reason = "stepping B rewires spare cells that the grade's base layers already hold, and routes the changed nets on M1 to M4 alone, so that the grade's masks from V4 up are used again unchanged"

# Scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flops are swapped for scan flops after floorplan and stitched into 16 chains after global placement, so the synthesized netlist has no scan; functional mode holds scan_en at 0"

# Configuration response
[[allow]]
what = "constant_output"
names = ["cfg_out_data[9]", "cfg_out_data[10]", "cfg_out_data[11]"]
reason = "no register answers in response bits 11:9 (PORT_ENABLE reads 0 above bit 3, WATERMARK above bit 4, ERROR above bit 8, IDENT is 0x1A8 in stepping B, an unknown address reads 0), so the specification makes them 0 in every response"

[power]
workload = "+test=workload +period_ns=1.111"

# Supply sources at the bumps
# A server die takes its core supply through a flip-chip array of power and ground bumps over
# the cores. At about 1.6 W/mm2 and 0.7 V a rail draws 2.3 A/mm2. With each rail's bumps 50 um
# apart (400 a mm2) a bump carries about 6 mA, well within a fine-pitch bump's rating. The
# rails are offset by half a pitch both ways, so neighbouring bumps stand 35 um apart, and each
# pad is 16 um wide.
# Where the array falls on the block is set at the chip level. It is taken with VDD columns at
# x = 48.776 and 98.776 um, VSS columns at 23.776 and 73.776 um, and the rows centred in height,
# which gives two columns of three VDD bumps and two columns of four VSS bumps over the block.
# Each pad feeds the M9 strap of its rail nearest its centre (47.322 and 101.322 um for VDD,
# 26.322 and 74.322 um for VSS, all under the pad), at four points 4 um apart along the 16 um
# crossing. The points stand on the straps that flow/g900/pdn.tcl draws in the grade's base
# layers, which stepping B keeps.
sources.VDD = [
  ["M9", 47.322, 35.8], ["M9", 47.322, 39.8], ["M9", 47.322, 43.8], ["M9", 47.322, 47.8],
  ["M9", 47.322, 85.8], ["M9", 47.322, 89.8], ["M9", 47.322, 93.8], ["M9", 47.322, 97.8],
  ["M9", 47.322, 135.8], ["M9", 47.322, 139.8], ["M9", 47.322, 143.8], ["M9", 47.322, 147.8],
  ["M9", 101.322, 35.8], ["M9", 101.322, 39.8], ["M9", 101.322, 43.8], ["M9", 101.322, 47.8],
  ["M9", 101.322, 85.8], ["M9", 101.322, 89.8], ["M9", 101.322, 93.8], ["M9", 101.322, 97.8],
  ["M9", 101.322, 135.8], ["M9", 101.322, 139.8], ["M9", 101.322, 143.8], ["M9", 101.322, 147.8],
]
sources.VSS = [
  ["M9", 26.322, 10.8], ["M9", 26.322, 14.8], ["M9", 26.322, 18.8], ["M9", 26.322, 22.8],
  ["M9", 26.322, 60.8], ["M9", 26.322, 64.8], ["M9", 26.322, 68.8], ["M9", 26.322, 72.8],
  ["M9", 26.322, 110.8], ["M9", 26.322, 114.8], ["M9", 26.322, 118.8], ["M9", 26.322, 122.8],
  ["M9", 26.322, 160.8], ["M9", 26.322, 164.8], ["M9", 26.322, 168.8], ["M9", 26.322, 172.8],
  ["M9", 74.322, 10.8], ["M9", 74.322, 14.8], ["M9", 74.322, 18.8], ["M9", 74.322, 22.8],
  ["M9", 74.322, 60.8], ["M9", 74.322, 64.8], ["M9", 74.322, 68.8], ["M9", 74.322, 72.8],
  ["M9", 74.322, 110.8], ["M9", 74.322, 114.8], ["M9", 74.322, 118.8], ["M9", 74.322, 122.8],
  ["M9", 74.322, 160.8], ["M9", 74.322, 164.8], ["M9", 74.322, 168.8], ["M9", 74.322, 172.8],
]
