include = "signoff/sla.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/synth/sla.v"
def = "build/flow/sla.def"
gds = "build/flow/sla.gds"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/sla_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/sla_shift.sdc"]

# SCAN
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the eight chains are stitched by placement after the first global placement"

# STRUCTURE
[[allow]]
what = "unread_input"
names = ["bus_req_cmd[57]", "bus_req_cmd[58]", "bus_req_cmd[59]", "bus_req_cmd[60]", "bus_req_cmd[61]", "bus_req_cmd[62]", "bus_req_cmd[63]"]
reason = "reserved command bits, ignored by the specification"

# CROSSINGS
[[crossing]]
scheme = "reset"
from = ["rst_n", "reg_rst_n"]
modes = ["func"]
reason = "resets are asserted asynchronously and released through two-flop reset synchronizers in each domain"

[[crossing]]
scheme = "synchroniser"
from = ["u_reg_if.req_level", "u_regs.ack_level"]
reason = "four-phase level handshake of the register port"

[[crossing]]
scheme = "qualified"
from = ["u_reg_if.access_we", "u_reg_if.access_addr", "u_reg_if.access_wdata", "u_regs.access_rdata"]
reason = "address, write data and read data are held stable while the request or acknowledge level crosses"

[power]
workload = "test=workload"
