# -----------------------------------------------------------------------------
# rsdec_sky130.limits.toml  Specification limits of the sky130 reference
# -----------------------------------------------------------------------------

kind  = "block"
kit   = "sky130hd"
cells = 62000

# -----------------------------------------------------------------------------
# Clocks
# -----------------------------------------------------------------------------

[[timing.clock]]
name           = "core_clk"
modes          = ["func"]
period_ns      = 11.76
uncertainty_ns = [0.05, 0.22]

[[timing.clock]]
name           = "ring_clk"
modes          = ["func"]
period_ns      = 40.0
uncertainty_ns = [0.05, 1.2]

[[timing.clock]]
name           = "core_clk"
modes          = ["shift"]
period_ns      = 50.0
uncertainty_ns = [0.05, 0.22]

[[timing.clock]]
name           = "ring_clk"
modes          = ["shift"]
period_ns      = 50.0
uncertainty_ns = [0.05, 1.2]

# -----------------------------------------------------------------------------
# Throughput
# -----------------------------------------------------------------------------

[[goal]]
figure = "bench_cycles_per_codeword"
max    = 204
