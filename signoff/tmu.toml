# Lapua-TMU sign-off configuration
include = "signoff/tmu.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/flow/results/asap7/tmu/base/1_2_yosys.v"
odb = "build/flow/results/asap7/tmu/base/6_final.odb"
gds = "build/flow/results/asap7/tmu/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/tmu.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/tmu.sdc"]

# Ports that the specification gives no budget (scan, resets, clocks), and
# drivers and loads for all: a BUFx4 drives each input and 10 fF loads each
# output, as the interface specification states
[[timing.port]]
name = "*"
input_ns = [0.0, 0.0]
output_ns = [0.0, 0.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# Memories: the kit's macros, with own models where the kit ships none that
# matches its LEF
[[macro]]
name = "fakeram7_256x32"
model = ["sim/macros/fakeram7_256x32.sv"]

[[macro]]
name = "fakeram7_64x28"
model = ["sim/macros/fakeram7_64x28.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["sim/macros/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["sim/macros/fakeregfile_64x64.sv"]

# Resets into their two-flop synchronizers
[[crossing]]
scheme = "reset"
from = ["rst_n", "rst_csr_n"]
reason = "asynchronous reset pins, each synchronized in its own domain before use"

# Register port: request into the core, acknowledge back
[[crossing]]
scheme = "synchroniser"
from = ["u_csr.u_port.request"]
reason = "register-port request level, synchronized into clk"

[[crossing]]
scheme = "synchroniser"
from = ["u_csr.u_core.core_ack"]
reason = "core acknowledge level, synchronized back into clk_csr"

# Held fields under the request and the acknowledge
[[crossing]]
scheme = "qualified"
from = ["u_csr.u_port.hold_we", "u_csr.u_port.hold_addr", "u_csr.u_port.hold_wdata"]
reason = "held stable by the register-port side while the request is high; the core latches them in the first cycle that its synchronized request is high"

[[crossing]]
scheme = "qualified"
from = ["u_csr.u_core.read_data"]
reason = "loaded only by a performed read, before the core raises its acknowledge, and stable until the next request"

# Scan is added after synthesis
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and chains stitched after synthesis"

[power]
workload = "test=workload"
