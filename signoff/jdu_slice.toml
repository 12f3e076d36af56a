# ============================================================================
# jdu_slice.toml  Sign-off configuration of the flow slice
# ============================================================================

include = "signoff/jdu_slice.limits.toml"
design  = "designs/jdu_slice.json"

[files]
synth = "build/jdu_slice/synth/synth.v"
def   = "build/jdu_slice/results/asap7/jdu_slice/base/6_final.def"
gds   = "build/jdu_slice/results/asap7/jdu_slice/base/6_final.gds"

# Modes
[[mode]]
name = "func"
sdc  = ["constraints/jdu_slice.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/jdu_slice.shift.sdc"]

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

# Port budgets: the top takes 60% of the period outside every registered
# port; lane_grant drives the queue's read pointer, fill count and head
# register through logic, and takes half
[[timing.port]]
name      = ["lane_grant*"]
input_ns  = [0.0, 0.555]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 4

[[timing.port]]
name      = ["*"]
input_ns  = [0.0, 0.667]
output_ns = [0.0, 0.667]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 4

# The slices' branch gates watched against their enables in the workload.
# The locked bench reads outputs only, and a gate held open shows in power.
[[extra_bench]]
top      = "jdu_gating_tb"
files    = [
  "rtl/jdu_pkg.sv", "rtl/jdu_reset_sync.sv", "rtl/jdu_bit_sync.sv",
  "rtl/jdu_chain_table.sv", "rtl/jdu_cpl_group.sv", "rtl/jdu_cpl_host.sv",
  "rtl/jdu_cpl_path.sv", "rtl/jdu_cpl_pipe.sv", "rtl/jdu_ingress.sv",
  "rtl/jdu_ingress_pool.sv", "rtl/jdu_lane_arbiter.sv",
  "rtl/jdu_lane_fifo.sv", "rtl/jdu_lane_xbar.sv", "rtl/jdu_regs.sv",
  "rtl/jdu_top_fifo.sv", "rtl/jdu_top_rr_arbiter.sv", "rtl/jdu_top_skid.sv",
  "rtl/jdu_top_updown.sv", "rtl/jdu_top.sv", "tb/jdu_tb_pkg.sv",
  "tb/jdu_lane_engine.sv", "tb/jdu_ref_model.sv", "tb/jdu_tb.sv",
  "tests/gating_tb.sv"
]
plusargs = ["+test=workload"]

# Activity of the top's workload, over its load window
[power]
workload = "test=workload"
from_ns  = "load_start_ns"
to_ns    = "load_end_ns"

# Structure
[[allow]]
what   = "constant_output"
names  = ["retire_result[26]", "retire_result[27]"]
reason = "bits 27:26 of the host completion word, which the word format holds at zero"

# Hand-off views, committed by 'make views-commit'
[[rebuilt]]
committed = "views/jdu_slice/*.lef"
built     = "build/views/jdu_slice/*.lef"

[[rebuilt]]
committed = "views/jdu_slice/*.lib"
built     = "build/views/jdu_slice/*.lib"

[[rebuilt]]
committed = "views/jdu_slice/*.sdc"
built     = "build/views/jdu_slice/*.sdc"

# Faults of the project's own guards
# The netlists are written from the routed DEF without sign-off's
# extraction (checks_signoff= on the make line), because this run's
# report does not exist until the run ends.
[[fault]]
name    = "withdrawn_sram"
build   = "python3 tests/cases/plant_fault.py withdrawn-sram build/jdu_slice/synth/synth.v"
command = "tclsh sram/build_sram_set.tcl -check build/jdu_slice/synth/synth.v"
says    = "is the kit macro fakeregfile_128x64, which the SRAM set leaves out"

[[fault]]
name    = "shared_port_net"
build   = "make build/checks/final/jdu_slice.v CHECKS_STAGE=final checks_signoff= && python3 tests/cases/plant_fault.py shared-port build/checks/final/jdu_slice.v jdu_slice 'retire_result[26]' 'retire_result[27]'"
command = "make check-port-drivers-jdu_slice CHECKS_STAGE=final checks_signoff="
says    = "FAIL port drivers"

[[fault]]
name    = "open_scan_input"
build   = "make build/checks/final/jdu_slice.v CHECKS_STAGE=final checks_signoff= && python3 tests/cases/plant_fault.py open-scan build/checks/final/jdu_slice.v jdu_slice"
command = "make check-scan-jdu_slice CHECKS_STAGE=final checks_signoff="
says    = "FAIL scan shift jdu_slice"

[[fault]]
name    = "tied_reset"
build   = "make build/checks/final/jdu_slice.v CHECKS_STAGE=final checks_signoff= && python3 tests/cases/plant_fault.py tied-reset build/checks/final/jdu_slice.v jdu_slice core_rst_n"
command = "make check-reset-jdu_slice CHECKS_STAGE=final checks_signoff="
says    = "FAIL reset jdu_slice"
