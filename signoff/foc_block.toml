# MACROS
[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

[[macro]]
name = "fakeram7_128x64"
model = ["tb/models/fakeram7_128x64.sv"]

# MODES
[[mode]]
name = "func"
sdc = ["flow/constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/constraints/shift.sdc"]

# SHIFT-MODE PORTS
# The specification's port budgets are for the func mode; in shift every port gets the plan's
# scan budget of 3.0 ns of the 10 ns period.
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the chains stitched after placement; scan_en is 0 in the func mode"

# RESERVED INPUTS
[[allow]]
what = "unread_input"
names = ["desc_tdata[26]", "desc_tdata[27]", "desc_tdata[28]", "desc_tdata[29]", "desc_tdata[30]", "desc_tdata[31]", "desc_tdata[32]", "desc_tdata[33]", "desc_tdata[34]", "desc_tdata[35]", "desc_tdata[36]", "desc_tdata[37]", "desc_tdata[38]", "desc_tdata[39]", "desc_tdata[40]", "desc_tdata[41]", "desc_tdata[42]", "desc_tdata[43]", "desc_tdata[44]", "desc_tdata[45]", "desc_tdata[46]", "desc_tdata[47]", "desc_tdata[48]", "desc_tdata[49]", "desc_tdata[50]", "desc_tdata[51]", "desc_tdata[52]", "desc_tdata[53]", "desc_tdata[54]", "desc_tdata[55]", "desc_tdata[56]", "desc_tdata[57]", "desc_tdata[58]", "desc_tdata[59]", "desc_tdata[60]", "desc_tdata[61]", "desc_tdata[62]", "desc_tdata[63]"]
reason = "reserved bits of the descriptor beat, which the interface defines as ignored"

# CROSSINGS
[[crossing]]
scheme = "synchroniser"
from = ["u_ring.xfer_req", "u_core_port.xfer_ack"]
reason = "four-phase handshake of the register crossing; each level passes two flops in the other domain"

[[crossing]]
scheme = "qualified"
from = ["u_ring.xfer_addr", "u_ring.xfer_wdata", "u_ring.xfer_we"]
reason = "held by the ring node while the request is up; the core port loads them only after the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_core_port.xfer_rdata"]
reason = "held by the core port while the acknowledge is up; the ring node loads it only after the synchronized acknowledge"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "ring_rst_n"]
modes = ["func"]
reason = "each reset is asserted asynchronously and released through two-flop synchronizers in its own domain and in the other one; in the other domain its view passes one more flop (u_core_port.ring_reset_seen, u_ring.core_reset_seen) before any logic reads it, and in its own domain it is the synchronous reset of every flop that reads it, held for at least two edges"

# SCAN PORTS IN THE FUNC MODE
# The chains are idle in the func mode. Their ports get a zero budget against the mean clock
# arrival (10 ps for the outputs), so that the layout flow, which leaves scan enable free, times
# and repairs them.
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 0.0]
output_ns = [0.0, 0.01]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0
