# ------------------------------------------------------------------
# tex_sampler.limits.toml   Sign-off limits of the specification
# ------------------------------------------------------------------

kind  = "block"
kit   = "asap7"
cells = 48000

[limits]
ir_drop_pct = 3

[routing]
top_layer        = "M7"
top_supply_layer = "M9"

[power]
macro_mw.fakeram_256x64 = 3.0

# ------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------

[[timing.clock]]
name           = "clk"
modes          = ["func"]
period_ns      = 0.941
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name           = "ring_clk"
modes          = ["func"]
period_ns      = 5.0
uncertainty_ns = [0.008, 0.028]

# Scan shift runs both clocks at 100 MHz
[[timing.clock]]
name           = "clk"
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name           = "ring_clk"
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.028]

# ------------------------------------------------------------------
# Port budgets
# ------------------------------------------------------------------

# West, quad request
[[timing.port]]
name      = "req_*"
modes     = ["func"]
input_ns  = [0.0, 0.375]
output_ns = [0.0, 0.375]
against   = "mean"

# East, filter return
[[timing.port]]
name      = "ret_*"
modes     = ["func"]
input_ns  = [0.0, 0.375]
output_ns = [0.0, 0.375]
against   = "mean"

# North, fill port
[[timing.port]]
name      = "fill_*"
modes     = ["func"]
input_ns  = [0.0, 0.470]
output_ns = [0.0, 0.470]
against   = "mean"

# South, register ring
[[timing.port]]
name      = "ring_in_*"
modes     = ["func"]
input_ns  = [0.0, 2.25]
against   = "mean"

[[timing.port]]
name      = "ring_out_*"
modes     = ["func"]
output_ns = [0.0, 2.25]
against   = "mean"

# ------------------------------------------------------------------
# Throughput and latency
# ------------------------------------------------------------------

[[goal]]
figure = "bench_throughput_pct"
min    = 100

[[goal]]
figure = "bench_max_clean_latency_cycles"
max    = 11
