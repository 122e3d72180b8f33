include = "signoff/clu_part.limits.toml"
design = "designs/clu_part.json"

[files]
synth = "build/clu_part/synth/clu_part.v"
def = "build/clu_part/results/ihp-sg13g2/clu_part/base/6_final.def"
gds = "build/clu_part/results/ihp-sg13g2/clu_part/base/6_final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["flow/constraints/clu_part.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/constraints/clu_part.sdc"]

[[mode]]
name = "mbist"
sdc = ["flow/constraints/clu_part.sdc"]

# PORT BUDGETS
# Every port is registered on both sides, and the top's side gets 40% of the period. The derivation is
# beside the budgets in the partition's SDC.
[[timing.port]]
name = "*"
modes = ["func", "mbist"]
input_ns = [0.0, 2.666]
output_ns = [0.0, 2.666]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 16.0]
output_ns = [0.0, 16.0]
driver = "sg13g2_buf_4"
load_ff = 10

# MACROS
[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flops are swapped for scan flops and stitched into four chains after placement"

# CROSSINGS
[[crossing]]
scheme = "static"
from = ["part_id"]
reason = "part_id is tied to a constant at the top for each instance"
