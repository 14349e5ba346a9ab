kind = "block"
kit = "ihp-sg13g2"
cells = 66000                        # ceiling, twice the planned 33,000

[limits]
ir_drop_pct = 1.6                    # 2% at 1.25 times full-load power, since static drop scales with current

[routing]
top_layer = "TopMetal1"
top_supply_layer = "TopMetal1"       # TopMetal2 belongs to the SoC

[power]
from_ns = "full_load_start_ns"       # back-to-back detections only, after the table load
to_ns = "full_load_end_ns"

[timing]
max_delay_ns = 6.6                   # crossings settle within one core clock period

# CORE CLOCK, 150 MHZ GRADE
[[timing.clock]]
name = "clk"
modes = ["func", "mbist"]
period_ns = 6.666
uncertainty_ns = [0.05, 0.2]

# APB CLOCK
[[timing.clock]]
name = "pclk"
modes = ["func", "mbist"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.2]

# SCAN SHIFT
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 50.0
uncertainty_ns = [0.05, 0.2]

# SNAPSHOT STREAM
[[timing.port]]
name = "snap_*"
modes = ["func", "mbist"]
input_ns = [0.0, 3.3]
output_ns = [0.0, 3.3]
driver = "sg13g2_buf_2"
load_ff = 10

# RESULT STREAM
[[timing.port]]
name = "res_*"
modes = ["func", "mbist"]
input_ns = [0.0, 3.6]
output_ns = [0.0, 3.6]
driver = "sg13g2_buf_2"
load_ff = 20                         # the point-cloud buffer is farther away

# APB
[[timing.port]]
name = "p*"
modes = ["func", "mbist"]
input_ns = [0.0, 8.0]
output_ns = [0.0, 8.0]
driver = "sg13g2_buf_2"
load_ff = 10

# TEST PORTS, AND EVERY PORT IN SCAN SHIFT
[[timing.port]]
name = "*"
modes = ["func", "shift", "mbist"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]
driver = "sg13g2_buf_2"
load_ff = 10

# THROUGHPUT AND LATENCY
[[goal]]
figure = "detection_time_ns"         # 47,000 detections a second
value = "bench_detection_cycles * 6.666"
max = 21276

[[goal]]
figure = "lane_detection_cycles"     # about 2,900 cycles a detection at four lanes
value = "bench_detection_cycles * bench_lanes / 4"
max = 2925

[[goal]]
figure = "bench_latency_cycles"      # last snapshot beat to result, engine otherwise idle
max = 6500

# OUTLINE, THAT OF THE 137.5 MHZ GRADE
[[goal]]
figure = "die_area_um2"              # die 2156.64 x 1589.36 um
min = 3427000
max = 3428500
