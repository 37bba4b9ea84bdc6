# che sign-off configuration, revision A

include = "signoff/che.limits.toml"
design = "design.json"

# The layout stage can be set to an earlier database (-D layout=3_place) for
# single checks while the flow runs. Sign-off reads the final one.
[vars]
layout = "6_final"

[files]
synth = "build/flow/results/asap7/che/base/1_2_yosys.v"
odb = "build/flow/results/asap7/che/base/$layout.odb"
gds = "build/flow/results/asap7/che/base/6_final.gds"

# Modes
[[mode]]
name = "func"
sdc = ["flow/che_func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/che_shift.sdc"]

# Capture memories, one per receive chain
[[macro]]
name = "fakeram7_2048x39"
model = ["tb/models/fakeram7_2048x39.v"]

# Impulse response memories, one per stream
[[macro]]
name = "fakeram7_256x32"
model = ["tb/models/fakeram7_256x32.v"]

# Matrix memories, even and odd bins
[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.v"]

# Angle buffer. The kit's own model of this register file has other pins than
# its Liberty and LEF, so the project's model is named here.
[[macro]]
name = "fakeregfile_64x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_64x64.lef"
lib = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_64x64.lib"
model = ["tb/models/fakeregfile_64x64.v"]

# Scan ports in the functional mode, where scan_en holds the chains idle. Their
# budget is 20% of each chain's clock period, as in the shift mode.
[[timing.port]]
name = ["scan_*"]
modes = ["func"]
input_ns = [0.0, 0.17]
output_ns = [0.0, 0.17]

# Every port in the shift mode gets at least 20% of the 10 ns tester period.
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

# Scan flops are swapped in and stitched by the flow, after synthesis. The RTL
# holds the scan ports, with the outputs tied low.
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched by location in the flow"
