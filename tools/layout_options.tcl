# -----------------------------------------------------------------------------
# layout_options.tcl  Options of laypnr beyond OpenROAD's
# -----------------------------------------------------------------------------

# With the clock gates of release 1.4 the tree builder copies the ring_clk root
# buffer (CTS-0908, four copies), so that the register trees have more than one
# root. -no_gate_clones makes no copies.
set cts_tool_options {-no_gate_clones}


# Setup repair changes the cells of the paths under the margin alone, one at a
# time. Without it, repair before detailed routing resizes cells on paths that
# meet as well (RSZ-9969): 3,326 cells up in the placement of release 1.3.
set repair_setup_tool_options {-few_cells}
