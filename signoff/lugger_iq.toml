include = "signoff/lugger_iq.limits.toml"
design = "design.json"

[files]
synth = "build/flow/results/asap7/lugger_iq/base/1_2_yosys.v"
odb = "build/flow/results/asap7/lugger_iq/base/6_final.odb"
gds = "build/flow/results/asap7/lugger_iq/base/6_final.gds"

[[macro]]
name = "fakeregfile_64x64"
model = ["model/fakeregfile_64x64.sv"]

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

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
reason = "no register answers in response bits 11:9 (PORT_ENABLE reads 0 above bit 3, WATERMARK above bit 4, ERROR above bit 8, IDENT is 0x1A7, an unknown address reads 0), so the specification makes them 0 in every response"

[power]
workload = "test=workload"

# Supply sources at the bumps
# A server die takes its core supply through a flip-chip array of power and ground bumps over
# the cores. At about 1.6 W/mm2 and 0.7 V a rail draws 2.3 A/mm2. With each rail's bumps 50 um
# apart (400 a mm2) a bump carries about 6 mA, well within a fine-pitch bump's rating. The
# rails are offset by half a pitch both ways, so neighbouring bumps stand 35 um apart, and each
# pad is 16 um wide.
# The array is taken centred on the block, with a VDD bump at its centre: three columns of
# three VDD bumps and two columns of four VSS bumps. Each pad lands on the one M9 strap of its
# rail that crosses it, and feeds it at four points 4 um apart along the 16 um crossing. The
# points stand on the straps of the power grid script, so they must move with them.
sources.VDD = [
  ["M9", 15.08, 34.72], ["M9", 15.08, 38.72], ["M9", 15.08, 42.72], ["M9", 15.08, 46.72],
  ["M9", 15.08, 84.72], ["M9", 15.08, 88.72], ["M9", 15.08, 92.72], ["M9", 15.08, 96.72],
  ["M9", 15.08, 134.72], ["M9", 15.08, 138.72], ["M9", 15.08, 142.72], ["M9", 15.08, 146.72],
  ["M9", 58.28, 34.72], ["M9", 58.28, 38.72], ["M9", 58.28, 42.72], ["M9", 58.28, 46.72],
  ["M9", 58.28, 84.72], ["M9", 58.28, 88.72], ["M9", 58.28, 92.72], ["M9", 58.28, 96.72],
  ["M9", 58.28, 134.72], ["M9", 58.28, 138.72], ["M9", 58.28, 142.72], ["M9", 58.28, 146.72],
  ["M9", 101.48, 34.72], ["M9", 101.48, 38.72], ["M9", 101.48, 42.72], ["M9", 101.48, 46.72],
  ["M9", 101.48, 84.72], ["M9", 101.48, 88.72], ["M9", 101.48, 92.72], ["M9", 101.48, 96.72],
  ["M9", 101.48, 134.72], ["M9", 101.48, 138.72], ["M9", 101.48, 142.72], ["M9", 101.48, 146.72],
]
sources.VSS = [
  ["M9", 33.48, 9.72], ["M9", 33.48, 13.72], ["M9", 33.48, 17.72], ["M9", 33.48, 21.72],
  ["M9", 33.48, 59.72], ["M9", 33.48, 63.72], ["M9", 33.48, 67.72], ["M9", 33.48, 71.72],
  ["M9", 33.48, 109.72], ["M9", 33.48, 113.72], ["M9", 33.48, 117.72], ["M9", 33.48, 121.72],
  ["M9", 33.48, 159.72], ["M9", 33.48, 163.72], ["M9", 33.48, 167.72], ["M9", 33.48, 171.72],
  ["M9", 76.68, 9.72], ["M9", 76.68, 13.72], ["M9", 76.68, 17.72], ["M9", 76.68, 21.72],
  ["M9", 76.68, 59.72], ["M9", 76.68, 63.72], ["M9", 76.68, 67.72], ["M9", 76.68, 71.72],
  ["M9", 76.68, 109.72], ["M9", 76.68, 113.72], ["M9", 76.68, 117.72], ["M9", 76.68, 121.72],
  ["M9", 76.68, 159.72], ["M9", 76.68, 163.72], ["M9", 76.68, 167.72], ["M9", 76.68, 171.72],
]
