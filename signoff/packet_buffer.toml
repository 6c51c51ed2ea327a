# Packet buffer slice: sign-off configuration of the implementation
include = "signoff/packet_buffer.limits.toml"
design = "design.json"
# Every tool's time-out times six: at 135,000 cells the audit of the
# constraints, which the sdc, exceptions, clocks and constrained checks
# share, had not finished after 60 minutes at the default (signoff-07)
patience = 6

[files]
synth = "build/synth/packet_buffer.v"
def = "build/flow/results/asap7/packet_buffer/base/6_final.def"
gds = "build/flow/results/asap7/packet_buffer/base/6_final.gds"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# Macros with our own behavioural models
[[macro]]
name = "fakeram_256x128"
model = ["tb/macros/fakeram_256x128.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/macros/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeregfile_32x46"
model = ["tb/macros/fakeregfile_32x46.sv"]

# Reset ports, each into a two-flop synchronizer of its own clock
[[crossing]]
scheme = "reset"
from = ["rst_n", "presetn"]
modes = ["func"]
reason = "asynchronous reset ports, each synchronized in its own clock domain"

# Register handshake between pclk and clk
# A four-phase handshake: the request and its acknowledge each pass a
# two-flop synchronizer, and the address, data and read result stay still
# from one edge of the handshake to the next.
[[crossing]]
scheme = "synchroniser"
from = ["u_apb_bridge.register_request", "u_registers.register_acknowledge"]
reason = "request and acknowledge of the register handshake, each into a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_apb_bridge.register_address", "u_apb_bridge.register_write", "u_apb_bridge.register_write_data"]
reason = "held by the bridge while the request is high; the core side reads them only on its synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_registers.register_read_data", "u_registers.register_error"]
reason = "held by the core side while the acknowledge is high; the bridge takes them only on its synchronized acknowledge"

# Structure
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latch where a scan chain passes from pclk to clk flops"

[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]", "apb_pwdata[10]", "apb_pwdata[11]", "apb_pwdata[12]", "apb_pwdata[13]", "apb_pwdata[14]", "apb_pwdata[15]", "apb_pwdata[16]", "apb_pwdata[17]", "apb_pwdata[18]", "apb_pwdata[19]", "apb_pwdata[20]", "apb_pwdata[21]", "apb_pwdata[22]", "apb_pwdata[23]", "apb_pwdata[24]", "apb_pwdata[25]", "apb_pwdata[26]", "apb_pwdata[27]", "apb_pwdata[28]", "apb_pwdata[29]", "apb_pwdata[30]", "apb_pwdata[31]"]
reason = "registers are word aligned and at most ten bits wide"

# Scan ports in mission mode, held by case analysis or unused
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.47]
output_ns = [0.0, 0.47]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

# Clock and reset ports in mission mode
[[timing.port]]
name = "*"
modes = ["func"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

# Every port in scan shift, against the 10 ns tester clock
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

# Scan chains and lockup latches are added by the layout flow
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched into 16 chains after global placement"
