# Channel partition sign-off
include = "signoff/ssc_channel.limits.toml"
design = "designs/ssc_channel.json"

[files]
synth = "build/channel/results/asap7/ssc_channel/base/1_synth.v"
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

[power]
workload = "test=workload"
from_ns = "workload_start_ns"
to_ns = "workload_end_ns"
