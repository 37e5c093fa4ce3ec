# Dardanelle-GBT speed grade 1200: the same block at 1.2 GHz, one record per cycle
# from an LPDDR5X-9600 x16 channel. Port budgets keep their share of the cycle.
kind = "block"
kit = "asap7"

# ceiling: twice the 50,000-cell estimate
cells = 100000

[limits]
ir_drop_pct = 3.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# SRAM power estimates of 1.0667 GHz scaled with the clock (x 1.125)
[power.macro_mw]
fakeregfile_128x64 = 2.25
fakeram7_256x256 = 6.75

[timing]
# a crossing settles within one core period
max_delay_ns = 0.8333

# clocks
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.8333
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = "ring_clk"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.028]

# sample ingress: the column-store DMA is across the die; 610 of 937.5 ps outside
# at 1.0667 GHz, the same share of 833.3 ps here
[[timing.port]]
name = ["rec_*"]
modes = ["func", "shift"]
input_ns = [0.0, 0.5423]
output_ns = [0.0, 0.5423]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4.0

# histogram port: the histogram cache is adjacent; 420 of 937.5 ps outside at
# 1.0667 GHz, the same share of 833.3 ps here
[[timing.port]]
name = ["hin_*", "hout_*"]
modes = ["func", "shift"]
input_ns = [0.0, 0.3734]
output_ns = [0.0, 0.3734]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4.0

# register ring, on ring_clk
[[timing.port]]
name = ["ring_*"]
modes = ["func", "shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4.0

# scan ports, timed in shift
[[timing.port]]
name = ["scan_*"]
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4.0

# clocks, resets and the rest
[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4.0

[[goal]]
figure = "bench_record_stalls"
max = 0

# a node pair scans in 2 x 6 x 128 cycles, with 64 for the pipeline's tail
[[goal]]
figure = "bench_scan_cycles"
max = 1600

# a drop-in for the 1.0667 GHz part: the same outline, die 200.664 x 143.91 um
[[goal]]
figure = "die_area_um2"
min = 28877
max = 28878
