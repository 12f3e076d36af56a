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

# The placed partition, timed by its hand-off views (on sign-off's parasitics)
[[macro]]
name = "jdu_slice"
lef  = "build/jdu_slice/views/jdu_slice.lef"
gds  = "build/jdu_slice/results/asap7/jdu_slice/base/6_final.gds"
report = "build/signoff/jdu_slice/report.json"
lib  = { slow = "build/views/jdu_slice/jdu_slice_slow.lib", typical = "build/views/jdu_slice/jdu_slice_typ.lib", fast = "build/views/jdu_slice/jdu_slice_fast.lib" }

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

# Scan inputs, static in function mode
[[timing.port]]
name      = ["scan_en", "scan_in*"]
input_ns  = [0.0, 0.1]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 4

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

# Structure
[[allow]]
what   = "unread_input"
names  = ["apb_paddr[0]", "apb_paddr[1]", "apb_pwdata[16]", "apb_pwdata[17]", "apb_pwdata[18]", "apb_pwdata[19]", "apb_pwdata[20]", "apb_pwdata[21]", "apb_pwdata[22]", "apb_pwdata[23]", "apb_pwdata[24]", "apb_pwdata[25]", "apb_pwdata[26]", "apb_pwdata[27]", "apb_pwdata[28]", "apb_pwdata[29]", "apb_pwdata[30]", "apb_pwdata[31]", "ingress_job[63]", "lane_cpl_word[24]", "lane_cpl_word[25]", "lane_cpl_word[26]", "lane_cpl_word[27]", "lane_cpl_word[28]", "lane_cpl_word[29]", "lane_cpl_word[30]", "lane_cpl_word[31]", "lane_cpl_word[56]", "lane_cpl_word[57]", "lane_cpl_word[58]", "lane_cpl_word[59]", "lane_cpl_word[60]", "lane_cpl_word[61]", "lane_cpl_word[62]", "lane_cpl_word[63]", "lane_cpl_word[88]", "lane_cpl_word[89]", "lane_cpl_word[90]", "lane_cpl_word[91]", "lane_cpl_word[92]", "lane_cpl_word[93]", "lane_cpl_word[94]", "lane_cpl_word[95]", "lane_cpl_word[120]", "lane_cpl_word[121]", "lane_cpl_word[122]", "lane_cpl_word[123]", "lane_cpl_word[124]", "lane_cpl_word[125]", "lane_cpl_word[126]", "lane_cpl_word[127]", "lane_cpl_word[152]", "lane_cpl_word[153]", "lane_cpl_word[154]", "lane_cpl_word[155]", "lane_cpl_word[156]", "lane_cpl_word[157]", "lane_cpl_word[158]", "lane_cpl_word[159]", "lane_cpl_word[184]", "lane_cpl_word[185]", "lane_cpl_word[186]", "lane_cpl_word[187]", "lane_cpl_word[188]", "lane_cpl_word[189]", "lane_cpl_word[190]", "lane_cpl_word[191]", "lane_cpl_word[216]", "lane_cpl_word[217]", "lane_cpl_word[218]", "lane_cpl_word[219]", "lane_cpl_word[220]", "lane_cpl_word[221]", "lane_cpl_word[222]", "lane_cpl_word[223]", "lane_cpl_word[248]", "lane_cpl_word[249]", "lane_cpl_word[250]", "lane_cpl_word[251]", "lane_cpl_word[252]", "lane_cpl_word[253]", "lane_cpl_word[254]", "lane_cpl_word[255]", "lane_cpl_word[280]", "lane_cpl_word[281]", "lane_cpl_word[282]", "lane_cpl_word[283]", "lane_cpl_word[284]", "lane_cpl_word[285]", "lane_cpl_word[286]", "lane_cpl_word[287]", "lane_cpl_word[312]", "lane_cpl_word[313]", "lane_cpl_word[314]", "lane_cpl_word[315]", "lane_cpl_word[316]", "lane_cpl_word[317]", "lane_cpl_word[318]", "lane_cpl_word[319]", "lane_cpl_word[344]", "lane_cpl_word[345]", "lane_cpl_word[346]", "lane_cpl_word[347]", "lane_cpl_word[348]", "lane_cpl_word[349]", "lane_cpl_word[350]", "lane_cpl_word[351]", "lane_cpl_word[376]", "lane_cpl_word[377]", "lane_cpl_word[378]", "lane_cpl_word[379]", "lane_cpl_word[380]", "lane_cpl_word[381]", "lane_cpl_word[382]", "lane_cpl_word[383]", "lane_cpl_word[408]", "lane_cpl_word[409]", "lane_cpl_word[410]", "lane_cpl_word[411]", "lane_cpl_word[412]", "lane_cpl_word[413]", "lane_cpl_word[414]", "lane_cpl_word[415]", "lane_cpl_word[440]", "lane_cpl_word[441]", "lane_cpl_word[442]", "lane_cpl_word[443]", "lane_cpl_word[444]", "lane_cpl_word[445]", "lane_cpl_word[446]", "lane_cpl_word[447]", "lane_cpl_word[472]", "lane_cpl_word[473]", "lane_cpl_word[474]", "lane_cpl_word[475]", "lane_cpl_word[476]", "lane_cpl_word[477]", "lane_cpl_word[478]", "lane_cpl_word[479]", "lane_cpl_word[504]", "lane_cpl_word[505]", "lane_cpl_word[506]", "lane_cpl_word[507]", "lane_cpl_word[508]", "lane_cpl_word[509]", "lane_cpl_word[510]", "lane_cpl_word[511]"]
reason = "unused by the word formats: registers are word addressed with fields up to 16 bits, stage 0's valid bit is ignored, and bits 31:24 of every completion word are unused"

[[allow]]
what   = "constant_output"
names  = ["host_cpl_word[26]", "host_cpl_word[27]"]
reason = "bits 27:26 of the host completion word, which the word format holds at zero"

# Crossings between apb_pclk and core_clk
[[crossing]]
scheme = "synchroniser"
from   = ["u_regs.acknowledge", "u_regs.request"]
reason = "the toggles of the one request and acknowledge handshake, each through two flip-flops"

[[crossing]]
scheme = "qualified"
from   = ["u_regs.request_data"]
to     = ["u_cpl_path.free_error", "u_cpl_path.reject_error", "u_cpl_path.stage_error", "u_regs.enable_applied", "u_regs.lanes_applied", "u_regs.dropping"]
reason = "configuration and error clear, held by the APB side until the acknowledge returns and loaded by the core on the synchronized request"

[[crossing]]
scheme = "qualified"
from   = ["u_regs.snapshot"]
to     = ["u_regs.apb_prdata"]
reason = "status captured by the core on a request and held until the next one; the APB side reads it on the synchronized acknowledge"

[[crossing]]
scheme = "other"
from   = ["u_regs.*"]
to     = ["scan_out"]
reason = "the APB scan chain ends on a register of u_regs, chosen by the stitcher from its placement, whose output drives scan_out[3]; that port is read only in shift mode, where both clocks run at 10 ns"

# Hand-off views, committed by 'make views-commit'
[[rebuilt]]
committed = "views/jdu_top/*.lef"
built     = "build/views/jdu_top/*.lef"

[[rebuilt]]
committed = "views/jdu_top/*.lib"
built     = "build/views/jdu_top/*.lib"

[[rebuilt]]
committed = "views/jdu_top/*.sdc"
built     = "build/views/jdu_top/*.sdc"

# Faults of the project's own guards
# The netlists are written from the routed DEF without sign-off's
# extraction (checks_signoff= on the make line), because this run's
# report does not exist until the run ends. The scan and reset benches
# also read the slice's netlist, written from its own DEF.
[[fault]]
name    = "withdrawn_sram"
build   = "python3 tests/cases/plant_fault.py withdrawn-sram build/jdu_top/synth/synth.v"
command = "tclsh sram/build_sram_set.tcl -check -allow jdu_slice build/jdu_top/synth/synth.v"
says    = "is the kit macro fakeregfile_128x64, which the SRAM set leaves out"

[[fault]]
name    = "shared_port_net"
build   = "make build/checks/final/jdu_top.v CHECKS_STAGE=final checks_signoff= && python3 tests/cases/plant_fault.py shared-port build/checks/final/jdu_top.v jdu_top 'host_cpl_word[26]' 'host_cpl_word[27]'"
command = "make check-port-drivers-jdu_top CHECKS_STAGE=final checks_signoff="
says    = "FAIL port drivers"

[[fault]]
name    = "open_scan_input"
build   = "make build/checks/final/jdu_top.v CHECKS_STAGE=final checks_signoff= && python3 tests/cases/plant_fault.py open-scan build/checks/final/jdu_top.v jdu_top"
command = "make check-scan-jdu_top CHECKS_STAGE=final checks_signoff="
says    = "FAIL scan shift jdu_top"
needs   = ["build/jdu_slice/results/asap7/jdu_slice/base/6_final.def"]

[[fault]]
name    = "tied_reset"
build   = "make build/checks/final/jdu_top.v CHECKS_STAGE=final checks_signoff= && python3 tests/cases/plant_fault.py tied-reset build/checks/final/jdu_top.v jdu_top core_rst_n"
command = "make check-reset-jdu_top CHECKS_STAGE=final checks_signoff="
says    = "FAIL reset jdu_top"
needs   = ["build/jdu_slice/results/asap7/jdu_slice/base/6_final.def"]
