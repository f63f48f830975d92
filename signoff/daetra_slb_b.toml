include = ["signoff/daetra_slb.limits.toml", "signoff/daetra_slb_common.toml"]
design = "design.json"

# the flow's build folder; another one is named with -D flow=FOLDER
[vars]
flow = "build/flow"

# the netlist is the A-step's, which the ECO keeps equal in logic
[files]
synth = "$flow/synth/daetra_slb.v"
def = "$flow/eco_final/daetra_slb.def"
gds = "$flow/eco_final/daetra_slb.gds"

# the workload run at the B-step period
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

# logic, pins, outline and the clock tree of the routed A-step layout stay as they are; the ECO
# sizes cells, swaps thresholds, adds buffers and moves cells
[frozen]
start = "$flow/final/daetra_slb.def"
keep = ["ports", "logic", "clock_tree", "pins", "pin_order", "outline"]
reason = "B-step timing ECO on the routed A-step layout"
