include = ["signoff/daetra_slb.limits.toml", "signoff/daetra_slb_common.toml"]
design = "design.json"

# flow build folder, overridden with -D flow=FOLDER
[vars]
flow = "build/flow"

[files]
synth = "$flow/synth/daetra_slb.v"
def = "$flow/final/daetra_slb.def"
gds = "$flow/final/daetra_slb.gds"

# workload at the testbench's default period (A-step)
[power]
workload = "test=workload"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]
