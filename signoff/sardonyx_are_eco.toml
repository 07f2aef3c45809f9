include = "signoff/sardonyx_are.limits.toml"
design = "eco/design_eco.json"
patience = 4

# Flow work folder of the ECO revision, build/flow_eco unless a trial names another (-D flow=NAME), and the
# closed database that the late change starts from (-D start=PATH)
[vars]
flow = "flow_eco"
start = "build/flow/results/asap7/sardonyx_are/base/6_final.odb"

[files]
synth = "build/$flow/results/asap7/sardonyx_are/base/1_2_yosys.v"
odb = "build/$flow/results/asap7/sardonyx_are/base/6_final.odb"
gds = "build/$flow/results/asap7/sardonyx_are/base/6_final.gds"

# The late change takes the changed cones out of the closed database and puts the patched cones in, so
# the logic and the placement of the start are not kept.
[frozen]
start = "$start"
keep = ["pins", "pin_order", "outline"]
reason = "the late change removes the cells that feed only the changed cones and the fill under the new cells"

[[mode]]
name = "func"
sdc = ["constraints/sardonyx_are.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/sardonyx_are.sdc"]

[[macro]]
name = "fakeram7_64x256"
model = ["tb/models/fakeram7_64x256.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched by the flow after synthesis"

[[allow]]
what = "unread_input"
names = ["mgmt_addr[0]", "mgmt_addr[1]", "mgmt_wdata[9]", "mgmt_wdata[10]", "mgmt_wdata[11]",
    "mgmt_wdata[12]", "mgmt_wdata[13]", "mgmt_wdata[14]", "mgmt_wdata[15]", "mgmt_wdata[16]",
    "mgmt_wdata[17]", "mgmt_wdata[18]", "mgmt_wdata[19]", "mgmt_wdata[20]", "mgmt_wdata[21]",
    "mgmt_wdata[22]", "mgmt_wdata[23]", "mgmt_wdata[24]", "mgmt_wdata[25]", "mgmt_wdata[26]",
    "mgmt_wdata[27]", "mgmt_wdata[28]", "mgmt_wdata[29]", "mgmt_wdata[30]", "mgmt_wdata[31]"]
reason = "registers are word aligned and no writable field is wider than 9 bits, so the interface ignores bits 1 and 0 of mgmt_addr and bits 31 to 9 of mgmt_wdata"

[power]
mode = "func"

[[crossing]]
scheme = "synchroniser"
from = ["u_mgmt_port.request_level", "u_core_registers.answer_level"]
reason = "four-phase request and acknowledge levels between the register port and the core"

[[crossing]]
scheme = "qualified"
from = ["u_mgmt_port.request_write", "u_mgmt_port.request_register", "u_mgmt_port.request_data"]
gated_by = ["u_core_registers.u_request_sync"]
reason = "request held by the register port until the acknowledge returns, captured after the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_core_registers.answer_data"]
gated_by = ["u_mgmt_port.u_answer_sync"]
reason = "answer held by the core until the request falls, captured after the synchronized acknowledge"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["rst_n", "mgmt_rst_n"]
reason = "asynchronous resets, released through reset synchronizers"

[[crossing]]
scheme = "reset"
modes = ["shift"]
from = ["rst_n", "mgmt_rst_n"]
reason = "asynchronous resets in shift mode, where scan_en is free: the same reset synchronizers release them"
