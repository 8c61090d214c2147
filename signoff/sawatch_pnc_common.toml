# Sawatch-PNC sign-off settings shared by every configuration

# Own model: the kit's writes by OR and reads X without ce_in
[[macro]]
name = "fakeram_256x128"
model = ["sim/fakeram_256x128.sv"]

# Scan chains
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped after the floorplan and stitched after global placement"

# Streams and AHB-Lite in scan shift keep their functional budgets
[[timing.port]]
name = "s_axis_*"
modes = ["shift"]
input_ns = [0.0, 0.425]
output_ns = [0.0, 0.425]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "m_axis_*"
modes = ["shift"]
output_ns = [0.0, 0.375]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "ahb_*"
modes = ["shift"]
input_ns = [0.0, 1.25]
output_ns = [0.0, 1.25]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# Clock ports
[[timing.port]]
name = "*clk"
driver = "BUFx4_ASAP7_75t_R"

# Resets take a tenth of their clock's functional period at 1.0625 GHz in both modes, because the same delay counts against the one-period bound of the first reset synchronizer stage; the 1.2 GHz grade keeps these budgets in picoseconds
[[timing.port]]
name = "rst_n"
input_ns = [0.0, 0.094]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "hresetn"
input_ns = [0.0, 0.25]
driver = "BUFx4_ASAP7_75t_R"

# Scan and test ports take 30% of their clock's period
[[timing.port]]
name = "scan_*"
input_pct = [0, 30]
output_pct = [0, 30]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "test_mode"
input_pct = [0, 30]
driver = "BUFx4_ASAP7_75t_R"

# Four-phase channel between hclk and clk
[[crossing]]
scheme = "synchroniser"
from = ["u_cdc.request"]
stages = 3
reason = "the channel's request level enters the core through three stages"

[[crossing]]
scheme = "synchroniser"
from = ["u_cdc.u_core.acknowledge", "u_cdc.u_core.core_active"]
stages = 2
reason = "the acknowledge level and the core's active flag enter the fabric side through two stages"

[[crossing]]
scheme = "qualified"
from = ["u_cdc.request_data", "u_cdc.request_address", "u_cdc.request_write", "u_cdc.request_table", "u_cdc.request_config"]
reason = "held registers that stay still from the request's rise until the acknowledge is back; the core copies them only in the cycle its synchronizer shows the request"

[[crossing]]
scheme = "qualified"
from = ["u_cdc.u_core.core_response"]
reason = "held read data that stays still while the acknowledge is high; the fabric side copies it only when its synchronizer shows the acknowledge"

# Reset ports
[[crossing]]
scheme = "reset"
from = ["rst_n", "hresetn"]
modes = ["func"]
reason = "asynchronous at the port, each taken through its own reset synchronizer"

# AHB-Lite NONSEQ and SEQ transfers are served alike
[[allow]]
what = "unread_input"
names = ["ahb_htrans[0]"]
reason = "only bit 1 of htrans tells a transfer from IDLE or BUSY, and this slave serves NONSEQ and SEQ alike"

[power]
workload = "test=workload"
from_ns = "load_start_ns"
to_ns = "idle_end_ns"
