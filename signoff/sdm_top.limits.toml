# ------------------------------------------------------------------------------
# sdm_top.limits.toml    soft demapper block, specification limits
# ------------------------------------------------------------------------------

kind  = "block"
kit   = "asap7"
cells = 24000                       # twice the planned 12,000 top-level cells

[limits]
ir_drop_pct = 2.0                   # top share of the 3% block limit

[routing]
top_layer        = "M7"
top_supply_layer = "M9"

[power]
macro_mw = { fakeram7_256x256 = 6.0, fakeram_256x128 = 4.0 }

# ------------------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------------------

[[timing.clock]]
name           = "clk"
modes          = ["func"]
period_ns      = 0.889
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name           = "axi_clk"
modes          = ["func"]
period_ns      = 1.778
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name           = "*"
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.027]

# ------------------------------------------------------------------------------
# Ports
# ------------------------------------------------------------------------------

[[timing.port]]
name     = "sym_*"
modes    = ["func"]
input_ns = [0.0, 0.360]
driver   = "BUFx4_ASAP7_75t_L"
load_ff  = 5

[[timing.port]]
name      = "llr_*"
modes     = ["func"]
output_ns = [0.0, 0.420]
driver    = "BUFx4_ASAP7_75t_L"
load_ff   = 10

[[timing.port]]
name      = "s_axi_*"
modes     = ["func"]
input_ns  = [0.0, 0.889]
output_ns = [0.0, 0.889]
driver    = "BUFx4_ASAP7_75t_L"
load_ff   = 5

[[timing.port]]
name      = "axi_phase"
modes     = ["func"]
output_ns = [0.0, 0.445]            # half the compute period, as on the AXI4-Lite ports
driver    = "BUFx4_ASAP7_75t_L"
load_ff   = 5

[[timing.port]]
name      = "*"
modes     = ["func"]
input_ns  = [0.0, 0.445]            # other synchronous ports, half the compute period
output_ns = [0.0, 0.445]
driver    = "BUFx4_ASAP7_75t_L"
load_ff   = 5

[[timing.port]]
name      = "*"
modes     = ["shift"]
input_ns  = [0.0, 3.0]
output_ns = [0.0, 3.0]
driver    = "BUFx4_ASAP7_75t_L"
load_ff   = 5

# ------------------------------------------------------------------------------
# Throughput and latency
# ------------------------------------------------------------------------------

[[goal]]
figure = "bench_candidates_per_cycle"
min    = 8
max    = 12

[[goal]]
figure = "throughput_shortfall_per_kcycle"
value  = "8000 * bench_candidates_per_cycle / 24 - bench_symbols_per_kcycle"
max    = 1

[[goal]]
figure = "bench_max_latency_max_cycles"
max    = 24

[[goal]]
figure = "latency_spread_cycles"
value  = "bench_max_latency_max_cycles - bench_min_latency_min_cycles"
max    = 0

# ------------------------------------------------------------------------------
# Outline
# ------------------------------------------------------------------------------

# Core at 52% utilization, counting the eight tiles and eight SRAMs at their
# outlines (no halo) and the top-level cells after synthesis, about 1.2:1:
# (8 x 3,401 + 16,790 + 3,465) um2 / 0.52 = 91,280 um2 of core, or about
# 94,600 um2 of die with the core margin and the 2.16 um side grid.
[[goal]]
figure = "die_area_um2"
min    = 91000
max    = 96000
