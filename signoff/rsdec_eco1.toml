# -----------------------------------------------------------------------------
# rsdec_eco1.toml  Sign-off configuration of the metal-only change
# -----------------------------------------------------------------------------

include = "signoff/rsdec.limits.toml"
design  = "designs/rsdec_eco1.json"

[files]
synth = "build/rsdec_eco1/synth/synth.v"
def   = "build/rsdec_eco1/final/final.def"
gds   = "build/rsdec_eco1/final/final.gds"

# -----------------------------------------------------------------------------
# Modes
# -----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/rsdec_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/rsdec_shift.sdc"]

# -----------------------------------------------------------------------------
# Ports without a limit of the specification
# -----------------------------------------------------------------------------

# Test ports, resets and the shift mode's ports take the input stream's budget
# as the least, with the kit's port driver and load.
[[timing.port]]
name      = "*"
input_ns  = [0.0, 2.9]
output_ns = [0.0, 2.9]
driver    = "sg13g2_buf_2"
load_ff   = 20

# -----------------------------------------------------------------------------
# Macros
# -----------------------------------------------------------------------------

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x16_c2_bm_bist"

# -----------------------------------------------------------------------------
# Scan
# -----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after the first placement"

# -----------------------------------------------------------------------------
# Crossings
# -----------------------------------------------------------------------------

[[crossing]]
scheme = "synchroniser"
from   = ["u_ring.xfer_req*"]
reason = "four-phase request from the ring node into the core domain"

[[crossing]]
scheme = "qualified"
from   = ["u_ring.xfer_write*", "u_ring.xfer_addr*", "u_ring.xfer_wdata*"]
reason = "command, address and write data are held while the request is high and are read only after the synchronized request"

[[crossing]]
scheme = "synchroniser"
from   = ["u_regs.xfer_ack*"]
reason = "four-phase acknowledge from the register file into the ring domain"

[[crossing]]
scheme = "qualified"
from   = ["u_regs.xfer_rdata*", "u_regs.xfer_status*"]
reason = "read data and status are loaded before the acknowledge rises and are read only after the synchronized acknowledge"

[[crossing]]
scheme = "synchroniser"
from   = ["u_core_reset_sync.second_stage*"]
reason = "the core reset state reaches the ring node through its own synchronizer"

[[crossing]]
scheme = "reset"
from   = ["core_rst_n", "ring_rst_n"]
modes  = ["func"]
reason = "both resets are asserted asynchronously and released through a reset synchronizer in their own domain"

[[crossing]]
scheme = "other"
from   = ["core_rst_n", "ring_rst_n"]
modes  = ["shift"]
reason = "test mode bypasses the reset synchronizers, so the pins drive every flop's reset while the clocks stand"

# -----------------------------------------------------------------------------
# Change on release 1.2
# -----------------------------------------------------------------------------

# Release 1.2's final layout as the stages above rebuild it. The change joins
# spare cells by metal and via, so every cell, fill and decap cell keeps its
# master and place, and the clock tree its sinks. The layers named are those
# held unchanged, everything above the signal stack of Metal1 to Metal5.
[frozen]
start  = "build/rsdec/final/final.def"
keep   = ["ports", "clock_tree", "placement", "base_layers", "pins", "pin_order", "outline"]
layers = ["TopVia1", "TopMetal1", "TopVia2", "TopMetal2"]

[[goal]]
figure = "cells_added"
max    = 0

[[goal]]
figure = "cells_removed"
max    = 0

[[goal]]
figure = "cells_moved"
max    = 0

[[goal]]
figure = "cells_resized"
max    = 0

# Four nets of the change, and eleven of the release whose pins change: the
# tie nets of the four spares, the spare flop's reset, scan enable and scan
# input, the send strobe, out_start, out_fail and bit 7 ahead of its output
# buffer.
[[goal]]
figure = "nets_rerouted"
max    = 15
