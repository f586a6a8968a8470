# murun-SFE two-instance abutment: the specification's limits

kind = "block"
kit = "ihp-sg13g2"
cells = 2800                       # the pair's own boundary registers and slices, about 1,400; a ceiling at twice that

[limits]
ir_drop_pct = 1.0                  # the TopMetal2 grid's share of 3% per rail

[routing]
top_layer = "TopMetal1"
top_supply_layer = "TopMetal2"

[timing]
max_delay_ns = 7.27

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

# outer east and west edges: halo links
[[timing.port]]
name = ["s*_halo_*"]
modes = ["func", "shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "sg13g2_buf_4"
load_ff = 10.0

# outer east and west edges: register ring, timed against ring_clk
[[timing.port]]
name = ["s*_ring_in_*"]
modes = ["func", "shift"]
input_ns = [0.0, 18.0]
driver = "sg13g2_buf_4"

[[timing.port]]
name = ["s*_ring_out_*"]
modes = ["func", "shift"]
output_ns = [0.0, 18.0]
load_ff = 10.0

# south edge: both instances' streams, scan, clocks and resets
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
