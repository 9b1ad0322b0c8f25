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
reason = "asynchronous reset pins, each synchronized in its own domain before use; rst_csr_n also goes through a two-flop synchronizer on clk (u_port_reset_core), whose output only holds off the core's register accesses"

# Register port: request into the core, acknowledge back. The names are the
# launching registers as Yosys names them, without the cell suffix.
[[crossing]]
scheme = "synchroniser"
from = ["u_csr.u_port.request"]
to = ["u_csr.u_request_sync.meta"]
reason = "register-port request level from the clk_csr handshake register, through the two-flop synchronizer u_csr.u_request_sync into clk"

[[crossing]]
scheme = "synchroniser"
from = ["u_csr.u_core.core_ack"]
to = ["u_csr.u_ack_sync.meta"]
reason = "core acknowledge level, through the two-flop synchronizer u_csr.u_ack_sync back into clk_csr"

# Held access under the request
[[crossing]]
scheme = "qualified"
from = ["u_csr.u_port.held_write", "u_csr.u_port.held_word", "u_csr.u_port.held_data"]
to = ["u_csr.u_core.access_write", "u_csr.u_core.access_word", "u_csr.u_core.access_data", "u_csr.u_core.admit_hold"]
reason = "loaded on clk_csr at the edge that raises the request and held until the next request starts; the core takes them (and admit_hold decodes them) only in the first cycle that the synchronized request is high, at least one clk period after they changed"

# Read data to the port register
[[crossing]]
scheme = "qualified"
from = ["u_csr.u_core.read_data"]
to = ["u_csr.u_port.csr_rdata"]
reason = "the core's read-data register loads on a performed read before the core raises its acknowledge, and holds until the next request; the register port takes it into csr_rdata on clk_csr at the edge that first sees the synchronized acknowledge under the request, two synchronizer stages after it settled"

# Ports that the interface specification leaves constant or unread
[[allow]]
what = "constant_output"
names = ["l2_req_data[33]", "l2_req_data[34]", "l2_req_data[35]", "l2_req_data[36]", "l2_req_data[37]", "l2_req_data[38]", "l2_req_data[39]"]
reason = "a line address is at most 2^32 - 1 + 2^18, so the top seven bits of the 40-bit request are zero"

[[allow]]
what = "unread_input"
names = ["csr_addr[0]", "csr_addr[1]", "pix_in_data[102]", "pix_in_data[103]", "pix_in_data[104]", "pix_in_data[105]", "pix_in_data[106]", "pix_in_data[107]", "pix_in_data[108]", "pix_in_data[109]", "pix_in_data[110]", "pix_in_data[111]"]
reason = "register addresses are word aligned, so csr_addr[1:0] is ignored, and beat bits 111:102 are reserved"

# Scan is added after synthesis
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and chains stitched after synthesis"

[power]
workload = "test=workload"
