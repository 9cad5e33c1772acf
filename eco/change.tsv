# -----------------------------------------------------------------------------
# change.tsv  Transport error indicator mapped onto spare cells
# -----------------------------------------------------------------------------
#
# One row per pin. A role is one spare cell of the type given (the part of a
# spare's name after its group). A pin joins one of:
#   new:NAME          a net of the change
#   pin:INST/PIN      the net on that pin of release 1.2's netlist
#   chain:PATTERN     the scan chain, ahead of the nearest chained flop that
#                     matches PATTERN (SCD and SCE of a spare flop)
# A role "-" rewires a pin of a cell of release 1.2.
#
# after_start  is u_output.after_start, loaded with out_start on each send
# hold         keeps after_start between sends (send is out_valid & out_ready)
# indicator    is low when bit 7 or the indicator is high
# byte7        drives the output buffer of out_byte[7]
role         type   pin      joins
after_start  flop   D        new:eco_after_start_next
after_start  flop   Q        new:eco_after_start
after_start  flop   RESET_B  pin:u_output.queue[0][4]$_DFFE_PN0P_/RESET_B
after_start  flop   SCD      chain:u_output.*
after_start  flop   SCE      chain:u_output.*
hold         mux    A0       new:eco_after_start
hold         mux    A1       pin:u_output.queue[0][4]$_DFFE_PN0P_/Q
hold         mux    S        pin:rebuffer11821/Y
hold         mux    X        new:eco_after_start_next
indicator    aoi    A1       pin:u_output.queue[0][2]$_DFFE_PN0P_/Q
indicator    aoi    A2       new:eco_after_start
indicator    aoi    B1       pin:hold23105/X
indicator    aoi    Y        new:eco_indicator_n
byte7        inv    A        new:eco_indicator_n
byte7        inv    Y        new:eco_out_byte7
-            -      output15452/A  new:eco_out_byte7
