# murun-SFE pair sign-off configuration

include = "signoff/sfe_pair.limits.toml"
design = "designs/sfe_pair.json"

# Views of the hardened stripe, written by its layout
[vars]
stripe_views = "build/sfe"

[files]
synth = "build/sfe_pair/synth.v"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/sfe_pair.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/sfe_pair.sdc"]

# Hardened stripe
[[macro]]
name = "sfe"
lef = "$stripe_views/sfe.lef"
gds = "$stripe_views/sfe.gds"
lib = { slow = "$stripe_views/sfe_slow.lib", typical = "$stripe_views/sfe_typ.lib", fast = "$stripe_views/sfe_fast.lib" }

# Kit memories inside the stripe
[[macro]]
name = "RM_IHPSG13_1P_256x48_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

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
