include = ["signoff/sla.limits.toml", "signoff/sla.sources.toml"]
design = "design.json"
patience = 4

[files]
synth = "build/synth/sla.v"
def = "build/flow/sla.def"
gds = "build/flow/sla.gds"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

# HAND-OFF VIEWS
# Committed copies of the views that make views writes from the final layout.
[[rebuilt]]
committed = "views/1.3/sla.lef"
built = "build/views/sla.lef"

[[rebuilt]]
committed = "views/1.3/sla_*.lib"
built = "build/views/sla_*.lib"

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

[[allow]]
what = "unread_input"
names = ["reg_wdata[19]", "reg_wdata[21]", "reg_wdata[22]", "reg_wdata[23]", "reg_wdata[25]", "reg_wdata[26]", "reg_wdata[27]", "reg_wdata[28]", "reg_wdata[29]", "reg_wdata[30]", "reg_wdata[31]"]
reason = "write-data bits that no register field uses"

# CROSSINGS
[[crossing]]
scheme = "reset"
from = ["rst_n", "reg_rst_n"]
modes = ["func"]
reason = "resets are asserted asynchronously and released through two-flop reset synchronizers in each domain"

[[crossing]]
scheme = "synchroniser"
from = ["u_reg_reset.sync_stage2", "u_core_reset.sync_stage2"]
modes = ["func"]
reason = "each domain's synchronized reset reaches the other domain as a level through a two-flop synchronizer, which clears the handshake flops there at a clock edge"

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

# OUTLINE AND PINS OF RELEASE 1.1
# Release 1.2 is a new layout of release 1.1's function, and the chip takes it in release 1.1's place.
[frozen]
start = "flow/sla_pins_1_1.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "release 1.2 keeps release 1.1's outline, ports, pins and pin order, from a DEF that scripts/pins_def.py wrote from release 1.1's final DEF"

# TARGETS OF RELEASE 1.2
[[goal]]
figure = "setup_slack_ns"
min = 0.39

[[goal]]
figure = "clock_latency_ns"
max = 2.2

[[goal]]
figure = "clock_skew_ns"
max = 0.25

[[goal]]
figure = "power_mw"
max = 238
