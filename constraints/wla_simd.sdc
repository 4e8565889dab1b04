# ======================================================================
# wla_simd.sdc
# Partition constraints shared by both modes
# ======================================================================
source /opt/signoff/sdc.tcl

# ----------------------------------------------------------------------
# core_clk
# ----------------------------------------------------------------------
create_clock -name core_clk -period $core_period [get_ports core_clk]
set_clock_uncertainty -setup 35 [get_clocks core_clk]
set_clock_uncertainty -hold  10 [get_clocks core_clk]

# ----------------------------------------------------------------------
# On-chip variation
# ----------------------------------------------------------------------
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late  -cell_delay 1.05
set_timing_derate -early -net_delay  0.95
set_timing_derate -late  -net_delay  1.05

# The SRAM macros have a typical view only, so they take 10% each way
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram*]
set_timing_derate -late  -cell_delay 1.10 [get_lib_cells */fakeram*]

# ----------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------
# Scan enable is 0 in func and 1 in shift
set_case_analysis $scan_enable [get_ports scan_en]

# ----------------------------------------------------------------------
# Drivers and loads
# ----------------------------------------------------------------------
set_load 5 [all_outputs]

# Both drivers are left off while the timing views are written.
# write_timing_model adds the clock driver's delay to every arc of the
# view, and an input driver's delay to that input's setup and hold arcs,
# where the top then counts its own driver of the pin once more. In run
# clean-7 the fast view so read hold 12.6 ps more optimistically on
# wg_data[87] and 17.4 ps on ret_slot[1] than the same view written
# without the input drivers, and flat timing failed hold at FF by 8.2 ps
# on the first of them (record Runs clean-6 and clean-7).
if {![info exists ::writing_views] || !$::writing_views} {
    set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs -no_clocks]
    set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [get_ports core_clk]
}

set core_outside [at_mean_arrival core_clk]

# ----------------------------------------------------------------------
# SIMD-side ports, south edge
# ----------------------------------------------------------------------
set simd_inputs  [get_ports -filter "direction == input"  {lnc_* vrf_* ret_*}]
set simd_outputs [get_ports -filter "direction == output" {lnc_* vrf_* ret_*}]
set_input_delay  {*}$core_outside -max 500 $simd_inputs
set_input_delay  {*}$core_outside -min 0   $simd_inputs
set_output_delay {*}$core_outside -max 500 $simd_outputs
set_output_delay {*}$core_outside -min 0   $simd_outputs

# ----------------------------------------------------------------------
# Top-side ports, north edge
# ----------------------------------------------------------------------
set north_inputs  [get_ports -filter "direction == input"  {wg_* core_rst_n scan_en scan_in*}]
set north_outputs [get_ports -filter "direction == output" {wg_* avail_* done_* scan_out*}]
set_input_delay  {*}$core_outside -max 550 $north_inputs
set_input_delay  {*}$core_outside -min 0   $north_inputs
set_output_delay {*}$core_outside -max 550 $north_outputs
set_output_delay {*}$core_outside -min 0   $north_outputs
