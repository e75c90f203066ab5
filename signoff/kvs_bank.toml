# kvs_bank: the bank partition, hardened once and placed eight times
include = "signoff/kvs_bank.limits.toml"
design = "designs/kvs_bank.json"

[files]
synth = "build/kvs_bank/synth.v"
def = "build/kvs_bank/final.def"
gds = "build/kvs_bank/final.gds"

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
