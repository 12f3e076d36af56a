# ============================================================================
# jdu_top.toml  Sign-off configuration of the top level
# ============================================================================

include = "signoff/jdu_top.limits.toml"
design  = "designs/jdu_top.json"

[files]
synth = "build/jdu_top/synth/synth.v"

# Modes
[[mode]]
name = "func"
sdc  = ["constraints/jdu_top.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/jdu_top.shift.sdc"]

# Memories
[[macro]]
name  = "fakeregfile_64x64"
model = ["sram/fakeregfile_64x64.v"]

# Scan
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flip-flops are swapped in and stitched by the layout flow"

# Resets
[[crossing]]
scheme = "reset"
from   = ["core_rst_n", "apb_presetn"]
reason = "asynchronous reset inputs, each taken in by a reset synchronizer"
