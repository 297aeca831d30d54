# Groyne-LDPC sign-off configuration, both revisions (-D variant=bins for the final RTL drop)
include = ["signoff/groyne.limits.toml", "signoff/groyne-$variant.toml"]
name = "groyne-$variant"
design = "designs/groyne-$variant.json"
patience = 4

[vars]
variant = "base"

[files]
synth = "build/flow-$variant/synth/groyne.v"
def = "build/flow-$variant/final/groyne.def"
gds = "build/flow-$variant/final/groyne.gds"

# hand-off views of each revision, committed and rebuilt by make views
[[rebuilt]]
committed = "views/$variant/groyne.lef"
built = "build/flow-$variant/views/groyne.lef"

[[rebuilt]]
committed = "views/$variant/groyne_ss.lib"
built = "build/flow-$variant/views/groyne_ss.lib"

[[rebuilt]]
committed = "views/$variant/groyne_ff.lib"
built = "build/flow-$variant/views/groyne_ff.lib"

[[mode]]
name = "func"
sdc = ["constraints/groyne_func.sdc"]

[[mode]]
name = "scan_shift"
sdc = ["constraints/groyne_scan_shift.sdc"]

[[macro]]
name = "fakeram7_256x256"
model = ["tb/models/fakeram7_256x256.v"]

[[macro]]
name = "fakeram7_64x256"
model = ["tb/models/fakeram7_64x256.v"]

[[macro]]
name = "fakeram7_2048x39"
model = ["tb/models/fakeram7_2048x39.v"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.v"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after placement"

# Ports beyond the specification's budgets. grd_ready takes the grade stream's
# 490 ps; scan ports are idle in func and timed at 100 MHz in scan_shift.
[[timing.port]]
name = "grd_ready"
modes = ["func"]
input_ns = [0.0, 0.49]

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.2]
output_ns = [0.0, 0.2]

[[timing.port]]
name = "det_*"
modes = ["scan_shift"]
input_ns = [0.0, 0.36]
output_ns = [0.0, 0.4]

[[timing.port]]
name = "grd_*"
modes = ["scan_shift"]
input_ns = [0.0, 0.49]
output_ns = [0.0, 0.49]

[[timing.port]]
name = "apb_*"
modes = ["scan_shift"]
input_ns = [0.0, 4.5]
output_ns = [0.0, 4.5]

[[timing.port]]
name = "scan_*"
modes = ["scan_shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5

# Crossings between pclk and core_clk (the APB handshake of the specification's
# "Clocks, resets and modes") and the two asynchronous resets.
[[crossing]]
scheme = "synchroniser"
from = ["u_apb.req_q", "u_regs.ack_q", "u_regs.active_q"]
reason = "request, acknowledge and the core's reset state are levels, each taken through a two-flop synchronizer of the other clock"

[[crossing]]
scheme = "qualified"
from = ["u_apb.address_q", "u_apb.write_q", "u_apb.wdata_q", "u_apb.strobe_q"]
reason = "address, direction, data and strobes are held while the request is up; the core captures them only after seeing the request through u_regs.u_req_sync"

[[crossing]]
scheme = "qualified"
from = ["u_regs.rdata_q", "u_regs.error_q"]
reason = "read data and error are held while the acknowledge is up; the pclk side takes them only after seeing it through u_apb.u_ack_sync"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "presetn"]
modes = ["func"]
reason = "each reset is asserted asynchronously and reaches no register but the first stage of its own two-flop synchronizer; its other path, through one gate to the handshake outputs of its ports, ends at output ports"

# APB inputs that the port does not read (interface description, ports)
[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]"]
reason = "registers are word-aligned; the interface ignores address bits 1 and 0"

[[allow]]
what = "unread_input"
names = ["apb_pprot"]
reason = "the block applies no protection; the interface marks PPROT as not used"

[[allow]]
what = "unread_input"
names = ["apb_penable"]
reason = "a transfer starts in the setup phase and PREADY stays low into the access phase, so PENABLE carries nothing the slave needs"

# Byte strobes that a revision does not read are allowed in its own file.
