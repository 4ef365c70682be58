# Laburnum-XRU sign-off settings shared by every layout of the flat block

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# Port budgets in the modes that the specification leaves open
# The specification budgets the scan ports in shift only and the functional ports in func only, and
# every port still needs a delay in both modes. These entries state the delays that the SDC gives
# there. In func, scan_en is held low, so scan_in reaches no register and scan_out shows the last
# flop of its chain, and both get 0.1 ns against their chain's clock. In shift, the functional
# ports keep their func budgets against test_clk.
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 0.1]
output_ns = [0.0, 0.1]

[[timing.port]]
name = ["rx0_*", "rx1_*", "rx2_*", "rx3_*"]
modes = ["shift"]
input_ns = [0.0, 0.94]

[[timing.port]]
name = "cfg_*"
modes = ["shift"]
input_ns = [0.0, 0.41]
output_ns = [0.0, 0.41]

[[timing.port]]
name = "out_*"
modes = ["shift"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]

# SRAMs, with the project's own simulation models
[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

[[macro]]
name = "fakeregfile_32x46"
model = ["tb/models/fakeregfile_32x46.sv"]

# Scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "mux-scan flops and the 16 chains are put in by the layout flow; the RTL ties scan_out low"

# Unread inputs
[[allow]]
what = "unread_input"
names = ["cfg_tlast"]
reason = "every configuration beat is one whole command, so the packet end of the stream carries nothing the block needs"

# Crossings
[[crossing]]
scheme = "synchroniser"
from = ["u_lane*.wr_gray_q*", "u_lane*.rd_gray_q*"]
reason = "Gray write and read pointers of the four lane buffers, one bit changing a write or read"

[[crossing]]
scheme = "synchroniser"
from = ["u_lane*.rst_req_q*", "u_lane*.rst_ack_q*"]
reason = "request and acknowledge of the lane buffer reset, each held until the other side answers"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "rx_rst_n0", "rx_rst_n1", "rx_rst_n2", "rx_rst_n3"]
modes = ["func"]
reason = "raw resets, synchronised into every domain they clear"
