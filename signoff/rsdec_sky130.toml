# -----------------------------------------------------------------------------
# rsdec_sky130.toml  Sign-off configuration of the sky130 reference
# -----------------------------------------------------------------------------

include = "signoff/rsdec_sky130.limits.toml"
design  = "designs/rsdec_sky130.json"

# The reference is synthesized only. Its database is the synthesized netlist,
# linked and unplaced, for the checks that need no layout.
[files]
synth = "build/sky130/synth/synth.v"
def   = "build/sky130/reference/reference.def"

# -----------------------------------------------------------------------------
# Modes
# -----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/rsdec_sky130_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/rsdec_sky130_shift.sdc"]

# -----------------------------------------------------------------------------
# Ports
# -----------------------------------------------------------------------------

[[timing.port]]
name   = "*_clk"
driver = "sky130_fd_sc_hd__buf_8"

# The streams keep the IHP block's share of the period; the other ports take
# the input stream's budget as the least.
[[timing.port]]
name      = "*"
input_ns  = [0.0, 4.67]
output_ns = [0.0, 4.67]
driver    = "sky130_fd_sc_hd__buf_2"
load_ff   = 20

# -----------------------------------------------------------------------------
# Scan
# -----------------------------------------------------------------------------

[[allow]]
what   = "constant_output"
names  = ["scan_out*"]
reason = "the reference is synthesized only and never scanned, so its scan outputs stay tied low as in the RTL"

[[allow]]
what   = "unread_input"
names  = ["scan_in*"]
reason = "the reference is synthesized only and never scanned, so its scan inputs stay unread as in the RTL"

# -----------------------------------------------------------------------------
# Macros
# -----------------------------------------------------------------------------

[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"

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
