include = ["signoff/sla.limits.toml", "signoff/sla.sources.toml"]
design = "eco/design.json"
patience = 4

[files]
synth = "build/eco/synth/sla.v"
def = "build/eco/flow/sla.def"
gds = "build/eco/flow/sla.gds"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

# HAND-OFF VIEWS
# Committed copies of the views that make views writes from the final layout.
[[rebuilt]]
committed = "views/1.1/sla.lef"
built = "build/eco/views/sla.lef"

[[rebuilt]]
committed = "views/1.1/sla_*.lib"
built = "build/eco/views/sla_*.lib"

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
scheme = "reset"
from = ["u_reg_reset.sync_stage2"]
modes = ["func"]
reason = "the clk-side copy of reg_rst_n is taken from the register-side synchronizer, asserts asynchronously and is released by its own two-flop synchronizer"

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

# RELEASE 1.1 ECO
# The start is the routed release 1.0 layout. The change replaces the free-entry comparison of both tag
# pipelines (one shared gate group in release 1.0's netlist): the three cells listed are that comparison,
# removed by the patch; the six cells that the patch adds are named eco_*.
[frozen]
start = "build/flow/sla.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = ["_37235_", "_37236_", "_37237_"]
reason = "release 1.1 is a functional ECO on the routed release 1.0 layout; the excepted cells are release 1.0's free-entry comparison, which the ECO removes"

[[goal]]
figure = "bench_burst_without_retry"
min = 40

[[goal]]
figure = "cells_added"
max = 6
