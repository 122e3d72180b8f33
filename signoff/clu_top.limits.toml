# Killinite-CLU top level: the specification's limits
kind = "block"
kit = "ihp-sg13g2"
cells = 40000                  # twice the planned 20,000 cells of the top's own logic

[limits]
ir_drop_pct = 1.12             # 1.4% at 1.25 times virus power, static drop is linear in current

[power]
workload = "test=virus"      # IR drop is judged at virus power

[routing]
top_layer = "Metal4"           # signals on Metal1 to Metal4
top_supply_layer = "TopMetal2" # grid on Metal5, TopMetal1 and TopMetal2

[[timing.clock]]
name = "clk_core"
modes = ["func", "mbist"]
period_ns = 6.666              # 150 MHz
uncertainty_ns = [0.05, 0.2]

[[timing.clock]]
name = "clk_reg"
modes = ["func", "mbist"]
period_ns = 40.0               # 25 MHz SPI serial clock
uncertainty_ns = [0.05, 0.2]

[[timing.clock]]
name = "scan_clk"
modes = ["shift"]
period_ns = 40.0               # 25 MHz scan shift
uncertainty_ns = [0.05, 0.2]

[[timing.port]]
name = "evt_t*"
modes = ["func", "mbist"]
input_ns = [0.0, 3.0]          # event stream inputs

[[timing.port]]
name = "clu_t*"
modes = ["func", "mbist"]
output_ns = [0.0, 3.3]         # cluster stream outputs

[[timing.port]]
name = "spi_*"
modes = ["func", "mbist"]
input_ns = [0.0, 16.0]
output_ns = [0.0, 16.0]

[[goal]]
figure = "bench_event_interval_cycles"   # cycles between event starts with back-to-back input
max = 640

[[goal]]
figure = "die_area_um2"        # outline at RTL freeze: four partitions, 40 um channel, spine and supply ring
max = 9360000
