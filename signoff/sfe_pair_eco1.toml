# murun-SFE pair sign-off configuration, on the stripe of metal-only change 1

include = "signoff/sfe_pair.limits.toml"
design = "build/eco1/src/designs/sfe_pair.json"

# Build folder, and the hardened stripe's views, stream and whole sign-off run
# -D stripe_views=FOLDER, stripe_gds=FILE and stripe_report=FILE point at another copy of the stripe.
[vars]
build = "build/eco1/sfe_pair"
stripe_views = "build/eco1/sfe/views"
stripe_gds = "build/eco1/sfe/final.gds"
stripe_report = "build/signoff/sfe_eco1/report.json"

[files]
synth = "$build/synth.v"
def = "$build/final.def"
gds = "$build/final.gds"

# Modes
# Each mode reads the stripe's views of its own: the functional views hold scan_en and test_mode at 0 and
# carry no scan arcs, and the shift views, which hold both at 1, carry the chains through the stripe.
# The shift corners are the kit's slow and fast corners under names of their own, so that the stripe's
# Liberty can be chosen by corner.
[[mode]]
name = "func"
sdc = ["constraints/sfe_pair.sdc"]
corners = ["slow_1p08V_125C", "typ_1p20V_25C", "fast_1p32V_m40C"]

[[mode]]
name = "shift"
sdc = ["constraints/sfe_pair.sdc"]
corners = ["shift_slow", "shift_fast"]

# 156.25 MHz grade of the compute clock
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 6.4
uncertainty_ns = [0.05, 0.22]

# Corners
[[corner]]
name = "slow_1p08V_125C"
role = "slow"

[[corner]]
name = "typ_1p20V_25C"
role = "typical"

[[corner]]
name = "fast_1p32V_m40C"
role = "fast"

[[corner]]
name = "shift_slow"
role = "slow"
lib = "$FLOW_HOME/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib"

[[corner]]
name = "shift_fast"
role = "fast"
lib = "$FLOW_HOME/platforms/ihp-sg13g2/lib/sg13g2_stdcell_fast_1p32V_m40C.lib"

# Hardened stripe
[[macro]]
name = "sfe"
lef = "$stripe_views/sfe.lef"
gds = "$stripe_gds"
lib = { slow_1p08V_125C = "$stripe_views/sfe_slow_1p08V_125C.lib", typ_1p20V_25C = "$stripe_views/sfe_typ_1p20V_25C.lib", fast_1p32V_m40C = "$stripe_views/sfe_fast_1p32V_m40C.lib", shift_slow = "$stripe_views/sfe_shift_slow_1p08V_125C.lib", shift_fast = "$stripe_views/sfe_shift_fast_1p32V_m40C.lib" }
report = "$stripe_report"

# Kit memories inside the stripe
[[macro]]
name = "RM_IHPSG13_1P_256x48_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

# Resets at the stripes' pins
[[crossing]]
scheme = "other"
from = ["rst_n", "ring_rst_n"]
to = ["u_stripe0.rst_n", "u_stripe0.ring_rst_n", "u_stripe1.rst_n", "u_stripe1.ring_rst_n"]
modes = ["func"]
reason = "each stripe takes the raw resets at its pins and releases them through its own two-stage synchronizers, which the stripe's own sign-off verifies"

# Resets of the boundary registers
[[crossing]]
scheme = "reset"
from = ["rst_n", "ring_rst_n"]
modes = ["func"]
reason = "asserted at once, released through the pair's two-stage synchronizer in each clock domain; each stripe synchronizes its own"

[[crossing]]
scheme = "other"
from = ["rst_n", "ring_rst_n"]
modes = ["shift"]
reason = "test_mode bypasses the reset synchronizers, and the tester holds both resets high while it shifts"

# Stripe scan outputs into the pair's scan output registers
[[crossing]]
scheme = "static"
from = ["u_stripe0.scan_out", "u_stripe1.scan_out"]
to = ["s0_scan_out_clk", "s0_scan_out_ring", "s1_scan_out_clk", "s1_scan_out_ring"]
modes = ["func"]
reason = "in functional mode each stripe holds its scan outputs at 0 behind scan_en, which the mode holds at 0, so its functional view gives them no clock arc and the pair's registers take a constant"

[[crossing]]
scheme = "other"
from = ["u_stripe0.scan_out", "u_stripe1.scan_out"]
to = ["s0_scan_out_clk", "s0_scan_out_ring", "s1_scan_out_clk", "s1_scan_out_ring"]
modes = ["shift"]
reason = "shift paths of one clock each: chains 0 to 6 leave the stripe on clk into s*_scan_out_clk and chain 7 on ring_clk into s*_scan_out_ring; the crossing search reads the functional views, which have no scan arc, and the shift corners time these paths on the stripe's shift views"

# Test pins and faint peaks
[[extra_bench]]
top = "sfe_pair_test_tb"
files = ["build/eco1/src/model/sfe_model.sv", "build/eco1/src/tb/sfe_pair_tb_pkg.sv", "build/eco1/src/tb/sfe_pair_test_tb.sv"]
plusargs = ["+test=scan_weights +seed=1", "+test=test_mode_reads +seed=1", "+test=find_dim +seed=1"]

# Supplies fed at both ends of each TopMetal2 strap, where the chip's grid takes them over
[power]
sources.VDD = [
    ["TopMetal2", 5.0, 30.85], ["TopMetal2", 3887.8, 30.85],
    ["TopMetal2", 5.0, 90.85], ["TopMetal2", 3887.8, 90.85],
    ["TopMetal2", 5.0, 150.85], ["TopMetal2", 3887.8, 150.85],
    ["TopMetal2", 5.0, 210.85], ["TopMetal2", 3887.8, 210.85],
    ["TopMetal2", 5.0, 270.85], ["TopMetal2", 3887.8, 270.85],
    ["TopMetal2", 5.0, 330.85], ["TopMetal2", 3887.8, 330.85],
    ["TopMetal2", 5.0, 390.85], ["TopMetal2", 3887.8, 390.85],
    ["TopMetal2", 5.0, 450.85], ["TopMetal2", 3887.8, 450.85],
    ["TopMetal2", 5.0, 510.85], ["TopMetal2", 3887.8, 510.85],
    ["TopMetal2", 5.0, 570.85], ["TopMetal2", 3887.8, 570.85],
    ["TopMetal2", 5.0, 630.85], ["TopMetal2", 3887.8, 630.85],
    ["TopMetal2", 5.0, 690.85], ["TopMetal2", 3887.8, 690.85],
    ["TopMetal2", 5.0, 750.85], ["TopMetal2", 3887.8, 750.85],
    ["TopMetal2", 5.0, 810.85], ["TopMetal2", 3887.8, 810.85],
    ["TopMetal2", 5.0, 870.85], ["TopMetal2", 3887.8, 870.85],
    ["TopMetal2", 5.0, 930.85], ["TopMetal2", 3887.8, 930.85],
    ["TopMetal2", 5.0, 990.85], ["TopMetal2", 3887.8, 990.85],
    ["TopMetal2", 5.0, 1050.85], ["TopMetal2", 3887.8, 1050.85],
    ["TopMetal2", 5.0, 1110.85], ["TopMetal2", 3887.8, 1110.85],
    ["TopMetal2", 5.0, 1170.85], ["TopMetal2", 3887.8, 1170.85],
    ["TopMetal2", 5.0, 1230.85], ["TopMetal2", 3887.8, 1230.85],
    ["TopMetal2", 5.0, 1290.85], ["TopMetal2", 3887.8, 1290.85]
]
sources.VSS = [
    ["TopMetal2", 5.0, 15.85], ["TopMetal2", 3887.8, 15.85],
    ["TopMetal2", 5.0, 75.85], ["TopMetal2", 3887.8, 75.85],
    ["TopMetal2", 5.0, 135.85], ["TopMetal2", 3887.8, 135.85],
    ["TopMetal2", 5.0, 195.85], ["TopMetal2", 3887.8, 195.85],
    ["TopMetal2", 5.0, 255.85], ["TopMetal2", 3887.8, 255.85],
    ["TopMetal2", 5.0, 315.85], ["TopMetal2", 3887.8, 315.85],
    ["TopMetal2", 5.0, 375.85], ["TopMetal2", 3887.8, 375.85],
    ["TopMetal2", 5.0, 435.85], ["TopMetal2", 3887.8, 435.85],
    ["TopMetal2", 5.0, 495.85], ["TopMetal2", 3887.8, 495.85],
    ["TopMetal2", 5.0, 555.85], ["TopMetal2", 3887.8, 555.85],
    ["TopMetal2", 5.0, 615.85], ["TopMetal2", 3887.8, 615.85],
    ["TopMetal2", 5.0, 675.85], ["TopMetal2", 3887.8, 675.85],
    ["TopMetal2", 5.0, 735.85], ["TopMetal2", 3887.8, 735.85],
    ["TopMetal2", 5.0, 795.85], ["TopMetal2", 3887.8, 795.85],
    ["TopMetal2", 5.0, 855.85], ["TopMetal2", 3887.8, 855.85],
    ["TopMetal2", 5.0, 915.85], ["TopMetal2", 3887.8, 915.85],
    ["TopMetal2", 5.0, 975.85], ["TopMetal2", 3887.8, 975.85],
    ["TopMetal2", 5.0, 1035.85], ["TopMetal2", 3887.8, 1035.85],
    ["TopMetal2", 5.0, 1095.85], ["TopMetal2", 3887.8, 1095.85],
    ["TopMetal2", 5.0, 1155.85], ["TopMetal2", 3887.8, 1155.85],
    ["TopMetal2", 5.0, 1215.85], ["TopMetal2", 3887.8, 1215.85],
    ["TopMetal2", 5.0, 1275.85], ["TopMetal2", 3887.8, 1275.85]
]
