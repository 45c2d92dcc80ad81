include = "signoff/carpinus_nms.limits.toml"
design = "design.json"
patience = 3

[files]
synth = "build/synth/carpinus_nms.v"

[[mode]]
name = "func"
sdc = ["constraints/carpinus_nms_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/carpinus_nms_shift.sdc"]

[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "fakeram7_64x256"
model = ["sim/fakeram7_64x256.sv"]
