# MODES
[[mode]]
name = "func"
sdc = ["constraints/thirlmere_lag_1ghz/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/thirlmere_lag_1ghz/shift.sdc"]

# TIMING
[timing]
max_delay_ns = 1.0 # crossings and resets, one core cycle of the grade, as its constraints set them

# scan ports and shift mode, 40% of the period
[[timing.port]]
name = ["scan_*"]
input_pct = [0, 40]
output_pct = [0, 40]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0, 40]
output_pct = [0, 40]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

# CROSSINGS
[[crossing]]
scheme = "synchroniser"
from = ["u_reg_port.request_level", "u_reg_bridge.done_level"]
to = ["u_reg_bridge.u_request_sync.stage1", "u_reg_bridge.u_done_sync.stage1"]
reason = "the request level enters clk and the done level enters reg_clk through two-flop sync_cells"

[[crossing]]
scheme = "qualified"
from = ["u_reg_port.request_write", "u_reg_port.request_address", "u_reg_port.request_write_data", "u_reg_file.read_data"]
to = ["u_reg_bridge.access_*", "u_reg_port.reg_rdata"]
reason = "the request fields are held while the request is up and are sampled only when the synchronized request level starts an access; the read data is loaded only in the access cycle, at the edge that raises the done level, and holds until the core sees the request level fall, also through a core reset, which the handshake takes through two flops, so the port takes it only behind the synchronized done level"

[[crossing]]
scheme = "reset"
from = ["rst_n", "reg_rst_n"]
modes = ["func"]
reason = "each reset asserts asynchronously and is released through a two-flop reset_sync in each clock domain that takes it, rst_n in clk and reg_rst_n in reg_clk and, for the register handshake alone, in clk"

[[crossing]]
scheme = "static"
from = ["rst_n", "reg_rst_n"]
modes = ["shift"]
reason = "both resets are held inactive while the chains shift"

# MACROS
[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/models/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeram7_256x34"
model = ["rtl/models/fakeram7_256x34.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["rtl/models/fakeregfile_64x64.sv"]

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the chains stitched after global placement"

# POWER
[power]
mode = "func"
workload = "test=workload"
