# murun-SFE block sign-off configuration

include = "signoff/sfe.limits.toml"
design = "designs/sfe.json"

# Build folder, which -D build=FOLDER replaces
[vars]
build = "build/sfe"

[files]
synth = "$build/synth.v"
def = "$build/final.def"
gds = "$build/final.gds"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/sfe.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/sfe.sdc"]

# Kit memories
[[macro]]
name = "RM_IHPSG13_1P_256x48_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

# Scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched by location after the first placement"

# Resets
[[crossing]]
scheme = "reset"
from = ["rst_n", "ring_rst_n"]
modes = ["func"]
reason = "asserted at once, released through a two-stage synchronizer in each clock domain"

[[crossing]]
scheme = "other"
from = ["rst_n", "ring_rst_n"]
modes = ["shift"]
reason = "test_mode bypasses the reset synchronizers, and the tester holds both resets high while it shifts"

# Handshakes between the ring and compute domains
[[crossing]]
scheme = "synchroniser"
from = ["u_ring_node.offer", "u_ring_node.withdraw", "u_ring_node.load_grant", "u_ring_node.snapshot_request"]
to = ["u_config.u_sync.stage1"]
reason = "ring-domain requests of the commit, load and snapshot handshakes, into a two-flop synchronizer on clk"

[[crossing]]
scheme = "synchroniser"
from = ["u_config.compute_alive", "u_config.applied", "u_config.withdrawn", "u_config.load_request", "u_config.snapshot_ack"]
to = ["u_ring_node.u_sync.stage1"]
reason = "compute-domain answers of the handshakes, into a two-flop synchronizer on ring_clk"

[[crossing]]
scheme = "qualified"
from = ["u_ring_node.committed", "u_ring_node.commit_frame", "u_ring_node.active_copy"]
reason = "register sets held stable by the ring domain while the synchronized offer or load grant that qualifies them is high; none of them has an asynchronous reset, and the copy of the active set is restored after a ring reset only once the grant has been low for the whole reset"

[[crossing]]
scheme = "qualified"
from = ["u_config.snapshot_counters", "u_config.snapshot_last_frame", "u_config.snapshot_frame_accepted", "u_config.snapshot_configured",
        "u_config.snapshot_bist_status", "u_config.snapshot_bist_fail"]
reason = "snapshot words, the self-test's outcome and first miscompare among them, held stable by the compute domain while the synchronized snapshot acknowledge that qualifies them is high"

# Memory self-test start
[[crossing]]
scheme = "synchroniser"
from = ["u_ring_node.bist_request"]
to = ["u_mbist.u_sync.stage1"]
reason = "ring-domain self-test start request, into a two-flop synchronizer on clk"

[[crossing]]
scheme = "synchroniser"
from = ["u_mbist.acknowledge"]
to = ["u_ring_node.u_bist_sync.stage1"]
reason = "compute-domain answer to the self-test start, into a two-flop synchronizer on ring_clk"

[[crossing]]
scheme = "qualified"
from = ["u_ring_node.bist_start"]
reason = "fields and run number of a taken self-test start, held with no reset by the ring domain and changed only while the request is low; the compute domain copies them in the cycle in which the synchronized request first reads high"

# Ignored bit of the spot list
[[allow]]
what = "unread_input"
names = ["spot_tdata[29]"]
reason = "bits 29:28 of a spot beat are ignored by the interface specification; the record FIFO keeps the beat's tlast in bit 29 of its word, so the pin bit is never read"

# Mode changes, resets and test mode
[[extra_bench]]
top = "sfe_power_tb"
files = ["model/sfe_model.sv", "tb/sfe_tb_pkg.sv", "tb/sfe_power_tb.sv"]
plusargs = ["+test=traffic +seed=1", "+test=after_reset +seed=1", "+test=find_after_extract +seed=1",
            "+test=mode_change_held +seed=1", "+test=test_mode_memories +seed=1"]

# Result queue filled and trailers held with ready low
[[extra_bench]]
top = "sfe_stream_tb"
files = ["model/sfe_model.sv", "tb/sfe_tb_pkg.sv", "tb/sfe_stream_tb.sv"]
plusargs = ["+test=queue_full +seed=1", "+test=trailers_held +seed=1"]

# Compute reset cut of an extract frame after a result that is not measured, and the weights of each frame's
# own set on patches that wait behind res_tready while a later frame with a new set starts
# The block's description holds the twelve runs that sign-off allows, so these runs stand here.
[[extra_bench]]
top = "sfe_tb"
files = ["model/sfe_model.sv", "tb/sfe_tb_pkg.sv", "tb/sfe_tb.sv"]
inc = ["tb"]
plusargs = ["+test=reset_cut +seed=1", "+test=weights_held +seed=1"]

# 156.25 MHz grade of the compute clock
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 6.4
uncertainty_ns = [0.05, 0.22]

# Release 1.2 power on the workload run, 15% under release 1.1's 90.0 mW
[[goal]]
figure = "power_mw"
max = 76.5

# Slack floors of the grade
[[goal]]
figure = "setup_slack_ns"
min = 0.20

[[goal]]
figure = "hold_slack_ns"
min = 0.05
