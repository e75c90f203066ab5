# kvs_bank_1150: the bank partition of the 1.15 GHz grade
include = "signoff/kvs_bank_1150.limits.toml"
design = "designs/kvs_bank_1150.json"

[files]
synth = "build/kvs_bank_1150/synth.v"
def = "build/kvs_bank_1150/final.def"
gds = "build/kvs_bank_1150/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/kvs_bank_1150.func.sdc"]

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

# Partition port budgets at 869 ps, as revised once from the flat slack of each port group in run G8
# The outside takes 65% of the period, the write row and data 69% and the read data 79%, each rounded down to
# 0.1 ps. The least input delay stays 35.8 ps and is not scaled, because it is a hold figure.
[[timing.port]]
name = "*"
input_ns = [0.0358, 0.5648]
output_ns = [0, 0.5648]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "wc_row*"
input_ns = [0.0358, 0.5996]

[[timing.port]]
name = "wc_data*"
input_ns = [0.0358, 0.5996]

[[timing.port]]
name = "rd_*"
output_ns = [0, 0.6865]
