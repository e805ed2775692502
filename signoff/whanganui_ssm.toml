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

# clock domain crossings
[[crossing]]
scheme = "synchroniser"
from = ["u_config.commit_ack_reg", "u_config.commit_req_reg", "u_config.irq_ack_reg", "u_config.irq_req_reg", "u_config.status_ack_reg", "u_config.status_req_reg", "u_lane_fifo.read_gray[*]_reg", "u_lane_fifo.read_hold_q_reg", "u_lane_fifo.write_flush_q_reg", "u_lane_fifo.write_gray[*]_reg"]
reason = "level request and acknowledge of the commit, interrupt and status handshakes, and the lane FIFO's Gray pointers and flush and hold levels, each into a two-flop synchronizer"

[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
to = ["u_core_reset_sync.stage1_reg", "u_core_reset_sync.stage2_reg"]
modes = ["func"]
reason = "core reset pin, asserted asynchronously and released through its synchronizer"

[[crossing]]
scheme = "reset"
from = ["lane_rst_n"]
to = ["u_lane_reset_sync.stage1_reg", "u_lane_reset_sync.stage2_reg"]
modes = ["func"]
reason = "lane reset pin, asserted asynchronously and released through its synchronizer"

[[crossing]]
scheme = "reset"
from = ["apb_rst_n"]
to = ["u_apb_reset_sync.stage1_reg", "u_apb_reset_sync.stage2_reg"]
modes = ["func"]
reason = "APB reset pin, asserted asynchronously and released through its synchronizer"

[[crossing]]
scheme = "reset"
from = ["u_apb_reset_sync.stage2_reg", "u_core_reset_sync.stage2_reg"]
modes = ["func"]
reason = "each domain's synchronized reset crosses to the other as an indication through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_regfile.held_*_reg"]
to = ["u_config.cfg_*_reg", "gen_slice[*].u_slice.geometry_*_reg"]
reason = "held geometry, stable from the commit request until its acknowledge, loaded in the core domain after the synchronized request into the shadow registers and the slices' copies"

[[crossing]]
scheme = "qualified"
from = ["u_config.irq_req_enable_reg", "u_config.irq_write_value[*]_reg"]
to = ["u_irq.irq_enable[*]_reg", "u_irq.irq_status[*]_reg"]
reason = "interrupt enable and clear values, held from the interrupt request until its acknowledge"

[[crossing]]
scheme = "qualified"
from = ["u_config.status_held[*]_reg"]
to = ["u_config.status_copy[*]_reg"]
reason = "status value, held from the status request until its acknowledge"

[[crossing]]
scheme = "qualified"
from = ["u_lane_fifo.gen_entry[*].entry_q[*]_reg"]
reason = "lane FIFO words, read only behind the synchronized write pointer"

# the register file decodes word addresses, so the byte offset bits of
# apb_paddr are not read
[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]"]
reason = "APB accesses are 32-bit words; the two byte-offset address bits are ignored, as the interface states"

# hand-off views kept in the repository (views/), against those that make
# views has just built from the final layout (make signoff builds them ahead
# of sign-off). views/manifest.txt lists every view with its size and
# SHA-256, the GDS and SPEF included, and make check-manifest compares them
# (the GDS and SPEF without their dates of writing).
[[rebuilt]]
committed = "views/whanganui_ssm.lef"
built = "build/views/whanganui_ssm.lef"

[[rebuilt]]
committed = "views/whanganui_ssm_slow.lib"
built = "build/views/whanganui_ssm_slow.lib"

[[rebuilt]]
committed = "views/whanganui_ssm_fast.lib"
built = "build/views/whanganui_ssm_fast.lib"

[[rebuilt]]
committed = "views/whanganui_ssm_*_*.sdc"
built = "build/views/whanganui_ssm_*_*.sdc"

[[rebuilt]]
committed = "views/whanganui_ssm_scan_chains.txt"
built = "build/views/whanganui_ssm_scan_chains.txt"
