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
