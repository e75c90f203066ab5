# kvs: the scratchpad top with its spine and eight spared partitions
include = ["signoff/kvs.limits.toml", "signoff/kvs_bumps.toml"]
design = "designs/kvs.json"

[files]
synth = "build/kvs/synth.v"
def = "build/kvs/final.def"
gds = "build/kvs_spared/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/kvs.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/kvs.shift.sdc"]

[[macro]]
name = "fakeram_256x128"
model = ["model/fakeram_256x128.v"]

[[macro]]
name = "kvs_bank"
lef = "build/kvs_bank_spares/views/kvs_bank.lef"
gds = "build/kvs_bank_spares/final.gds"
lib = { slow = "build/kvs_bank_spares/views/kvs_bank_SS.lib", typical = "build/kvs_bank_spares/views/kvs_bank_TT.lib", fast = "build/kvs_bank_spares/views/kvs_bank_FF.lib" }

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched by location after global placement"

# APB ports: the master and its interconnect take 30% of the 10 ns period
[[timing.port]]
name = "paddr*"
modes = ["func"]
input_ns = [0.0, 3.0]

[[timing.port]]
name = "psel"
modes = ["func"]
input_ns = [0.0, 3.0]

[[timing.port]]
name = "penable"
modes = ["func"]
input_ns = [0.0, 3.0]

[[timing.port]]
name = "pwrite"
modes = ["func"]
input_ns = [0.0, 3.0]

[[timing.port]]
name = "pwdata*"
modes = ["func"]
input_ns = [0.0, 3.0]

[[timing.port]]
name = "prdata*"
modes = ["func"]
output_ns = [0.0, 3.0]

[[timing.port]]
name = "pready"
modes = ["func"]
output_ns = [0.0, 3.0]

[[timing.port]]
name = "pslverr"
modes = ["func"]
output_ns = [0.0, 3.0]

[[timing.port]]
name = "irq"
modes = ["func"]
output_ns = [0.0, 3.0]

# Scan ports stay timed in the functional mode, quiet there, at 30% of the clock period
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.283]
output_ns = [0.0, 0.283]

# Shift mode: every port gives the outside 30% of the 10 ns period
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]

# Clock-domain crossings of the APB bridge and registers, and the two resets

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_core_reset_sync.stage1", "u_core_reset_sync.stage2"]
modes = ["func"]
reason = "the core reset is asserted at once and released through the two flops of its reset synchronizer"

[[crossing]]
scheme = "reset"
from = ["presetn"]
to = ["u_apb_reset_sync.stage1", "u_apb_reset_sync.stage2"]
modes = ["func"]
reason = "the APB reset is asserted at once and released through the two flops of its reset synchronizer"

[[crossing]]
scheme = "reset"
from = ["u_core_reset_sync.stage2"]
modes = ["func"]
reason = "the APB side sees the core's synchronized reset through the bridge's own two-flop synchronizer"

[[crossing]]
scheme = "other"
from = ["rst_n", "presetn"]
modes = ["shift"]
reason = "test_mode is held at 1 in the shift mode, where the bypass cell of each reset synchronizer passes the raw reset straight to the registers so that the tester controls it; that is the purpose of the test mode"

[[crossing]]
scheme = "synchroniser"
from = ["u_apb_bridge.request", "u_apb_bridge.ack", "u_apb_bridge.error_flags"]
reason = "four-phase request and acknowledge of the APB bridge, and the sticky core error bits, each through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_apb_bridge.held_command", "u_apb_bridge.held_sequence", "u_apb_bridge.held_data"]
reason = "the command, sequence and write data are held from the request until the acknowledge falls, and the core side takes them only after the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_apb_bridge.response_data", "u_apb_bridge.response_error"]
reason = "the response is held while the acknowledge is up, and the APB side takes it only after the synchronized acknowledge"

# APB data bits that no register field reads
[[allow]]
what = "unread_input"
names = ["pwdata[7]", "pwdata[8]", "pwdata[9]", "pwdata[10]", "pwdata[11]", "pwdata[12]", "pwdata[13]", "pwdata[14]", "pwdata[15]", "pwdata[16]", "pwdata[17]", "pwdata[18]", "pwdata[19]", "pwdata[20]", "pwdata[21]", "pwdata[22]", "pwdata[23]", "pwdata[24]", "pwdata[25]", "pwdata[26]", "pwdata[27]", "pwdata[28]", "pwdata[29]", "pwdata[30]", "pwdata[31]"]
reason = "no register has a field above bit 6 of pwdata"
