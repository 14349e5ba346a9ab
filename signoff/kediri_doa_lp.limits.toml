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
max_delay_ns = 7.0                   # crossings settle within one core clock period

# CORE CLOCK
[[timing.clock]]
name = "clk"
modes = ["func", "mbist"]
period_ns = 7.272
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

# POWER, LOW-POWER BASE
[[goal]]
figure = "power_mw"                  # full load at sign-off, 12% below release 1.1's 57.2 mW
max = 50.3

# THROUGHPUT AND LATENCY
[[goal]]
figure = "bench_detection_cycles"    # the rate of release 1.1, 43,250 detections a second
max = 3179

[[goal]]
figure = "lane_detection_cycles"     # about 2,900 cycles a detection at four lanes
value = "bench_detection_cycles * bench_lanes / 4"
max = 2925

[[goal]]
figure = "bench_latency_cycles"      # last snapshot beat to result, engine otherwise idle
max = 6500

# OUTLINE, THAT OF RELEASE 1.1
[[goal]]
figure = "die_area_um2"              # die 2156.64 x 1589.36 um
min = 3427000
max = 3428500
