# ============================================================================
# jdu_top.toml  Sign-off configuration of the top level
# ============================================================================

include = ["signoff/jdu_top.limits.toml", "signoff/jdu_top.sources.toml"]
design  = "designs/jdu_top.json"

[files]
synth = "build/jdu_top/synth/synth.v"
def   = "build/jdu_top/results/asap7/jdu_top/base/6_final.def"
gds   = "build/jdu_top/results/asap7/jdu_top/base/6_final.gds"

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

# The placed partition
[[macro]]
name = "jdu_slice"
lef  = "build/jdu_slice/views/jdu_slice.lef"
gds  = "build/jdu_slice/results/asap7/jdu_slice/base/6_final.gds"
lib  = { slow = "build/jdu_slice/views/jdu_slice_slow.lib", typical = "build/jdu_slice/views/jdu_slice_typ.lib", fast = "build/jdu_slice/views/jdu_slice_fast.lib" }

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

# Scan, clock and reset ports, and every port in shift mode
[[timing.port]]
name      = ["*"]
input_ns  = [0.0, 0.444]
output_ns = [0.0, 0.444]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 4

# Activity of the workload over its load window; the feed points under the
# bumps are in jdu_top.sources.toml
[power]
workload = "test=workload"
from_ns  = "load_start_ns"
to_ns    = "load_end_ns"
