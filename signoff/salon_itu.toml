include = "signoff/salon_itu.limits.toml"
design = "design.json"
patience = 4

# Flow folder
[vars]
flow = "build/flow"

# Flow outputs
[files]
synth = "$flow/synth.v"
odb = "$flow/final.odb"
gds = "$flow/final.gds"

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["tb/models/fakeram7_64x256.sv"]

[[mode]]
name = "func"
sdc = ["flow/sdc/func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/sdc/shift.sdc"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in at placement and the chains are stitched by location afterwards"

[[crossing]]
scheme = "reset"
from = ["rst_n", "presetn"]
to = ["u_clk_reset.stage1_reg", "u_clk_reset.stage2_reg", "u_pclk_reset.stage1_reg", "u_pclk_reset.stage2_reg"]
modes = ["func"]
reason = "asynchronous resets, each reaching only the clear pins of the two-stage synchronizer in its own domain, which releases it"

# APB handshake between pclk and clk
[[crossing]]
scheme = "synchroniser"
from = ["u_apb_regs.request_reg"]
reason = "request level from pclk, two-stage synchronizer u_request_sync in clk"

[[crossing]]
scheme = "synchroniser"
from = ["u_apb_regs.acknowledge_reg"]
reason = "acknowledge level from clk, two-stage synchronizer u_acknowledge_sync in pclk"

[[crossing]]
scheme = "synchroniser"
from = ["rst_apb_reg"]
reason = "clk reset state as the APB unit's own reset copy gives it, a level brought into pclk by the two-stage synchronizer u_reset_sync, so an APB access is abandoned while clk is in reset"

[[crossing]]
scheme = "qualified"
from = ["u_apb_regs.u_held.q*"]
reason = "address, write and data held in pclk from the start of an access until its acknowledge; clk reads them only on the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_apb_regs.u_response.q*"]
reason = "response held in clk while acknowledge is raised; pclk captures it only on the synchronized acknowledge"

# Reset bypass in shift mode
[[crossing]]
scheme = "other"
from = ["rst_n", "presetn"]
modes = ["shift"]
reason = "test_mode bypasses both reset synchronizers, so the reset pins drive each domain directly under the tester's control"

# Unused port bits
[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]"]
reason = "byte addresses are word aligned and the two low address bits are ignored"

[[allow]]
what = "unread_input"
names = ["apb_pwdata[1]", "apb_pwdata[2]", "apb_pwdata[3]", "apb_pwdata[4]", "apb_pwdata[5]", "apb_pwdata[6]", "apb_pwdata[7]", "apb_pwdata[8]", "apb_pwdata[9]", "apb_pwdata[10]", "apb_pwdata[11]", "apb_pwdata[12]", "apb_pwdata[13]", "apb_pwdata[14]", "apb_pwdata[15]", "apb_pwdata[16]", "apb_pwdata[17]", "apb_pwdata[18]", "apb_pwdata[19]", "apb_pwdata[20]", "apb_pwdata[21]", "apb_pwdata[22]", "apb_pwdata[23]", "apb_pwdata[24]", "apb_pwdata[25]", "apb_pwdata[26]", "apb_pwdata[27]", "apb_pwdata[28]", "apb_pwdata[29]", "apb_pwdata[30]", "apb_pwdata[31]"]
reason = "only bit 0 of the write data is used, by CTRL and OMM_INVAL, and a write to a counter clears it whatever the data"

[[allow]]
what = "constant_output"
names = ["trv_res_data[34]", "trv_res_data[35]", "trv_res_data[36]", "trv_res_data[37]", "trv_res_data[38]", "trv_res_data[39]", "trv_res_data[40]", "trv_res_data[41]", "trv_res_data[42]"]
reason = "reserved result bits, which are driven to zero"

[power]
workload = "test=workload"

# Judge the drop at SS, since the grid was sized for 3% of its 0.63 V
corner = "SS"

# Clock and reset pins, driven like the other inputs
[[timing.port]]
name = "clk"
driver = "BUFx2_ASAP7_75t_L"

[[timing.port]]
name = "pclk"
driver = "BUFx2_ASAP7_75t_L"

[[timing.port]]
name = "rst_n"
driver = "BUFx2_ASAP7_75t_L"

[[timing.port]]
name = "presetn"
driver = "BUFx2_ASAP7_75t_L"

# Scan inputs in function mode, where scan_en holds them off the flops'
# data: driven like the other inputs, with the traversal ports' budget
[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.0, 0.400]
driver = "BUFx2_ASAP7_75t_L"

# Scan shift: every port is driven and loaded as in functional mode, with the
# tester's timing (inputs within 3 ns of the shift clock edge, outputs strobed
# 7 ns after it)
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 3.0

# Constant registers
[[retimed]]
registers = ["u_box_node.interval_delay.hop[81]", "u_box_node.interval_delay.hop[122]", "u_box_node.interval_delay.hop[163]", "u_box_node.interval_delay.hop[204]", "u_box_node.interval[40]", "u_result_queue.hold_result[63]"]
reason = "synthesis ties these registers to 1 and removes them, because their input is constant and they have no reset: the top bit of the tmin order key is 1 since dispatch clears the sign of tmin, and bit 2 of a loader result's kind is 1 since it is either LOADED or REJECTED"
