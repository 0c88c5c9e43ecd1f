# uop_cache: limits from the block specification (requirements sections 3 to 6)

kind = "block"
kit  = "asap7"

# Planned size 47,000 cells; the bar is twice that, as synthesis settings move the count by half
cells = 94000

[limits]
ir_drop_pct = 3

[routing]
top_layer        = "M7"
top_supply_layer = "M9"

# Macro power for the drop analysis: 2.0 mW per data macro, 1.0 mW per other macro
[power]
macro_mw.fakeram_256x128 = 2.0
macro_mw.fakeram7_64x256 = 1.0
macro_mw.fakeram_256x64  = 1.0

# ---------------------------------------------------------------- clocks
[[timing.clock]]
name           = "core_clk"
modes          = ["func"]
period_ns      = 1.176
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name           = "rp_clk"
modes          = ["func"]
period_ns      = 5.0
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name           = "*"
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.035]

# ---------------------------------------------------------------- ports
[[timing.port]]
name    = "*"
driver  = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name      = "fetch_*"
modes     = ["func"]
input_ns  = [0.0, 0.53]
output_ns = [0.0, 0.53]

[[timing.port]]
name      = "dec_*"
modes     = ["func"]
input_ns  = [0.0, 0.47]
output_ns = [0.0, 0.47]

[[timing.port]]
name      = "be_*"
modes     = ["func"]
input_ns  = [0.0, 0.64]
output_ns = [0.0, 0.64]

[[timing.port]]
name      = "ren_*"
modes     = ["func"]
input_ns  = [0.0, 0.59]
output_ns = [0.0, 0.59]

[[timing.port]]
name      = "refill_*"
modes     = ["func"]
input_ns  = [0.0, 0.47]
output_ns = [0.0, 0.47]

[[timing.port]]
name      = "rp_*"
modes     = ["func"]
input_ns  = [0.0, 2.5]
output_ns = [0.0, 2.5]

[[timing.port]]
name      = "scan_*"
modes     = ["shift"]
input_ns  = [0.0, 4.0]
output_ns = [0.0, 4.0]

# ---------------------------------------------------------------- bench figures
# Sustained hit delivery, micro-ops per cycle
[[goal]]
figure = "bench_hit_uops_per_cycle"
min    = 8.0

# Fetch handshake to first rename handshake, cycles
[[goal]]
figure = "bench_hit_latency_cycles"
max    = 6

# ---------------------------------------------------------------- outline
# The outline is a rectangle at 45% utilization (requirements section 5),
# fixed at RTL freeze from the measured areas with the die margin of 2.2 um:
# at least the placed cells, taps and macros (26,048 um2) at 45%, and at most
# the final cells, taps and macros (28,503 um2) at 45%.
[[goal]]
figure = "die_area_um2"
min    = 58900
max    = 65000
