# -----------------------------------------------------------------------------
# corners.tcl  Slow and fast timing views for repair
# -----------------------------------------------------------------------------

# Each corner holds the cells' and both macros' Liberty of that corner. The
# platform carries the node macro's views, the kit alone the symbol macro's.
set timed_corners {slow fast}
define_corners {*}$timed_corners

read_liberty -corner slow $platform_dir/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty -corner slow $platform_dir/lib/${node_master}_slow_1p08V_125C.lib
read_liberty -corner slow $kit_dir/sg13g2_sram/lib/${sym_master}_slow_1p08V_125C.lib

read_liberty -corner fast $platform_dir/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
read_liberty -corner fast $platform_dir/lib/${node_master}_fast_1p32V_m55C.lib
read_liberty -corner fast $kit_dir/sg13g2_sram/lib/${sym_master}_fast_1p32V_m55C.lib
