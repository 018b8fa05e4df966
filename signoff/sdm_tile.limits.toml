# ------------------------------------------------------------------------------
# sdm_tile.limits.toml    candidate tile, specification limits
# ------------------------------------------------------------------------------

kind  = "block"
kit   = "asap7"
cells = 44000                       # twice the planned 22,000 cells

[limits]
ir_drop_pct = 1.0                   # tile share of the 3% block limit

[routing]
top_layer        = "M6"
top_supply_layer = "M6"

# ------------------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------------------

[[timing.clock]]
name           = "clk"
modes          = ["func"]
period_ns      = 0.889
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name           = "*"
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.027]

# ------------------------------------------------------------------------------
# Outline
# ------------------------------------------------------------------------------

# Square core at 58% utilization of the cells after scan replacement:
# 1,830 um2 / 0.58 = 3,155 um2 of core, or about 3,400 um2 of die with the
# core margin.
[[goal]]
figure = "die_area_um2"
min    = 3300
max    = 3500
