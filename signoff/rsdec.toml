# -----------------------------------------------------------------------------
# rsdec.toml  Sign-off configuration of the IHP block
# -----------------------------------------------------------------------------

include = "signoff/rsdec.limits.toml"
design  = "designs/rsdec.json"

[files]
synth = "build/rsdec/synth/synth.v"
def   = "build/rsdec/final/final.def"
gds   = "build/rsdec/final/final.gds"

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
reason = "read data and status are loaded at the core edge at which the acknowledge rises and are read only after the synchronized acknowledge"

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
# Hand-off views
# -----------------------------------------------------------------------------

# The committed abstract and Liberty views are those that make handoff writes.
[[rebuilt]]
committed = "views/rsdec.lef"
built     = "build/rsdec/handoff/rsdec.lef"

[[rebuilt]]
committed = "views/rsdec_*.lib"
built     = "build/rsdec/handoff/rsdec_*.lib"

# -----------------------------------------------------------------------------
# Power
# -----------------------------------------------------------------------------

# Release 1.4's bound, about 10% under release 1.3's 33.91 mW on the same workload,
# corner and settings (run signoff_ihp_8).
[[goal]]
figure = "power_mw"
max    = 30.5
