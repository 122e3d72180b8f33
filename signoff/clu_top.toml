include = "signoff/clu_top.limits.toml"
design = "design.json"

[files]
synth = "build/clu_top/synth/clu_top.v"
def = "build/clu_top/results/ihp-sg13g2/clu_top/base/6_final.def"
gds = "build/clu_top/results/ihp-sg13g2/clu_top/base/6_final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["flow/constraints/clu_top.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/constraints/clu_top.sdc"]

[[mode]]
name = "mbist"
sdc = ["flow/constraints/clu_top.sdc"]

# PORT BUDGETS
# The event, cluster and SPI budgets come from the included limits and bind first. These entries give
# every other port 40% of the period of its clock, and every port its driver and load.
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

[[macro]]
name = "clu_part"
lef = "build/clu_part/views/clu_part.lef"
gds = "build/clu_part/results/ihp-sg13g2/clu_part/base/6_final.gds"
lib = { slow = "build/clu_part/views/clu_part_slow_1p08V_125C.lib", typical = "build/clu_part/views/clu_part_typ_1p20V_25C.lib", fast = "build/clu_part/views/clu_part_fast_1p32V_m40C.lib" }

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the top's flops are swapped for scan flops and stitched behind the partition chains after placement"

[[allow]]
what = "latch"
names = ["scan_lockup_top_*"]
reason = "lockup latches after each partition and at every change of clock branch, the clk_reg branches included, clocked by the branch that the chain leaves"

# CROSSINGS
# Every scan chain ends on a clk_core flop beside its scan_out port, and the clk_reg flops lie
# inside chains between lockup latches, so no clk_reg register drives a port.
# The SPI target on clk_reg reaches the core through a four-phase handshake in u_cross.
[[crossing]]
scheme = "synchroniser"
from = ["u_cross.request"]
reason = "the request is raised on clk_reg and held until the synchronised acknowledge comes back"

[[crossing]]
scheme = "synchroniser"
from = ["u_cross.core_ack", "u_cross.core_busy"]
reason = "acknowledge and busy are raised on clk_core and held until the request falls"

[[crossing]]
scheme = "qualified"
from = ["u_cross.hold_write", "u_cross.hold_addr", "u_cross.hold_wdata"]
reason = "direction, address and data are held while the request is up and are taken only after the synchronised request"

[[crossing]]
scheme = "qualified"
from = ["u_cross.core_answer"]
reason = "the read answer is held while the acknowledge is up and is taken only after the synchronised acknowledge"

[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_reg_n"]
modes = ["func", "mbist"]
reason = "both resets assert asynchronously and are released through a synchroniser on their own clock"

# DECKS
# The kit's extra rules run on one core and take over an hour on a die of 9.4 mm2, as at a release.
[decks]
extra_rules = false

# POWER
# The five VDD and five VSS taps (three on the west edge at 1/6, 1/2 and 5/6 of the die height, two on
# the east edge at 1/4 and 3/4) are the top's only supply pins, placed on the ring by the floorplan.
# The IR analysis feeds each net over its pin shapes, so no power.sources are given, and the feed
# points follow the die when its size changes.

# The virus run loads the tables first. Power, and the drop that follows from it, are taken over the
# event window that the run marks.
[power]
from_ns = "virus_start_ns"
to_ns = "virus_end_ns"
