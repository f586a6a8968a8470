# murun-SFE block: the specification's limits

kind = "block"
kit = "ihp-sg13g2"
cells = 64000                      # planned about 32,000; a ceiling at twice that

[limits]
ir_drop_pct = 2.0                  # the block's share of 3% per rail; the rest is the chip grid's

[routing]
top_layer = "TopMetal1"
top_supply_layer = "TopMetal1"     # TopMetal2 is left to the chip's grid

[timing]
max_delay_ns = 7.27                # crossings bounded to one compute period

# compute and ring clocks, functional mode
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 7.27
uncertainty_ns = [0.05, 0.22]

[[timing.clock]]
name = ["ring_clk"]
modes = ["func"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.8]

# both clock pins carry the tester's 25 MHz shift clock
[[timing.clock]]
name = ["clk"]
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.22]

[[timing.clock]]
name = ["ring_clk"]
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.8]

# east and west edges: halo links to the abutted instances
[[timing.port]]
name = ["halo_*"]
modes = ["func", "shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "sg13g2_buf_4"
load_ff = 10.0

# east and west edges: register ring, timed against ring_clk
[[timing.port]]
name = ["ring_in_*"]
modes = ["func", "shift"]
input_ns = [0.0, 18.0]
driver = "sg13g2_buf_4"

[[timing.port]]
name = ["ring_out_*"]
modes = ["func", "shift"]
output_ns = [0.0, 18.0]
load_ff = 10.0

# south edge: streams, scan, clocks and resets
[[timing.port]]
name = ["*"]
modes = ["func", "shift"]
input_ns = [0.0, 2.9]
output_ns = [0.0, 2.9]
driver = "sg13g2_buf_4"
load_ff = 20.0

# throughput of the workload run
[[goal]]
figure = "bench_pixels_per_cycle"
min = 2.0

[[goal]]
figure = "bench_cycles_per_spot"
max = 5.0

# outline fixed at RTL freeze: 3:2 core from 54% starting utilization, die 1,906.08 x 1,281.42 um
[[goal]]
figure = "die_area_um2"
min = 2442400
max = 2442600
