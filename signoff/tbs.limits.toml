# Fecamp-TBS sign-off limits, from the specification's targets.
# One flat level, kit IHP SG13G2, default corners (slow 1.08 V 125 C, typical, fast).

kind = "block"
kit = "ihp-sg13g2"
cells = 31000                      # the planned size; sign-off lets synthesis hold 1.5 times it

[limits]
ir_drop_pct = 2                    # static drop on each rail

[routing]
top_layer = "Metal5"               # signals on Metal1 to Metal5
top_supply_layer = "TopMetal1"     # TopMetal2 is left to the chip

# ---------------------------------------------------------------- clocks
# Setup uncertainty is 3% of each period, hold uncertainty 50 ps.

[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 8.695                  # 115 MHz
uncertainty_ns = [0.05, 0.261]

[[timing.clock]]
name = ["cmd_clk"]
modes = ["func"]
period_ns = 20.0                   # 50 MHz, asynchronous to clk
uncertainty_ns = [0.05, 0.6]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 40.0                   # scan shift at 25 MHz
uncertainty_ns = [0.05, 1.2]

[[timing.clock]]
name = ["*"]
modes = ["func"]
period_ns = 8.695                  # any other clock of the functional mode follows clk
uncertainty_ns = [0.05, 0.261]

# ---------------------------------------------------------------- ports
# Budgets count from the mean clock arrival at the port registers.

[[timing.port]]
name = ["ev_*"]                    # front end adjacent, west edge
modes = ["func"]
input_ns = [0.0, 3.5]
output_ns = [0.0, 3.5]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = ["dl_*"]                    # formatter across the die, east edge
modes = ["func"]
input_ns = [0.0, 4.3]
output_ns = [0.0, 4.3]
driver = "sg13g2_buf_4"
load_ff = 30

[[timing.port]]
name = ["cmd_*"]                   # command stream on cmd_clk, south edge
modes = ["func"]
input_ns = [0.0, 9.0]
output_ns = [0.0, 9.0]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = ["*"]                       # test and reset ports, and every port in shift
input_pct = [0.0, 25.0]
output_pct = [0.0, 25.0]
driver = "sg13g2_buf_4"
load_ff = 10

# ---------------------------------------------------------------- goals

[[goal]]
figure = "bench_events_per_cycle"  # FIGURE events_per_cycle of the sustained workload
min = 1.0

[[goal]]
figure = "bench_max_band_latency_cycles"   # FIGURE band_latency_cycles, worst over all runs
max = 450

[[goal]]
figure = "macro_area_um2"          # four RM_IHPSG13_2P_512x32 and four RM_IHPSG13_1P_512x64
min = 1203000

[[goal]]
figure = "die_area_um2"            # outline at RTL freeze: 52% utilization without the keep-out, 1.6:1
max = 4130000
