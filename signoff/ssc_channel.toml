# Channel partition sign-off
include = "signoff/ssc_channel.limits.toml"
design = "designs/ssc_channel.json"

[files]
synth = "build/channel/results/asap7/ssc_channel/base/1_2_yosys.v"
odb = "build/channel/results/asap7/ssc_channel/base/6_final.odb"
gds = "build/channel/results/asap7/ssc_channel/base/6_final.gds"

# The kit's model of this macro has the wrong ports
[[macro]]
name = "fakeregfile_64x64"
model = ["sim/fakeregfile_64x64.v"]

[[mode]]
name = "func"
sdc = ["constraints/ssc_channel.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ssc_channel.shift.sdc"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched after placement"

# Clock-domain crossings
[[crossing]]
scheme = "synchroniser"
from = ["u_read_fifo.write_gray", "u_read_fifo.write_pointer[7]", "u_response.core_ready", "u_response.rx_stopped",
        "u_ring_node.acknowledge", "u_ring_node.busy_status", "u_ring_node.request", "u_trainer.train_failed",
        "u_trainer.trained"]
reason = "two-flop synchronizers on the receive write pointer in Gray code (synthesis shares its top bit with the binary pointer), the response unit's ready and receive-stop levels, the ring handshake and the training status levels"

[[crossing]]
scheme = "reset"
from = ["phy_rx_rst_n"]
modes = ["func"]
reason = "the raw receive reset, synchronized into the receive and the core domain"

[[crossing]]
scheme = "qualified"
from = ["u_ring_node.hold_update", "u_ring_node.hold_train", "u_ring_node.hold_lane_fetch", "u_ring_node.hold_lane",
        "u_ring_node.hold_settle", "u_ring_node.hold_lines", "u_ring_node.hold_seed"]
reason = "ring command fields held in the ring domain while the request is high, loaded by the core domain only on the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_ring_node.fetch_data"]
reason = "the core's answer is held from the acknowledge until the request falls, and the ring domain reads it only after the synchronized acknowledge"

# Partition port budgets, derived in the floorplan document
[[timing.port]]
name = "*"
input_ns = [0.0, 0.15]
output_ns = [0.0, 0.15]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 3

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

[[timing.port]]
name = ["req_*", "rsp_credit", "core_rst_n", "scan_en", "test_mode"]
modes = ["func"]
input_ns = [-0.03, 0.25]

[[timing.port]]
name = ["scan_in*", "ring_in_*", "ring_rst_n"]
modes = ["func"]
input_ns = [-0.005, 0.15]

[[timing.port]]
name = ["req_credit", "rsp_valid", "rsp_write", "rsp_error", "rsp_tag*", "rsp_data*", "scan_out*", "ring_out_*"]
load_ff = 12

[[timing.port]]
name = ["req_credit", "rsp_valid", "rsp_write", "rsp_error", "rsp_tag*", "rsp_data*"]
modes = ["func"]
output_ns = [-0.05, 0.25]

[[timing.port]]
name = ["scan_out*", "ring_out_*"]
modes = ["func"]
output_ns = [-0.025, 0.15]

[[timing.port]]
name = ["ring_in_*", "ring_rst_n", "scan_in[7]"]
modes = ["func"]
input_ns = [-0.005, 1.0]

[[timing.port]]
name = ["ring_out_*", "scan_out[7]"]
modes = ["func"]
output_ns = [-0.025, 1.0]

[[timing.port]]
name = ["phy_cmd_*", "phy_wr_data*", "phy_sb_*"]
modes = ["func"]
output_ns = [0.0, 0.73]

[[timing.port]]
name = ["phy_rd_valid", "phy_rd_data*"]
modes = ["func"]
input_ns = [-0.01, 0.67]
against = "pin"

[power]
workload = "test=workload"
from_ns = "workload_start_ns"
to_ns = "workload_end_ns"
