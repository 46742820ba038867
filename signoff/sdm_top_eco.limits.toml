# Top level on the lane after the late change (ECO), from the Okanagan-SDM
# requirements; the same limits as the top before it

kind = "block"
kit  = "asap7"

# Ceiling: twice the planned 15,000 cells of the top's own logic
cells = 30000

[limits]
# Top share of the 3% static drop; each lane holds 0.5%
ir_drop_pct = 2.5

[routing]
top_layer = "M7"

# Core clock, functional
[[timing.clock]]
name           = "clk"
modes          = ["func"]
period_ns      = 1.0
uncertainty_ns = [0.008, 0.030]

# Register ring, functional, asynchronous to the core
[[timing.clock]]
name           = "ring_clk"
modes          = ["func"]
period_ns      = 5.0
uncertainty_ns = [0.008, 0.030]

# Scan shift at 100 MHz
[[timing.clock]]
name           = "*"
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.030]

# Symbols from carrier recovery, west edge
[[timing.port]]
name     = "sym_*"
modes    = ["func"]
input_ns = [0.0, 0.400]
driver   = "BUFx4_ASAP7_75t_R"

# LLRs to the FEC decoder, east edge
[[timing.port]]
name      = "llr_*"
modes     = ["func"]
output_ns = [0.0, 0.650]
load_ff   = 10.0

# FEC reports in and credit out, east edge
[[timing.port]]
name      = "rpt_*"
modes     = ["func"]
input_ns  = [0.0, 0.650]
output_ns = [0.0, 0.650]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 10.0

# Register ring, west edge, 45% of the ring period
[[timing.port]]
name      = "ring_in*"
modes     = ["func"]
input_pct = [0.0, 45.0]
driver    = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name       = "ring_out*"
modes      = ["func"]
output_pct = [0.0, 45.0]
load_ff    = 5.0

# Sustained throughput and latency, from the workload run
[[goal]]
figure = "bench_llr_per_cycle"
min    = 96

[[goal]]
figure = "bench_latency_cycles"
max    = 18

# Outline, fixed at RTL freeze: four lanes at the 52% starting utilization
# of the requirements in each row, channels of at most 12 um, the spine and
# the edge columns give 646.3 x 217.6 um (140,654 um2); the bound adds 1%
[[goal]]
figure = "die_area_um2"
max    = 142100

# A rectangle of about 3:1
[[goal]]
figure = "die_aspect_ratio"
value  = "die_width_um / die_height_um"
min    = 2.85
max    = 3.15
