include = ["signoff/daetra_slb.limits.toml", "signoff/daetra_slb_common.toml"]
design = "design.json"

# flow build folder, overridden with -D flow=FOLDER
[vars]
flow = "build/flow"

# the netlist is the A-step's, which the ECO keeps equal in logic
[files]
synth = "$flow/synth/daetra_slb.v"
def = "$flow/eco_final/daetra_slb.def"
gds = "$flow/eco_final/daetra_slb.gds"

# workload at the B-step period
[power]
workload = "test=workload +period_ns=0.8888"

[[mode]]
name = "func"
sdc = ["constraints/func_b.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# the B-step clock, 1.125 GHz
[[goal]]
figure = "period_ns"
max = 0.8888

# the ECO only sizes cells, swaps thresholds, adds buffers and moves cells
[frozen]
start = "$flow/final/daetra_slb.def"
keep = ["ports", "logic", "clock_tree", "pins", "pin_order", "outline"]
reason = "B-step timing ECO on the routed A-step layout"
