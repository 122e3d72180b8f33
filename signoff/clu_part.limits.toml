# Killinite-CLU partition: the specification's limits
kind = "block"
kit = "ihp-sg13g2"
cells = 58000                  # twice the planned 29,000 cells of one partition

[limits]
ir_drop_pct = 0.48             # 0.6% at 1.25 times virus power, static drop is linear in current

[power]
workload = "test=virus"      # IR drop is judged at virus power

[routing]
top_layer = "Metal4"           # signals on Metal1 to Metal4
top_supply_layer = "TopMetal1" # grid on Metal5 and TopMetal1

[[timing.clock]]
name = "clk_core"
modes = ["func", "mbist"]
period_ns = 6.666              # 150 MHz
uncertainty_ns = [0.05, 0.2]

[[timing.clock]]
name = "scan_clk"
modes = ["shift"]
period_ns = 40.0               # 25 MHz scan shift
uncertainty_ns = [0.05, 0.2]

[[goal]]
figure = "die_area_um2"        # outline at RTL freeze: 63% utilisation of cells and macros
max = 1905000
