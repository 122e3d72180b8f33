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

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where a scan chain passes from one clock gate's branch to another's, clocked by the branch it leaves"

# STRUCTURE
# Bits 6:0 of every 32-bit halo slot carry no state and are 0, so they are tied on the way out and
# not read on the way in. The bit lists are those of a two-lane build.
[[allow]]
what = "constant_output"
names = [
    "halo_out_data[0]", "halo_out_data[1]", "halo_out_data[2]", "halo_out_data[3]", "halo_out_data[4]", "halo_out_data[5]", "halo_out_data[6]",
    "halo_out_data[32]", "halo_out_data[33]", "halo_out_data[34]", "halo_out_data[35]", "halo_out_data[36]", "halo_out_data[37]", "halo_out_data[38]",
    "halo_out_data[64]", "halo_out_data[65]", "halo_out_data[66]", "halo_out_data[67]", "halo_out_data[68]", "halo_out_data[69]", "halo_out_data[70]",
    "halo_out_data[96]", "halo_out_data[97]", "halo_out_data[98]", "halo_out_data[99]", "halo_out_data[100]", "halo_out_data[101]", "halo_out_data[102]",
]
reason = "bits 6:0 of each halo slot are 0 by the specification"

[[allow]]
what = "unread_input"
names = [
    "halo_in_data[0]", "halo_in_data[1]", "halo_in_data[2]", "halo_in_data[3]", "halo_in_data[4]", "halo_in_data[5]", "halo_in_data[6]",
    "halo_in_data[32]", "halo_in_data[33]", "halo_in_data[34]", "halo_in_data[35]", "halo_in_data[36]", "halo_in_data[37]", "halo_in_data[38]",
    "halo_in_data[64]", "halo_in_data[65]", "halo_in_data[66]", "halo_in_data[67]", "halo_in_data[68]", "halo_in_data[69]", "halo_in_data[70]",
    "halo_in_data[96]", "halo_in_data[97]", "halo_in_data[98]", "halo_in_data[99]", "halo_in_data[100]", "halo_in_data[101]", "halo_in_data[102]",
]
reason = "bits 6:0 of each halo slot are 0 by the specification and carry nothing"

[[allow]]
what = "constant_output"
names = ["halo_out_data[30]", "halo_out_data[94]"]
reason = "bit 6 of the sender's local number is 0 in the slots of lane 0, which owns locals 0 to 47"

[[allow]]
what = "unread_input"
names = ["halo_in_data[27]", "halo_in_data[59]", "halo_in_data[91]", "halo_in_data[123]"]
reason = "the shadow cache finds a sender by its module and column, so bit 3 of the sender's local number is not read"

[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "the partition's clock gates open on scan_en, and test_mode stays in the port list that both levels share"

# CROSSINGS
[[crossing]]
scheme = "static"
from = ["part_id"]
reason = "part_id is tied to a constant at the top for each instance"

# DECKS
# The kit's extra rules run on one core and take 86 minutes here, as long as all other checks
# together. They are left out as at a release, and ran clean at Partition sign-off 2.
[decks]
extra_rules = false

# The virus run loads the tables first. Power, and the drop that follows from it, are taken over the
# event window that the run marks.
[power]
from_ns = "virus_start_ns"
to_ns = "virus_end_ns"
