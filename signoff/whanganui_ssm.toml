include = "signoff/whanganui_ssm.limits.toml"
design = "design.json"

# about 100,000 cells with 15 macros: detailed checks and simulations of the
# final netlist take several times the default time-outs
patience = 4

[files]
synth = "build/flow/results/asap7/whanganui_ssm/base/1_2_yosys.v"
odb = "build/flow/results/asap7/whanganui_ssm/base/6_final.odb"
gds = "build/flow/results/asap7/whanganui_ssm/base/6_final.gds"

[[macro]]
name = "fakeregfile_64x64"
model = ["tb/models/fakeregfile_64x64.v"]

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/models/fakeregfile_128x64.v"]

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# scan ports are not used in func; they get the north-edge budget
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.590]
output_ns = [0.0, 0.590]

# shift budget for every port: 40% of the 10 ns scan clock
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# scan
# the flow swaps the flops for scan flops and stitches the chains after
# global placement, so the RTL's scan ports are only connected in the layout
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are inserted by the flow after synthesis"

# activity for power
[power]
workload = "test=workload"
