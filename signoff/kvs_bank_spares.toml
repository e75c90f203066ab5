# kvs_bank_spares: the partition with spare cells, by ECO on its routed layout B9
include = "signoff/kvs_bank.limits.toml"
design = "designs/kvs_bank.json"

[files]
synth = "build/kvs_bank/synth.v"
def = "build/kvs_bank_spares/final.def"
gds = "build/kvs_bank_spares/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/kvs_bank.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/kvs_bank.shift.sdc"]

[[macro]]
name = "fakeram_256x128"
model = ["model/fakeram_256x128.v"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched by location after global placement"

# Partition port budgets, as revised once from the flat slack of each port group
# The outside takes 65% of the period, the write row and data 72% and the read data 79%. Inputs may give the
# partition a least delay of up to 3.8% (36 ps), and the read data a negative one.
[[timing.port]]
name = "*"
input_pct = [3.8, 65]
output_pct = [0, 65]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "wc_row*"
input_pct = [3.8, 72]

[[timing.port]]
name = "wc_data*"
input_pct = [3.8, 72]

[[timing.port]]
name = "rd_*"
output_pct = [0, 79]

# The routed partition B9 is the start: no start cell moves or changes type, and only the tie nets are routed
[frozen]
start = "build/kvs_bank/final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement"]
reason = "the spare clusters only add cells in free sites; the ports, pins, outline and every start cell stay as in B9"

# Every start cell keeps its place, since the clusters go into free sites with the start cells locked
[[goal]]
figure = "cells_moved"
max = 0

# No start cell changes its type, since the stage adds cells and repairs nothing
[[goal]]
figure = "cells_resized"
max = 0

# The five tie nets of the clusters, listed in build/kvs_bank_spares/reports/spare_tie_nets.txt, and no start net
[[goal]]
figure = "nets_rerouted"
max = 5
