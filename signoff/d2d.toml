# ============================================================================
# d2d.toml  Sign-off configuration of the d2d hard macro
# ============================================================================

include  = "signoff/d2d.limits.toml"
design   = "design.json"
patience = 3

# Layout under judgement; -D layout=FOLDER judges a saved copy
[vars]
layout = "build/flow"

[files]
synth = "$layout/synth.v"
def   = "$layout/final.def"
gds   = "$layout/final.gds"

# Timing modes
[[mode]]
name = "func"
sdc  = ["constraints/d2d.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/d2d.sdc"]

# Memories, timed by the kit's own views: the flow platform's copy gives
# the read data pins a capacitance limit of zero
[[macro]]
name = "RM_IHPSG13_1P_256x48_c2_bm_bist"
lib  = { slow    = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x48_c2_bm_bist_slow_1p08V_125C.lib", typical = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x48_c2_bm_bist_typ_1p20V_25C.lib", fast    = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x48_c2_bm_bist_fast_1p32V_m55C.lib" }

# Scan chains stitched in layout
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped after the floorplan and the 16 chains stitched by location after placement"

# Reset
[[crossing]]
scheme = "reset"
from   = ["rst_n"]
modes  = ["func"]
reason = "asynchronous reset pin, released through the two-flop reset synchronizer"

[[crossing]]
scheme = "other"
from   = ["rst_n"]
modes  = ["shift"]
reason = "scan_mode bypasses the reset synchronizer, and rst_n is held high during shift"

# Power workload
[power]
workload = "test=workload"

# Decks
# The kit's extra DRC rules take over an hour on this 4.6 mm2 die, and the
# release bar leaves them out above 10,000 cells. The first whole run with
# them ran out of memory (runs/signoff_first_pass.rst).
[decks]
extra_rules = false
