# Lane partition limits, from the Okanagan-SDM requirements

kind = "block"
kit  = "asap7"

# Ceiling: twice the planned 22,000 cells of one lane
cells = 44000

[limits]
# Lane share of the 3% static drop; the top holds 2.5%
ir_drop_pct = 0.5

[routing]
top_layer = "M5"

# Core clock, functional
[[timing.clock]]
name           = "clk"
modes          = ["func"]
period_ns      = 1.0
uncertainty_ns = [0.008, 0.030]

# Scan shift at 100 MHz
[[timing.clock]]
name           = "*"
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.030]

# SRAM power assumptions
[power]
macro_mw.fakeregfile_32x46  = 0.6
macro_mw.fakeregfile_128x64 = 0.9

# Outline, fixed at RTL freeze: the lane sized at the 52% starting
# utilization of the requirements is 144.288 x 95.040 um (13,713 um2);
# the bound adds 1% for snapping to the site and track grids
[[goal]]
figure = "die_area_um2"
max    = 13850
