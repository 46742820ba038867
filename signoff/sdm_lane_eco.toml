# ---------------------------------------------------------------------------
# sdm_lane_eco.toml : sign-off configuration of the lane after the late change
# ---------------------------------------------------------------------------

include = "signoff/sdm_lane_eco.limits.toml"
design  = "$eco_src/designs/sdm_lane.json"

# Patched sources, as make eco_src writes them, the frozen lane and the
# change on it, as make lane_final and make lane_eco write them
[vars]
eco_src  = "build/eco/src"
lane     = "build/sdm_lane/results/asap7/sdm_lane/base"
lane_eco = "build/sdm_lane_eco"

[files]
synth = "$lane_eco/synth/results/asap7/sdm_lane/base/1_2_yosys.v"
odb   = "$lane_eco/results/asap7/sdm_lane/base/6_final.odb"
gds   = "$lane_eco/results/asap7/sdm_lane/base/6_final.gds"

# ---------------------------------------------------------------------------
# Frozen lane
# ---------------------------------------------------------------------------

# The change adds cells in the accumulator fences and removes the old
# cones, so placement and the base layers are not kept
[frozen]
start = "$lane/6_final.odb"
keep  = ["ports", "pins", "pin_order", "outline", "clock_tree"]

# ---------------------------------------------------------------------------
# Bench
# ---------------------------------------------------------------------------

# The late change reaches neither the report channel nor the resets, so
# the second credits seed runs here, beside the twelve runs of the design.
[[extra_bench]]
top      = "sdm_tb"
files    = ["$eco_src/rtl/top/*.sv", "$eco_src/model/sdm_model_pkg.sv", "$eco_src/tb/*.sv"]
plusargs = ["+test=credits +seed=2"]

# ---------------------------------------------------------------------------
# Modes
# ---------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/sdm_lane_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/sdm_lane_shift.sdc"]

# ---------------------------------------------------------------------------
# Port budgets
# ---------------------------------------------------------------------------

# Scan ports keep the specification's 500 ps in func, so they come ahead of
# the lane budget that every other port takes.
[[timing.port]]
name      = "scan_*"
modes     = ["func"]
input_ns  = [0.0, 0.500]
output_ns = [0.0, 0.500]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 5.0

[[timing.port]]
name      = "*"
modes     = ["func"]
input_ns  = [0.0, 0.550]
output_ns = [0.0, 0.550]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 5.0

[[timing.port]]
name      = "*"
modes     = ["shift"]
input_ns  = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 5.0

# ---------------------------------------------------------------------------
# Memories
# ---------------------------------------------------------------------------

[[macro]]
name  = "fakeregfile_32x46"
model = ["rtl/macros/fakeregfile_32x46.v"]

[[macro]]
name  = "fakeregfile_128x64"
model = ["rtl/macros/fakeregfile_128x64.v"]

# ---------------------------------------------------------------------------
# Scan
# ---------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "Scan flops are swapped in after synthesis and chains are stitched by location in placement, so the RTL ties scan_out low."
