# Top-level sign-off
include = "signoff/ssc_top.limits.toml"
design = "designs/ssc_top.json"

[files]
synth = "build/top/results/asap7/ssc_top/base/1_2_yosys.v"
odb = "build/top/results/asap7/ssc_top/base/6_final.odb"
gds = "build/top/results/asap7/ssc_top/base/6_final.gds"

# The kit's model of this macro has the wrong ports
[[macro]]
name = "fakeregfile_64x64"
model = ["sim/fakeregfile_64x64.v"]

[[macro]]
name = "ssc_channel"
lef = "build/views/ssc_channel.lef"
gds = "build/channel/results/asap7/ssc_channel/base/6_final.gds"
lib = { slow = "build/views/ssc_channel_slow.lib", fast = "build/views/ssc_channel_fast.lib", typical = "build/views/ssc_channel_typical.lib" }

[[mode]]
name = "func"
sdc = ["constraints/ssc_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ssc_top.shift.sdc"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched after placement"

[power]
workload = "test=workload"
from_ns = "workload_start_ns"
to_ns = "workload_end_ns"
