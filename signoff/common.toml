# Modes, macros, crossings and scan of both products, the six-lane block
# (mce) and the eight-lane derivative (mce8).
# MODES
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# MACROS
[[macro]]
name = "fakeram_256x64"
model = ["models/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_128x64"
model = ["models/fakeram7_128x64.sv"]

# CROSSINGS
[[crossing]]
scheme = "reset"
from = ["rst_core_n", "hresetn"]
reason = "asynchronous reset inputs, each released through a reset synchronizer in every domain that it resets"

[[crossing]]
scheme = "synchroniser"
from = ["u_regs.req_toggle_q", "u_ctrl.ack_toggle_q"]
reason = "request and acknowledge toggles of the fabric-to-core handshake"

[[crossing]]
scheme = "synchroniser"
from = ["u_core_reset.sync_q[1]", "u_fabric_reset.sync_q[1]"]
reason = "each side's in-reset flag, passed to the other side of the handshake"

[[crossing]]
scheme = "synchroniser"
from = ["u_lane0.u_fifo.write_gray", "u_lane0.u_fifo.read_gray", "u_lane1.u_fifo.write_gray", "u_lane1.u_fifo.read_gray"]
reason = "Gray-coded lane FIFO pointers, one synchronizer a bit"

[[crossing]]
scheme = "synchroniser"
from = ["u_ctrl.ctrl_q", "u_lane0.lane_overflow", "u_lane1.lane_overflow"]
reason = "lane enables into each lane domain, and the sticky lane overflow flags into the core"

[[crossing]]
scheme = "qualified"
from = ["u_lane0.u_fifo.storage", "u_lane1.u_fifo.storage"]
reason = "FIFO words, read only at addresses that the synchronized Gray write pointer has passed"

[[crossing]]
scheme = "qualified"
from = ["u_regs.held_*"]
reason = "request fields, held from the request toggle until the acknowledge and loaded by the core only after its synchronizer shows the toggle"

[[crossing]]
scheme = "qualified"
from = ["u_ctrl.ack_rdata_q", "u_ctrl.ack_error_q"]
reason = "read data and error of an access, held from the acknowledge toggle and loaded by the fabric only after its synchronizer shows the toggle"

# STRUCTURE
[[allow]]
what = "unread_input"
names = ["haddr[0]", "haddr[1]", "htrans[0]"]
reason = "only aligned 32-bit accesses are accepted, and htrans[1] alone tells an active transfer from IDLE and BUSY"

# SCAN
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the chains are stitched after global placement"
