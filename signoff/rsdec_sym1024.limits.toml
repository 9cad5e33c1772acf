# -----------------------------------------------------------------------------
# rsdec_sym1024.limits.toml  Specification limits of the symbol macro derivative
# -----------------------------------------------------------------------------

kind  = "block"
kit   = "ihp-sg13g2"
cells = 62000

[limits]
ir_drop_pct = 2.0

[routing]
top_layer        = "Metal5"
top_supply_layer = "TopMetal1"

# -----------------------------------------------------------------------------
# Clocks
# -----------------------------------------------------------------------------

[[timing.clock]]
name           = "core_clk"
modes          = ["func"]
period_ns      = 7.30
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
# Ports
# -----------------------------------------------------------------------------

[[timing.port]]
name   = "*_clk"
modes  = ["func", "shift"]
driver = "sg13g2_buf_8"

[[timing.port]]
name      = "in_*"
modes     = ["func"]
input_ns  = [0.0, 2.9]
output_ns = [0.0, 2.9]
driver    = "sg13g2_buf_2"
load_ff   = 20

[[timing.port]]
name      = "out_*"
modes     = ["func"]
input_ns  = [0.0, 3.3]
output_ns = [0.0, 3.3]
driver    = "sg13g2_buf_2"
load_ff   = 20

[[timing.port]]
name     = "ring_in_*"
modes    = ["func"]
input_ns = [0.0, 18.0]
driver   = "sg13g2_buf_2"
load_ff  = 20

[[timing.port]]
name      = "ring_out_*"
modes     = ["func"]
output_ns = [0.0, 18.0]
driver    = "sg13g2_buf_2"
load_ff   = 20

# -----------------------------------------------------------------------------
# Throughput
# -----------------------------------------------------------------------------

[[goal]]
figure = "bench_cycles_per_codeword"
max    = 204

# -----------------------------------------------------------------------------
# Outline of the one-macro symbol buffer derivative
# -----------------------------------------------------------------------------

# The same function, cycle behaviour at the ports, clocks, modes and port
# budgets as rsdec, with the four 256x16 two-port symbol buffers replaced by
# one RM_IHPSG13_2P_1024x16 two-port macro. The outline is at most 81.3% of
# rsdec's die area (3406.88 x 866.72 um = 2,952,812 um2): the compact
# derivative's 2,503,638 um2 less about 105,000 um2 that the four macros and
# their halos held beyond the one macro and its halo, so that the cells keep
# about the compact derivative's density. 4:1, long edges east-west.
[[goal]]
figure = "die_area_um2"
max    = 2400000
