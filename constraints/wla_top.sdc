# ======================================================================
# wla_top.sdc
# Top-level constraints shared by both modes
# ======================================================================
source /opt/signoff/sdc.tcl

# ----------------------------------------------------------------------
# core_clk
# ----------------------------------------------------------------------
create_clock -name core_clk -period $core_period [get_ports core_clk]

# ----------------------------------------------------------------------
# csr_clk
# ----------------------------------------------------------------------
create_clock -name csr_clk -period $csr_period [get_ports csr_clk]

# ----------------------------------------------------------------------
# Uncertainty and on-chip variation
# ----------------------------------------------------------------------
set_clock_uncertainty -setup 35 [all_clocks]
set_clock_uncertainty -hold  10 [all_clocks]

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

# Both drivers are left off while the timing views are written, because
# write_timing_model adds the clock driver's delay to every arc of the
# view and an input driver's delay to that input's setup and hold arcs
# (see the partition's constraints).
if {![info exists ::writing_views] || !$::writing_views} {
    set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs -no_clocks]
    set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [get_ports {core_clk csr_clk}]
}

set core_outside [at_mean_arrival core_clk]
set csr_outside  [at_mean_arrival csr_clk]

# ----------------------------------------------------------------------
# Dispatch port, core_clk
# ----------------------------------------------------------------------
set disp_inputs  [get_ports -filter "direction == input"  disp_*]
set disp_outputs [get_ports -filter "direction == output" disp_*]
set_input_delay  {*}$core_outside -max 600 $disp_inputs
set_input_delay  {*}$core_outside -min 0   $disp_inputs
set_output_delay {*}$core_outside -max 600 $disp_outputs
set_output_delay {*}$core_outside -min 0   $disp_outputs

# ----------------------------------------------------------------------
# SIMD-side ports, core_clk
# ----------------------------------------------------------------------
set simd_inputs  [get_ports -filter "direction == input"  simd*]
set simd_outputs [get_ports -filter "direction == output" simd*]
set_input_delay  {*}$core_outside -max 450 $simd_inputs
set_input_delay  {*}$core_outside -min 0   $simd_inputs
set_output_delay {*}$core_outside -max 450 $simd_outputs
set_output_delay {*}$core_outside -min 0   $simd_outputs

# ----------------------------------------------------------------------
# Register port, csr_clk
# ----------------------------------------------------------------------
set csr_inputs  [get_ports {csr_req csr_we csr_addr* csr_wdata*}]
set csr_outputs [get_ports {csr_ack csr_rdata*}]
set_input_delay  {*}$csr_outside -max 1600 $csr_inputs
set_input_delay  {*}$csr_outside -min 0    $csr_inputs
set_output_delay {*}$csr_outside -max 1600 $csr_outputs
set_output_delay {*}$csr_outside -min 0    $csr_outputs

# ----------------------------------------------------------------------
# Scan ports
# ----------------------------------------------------------------------
set core_scan_in  {}
set core_scan_out {}
for {set chain 0} {$chain < 18} {incr chain} {
    lappend core_scan_in  "scan_in\[$chain\]"
    lappend core_scan_out "scan_out\[$chain\]"
}
set_input_delay  {*}$core_outside -max 600 [get_ports [concat scan_en $core_scan_in]]
set_input_delay  {*}$core_outside -min 0   [get_ports [concat scan_en $core_scan_in]]
set_output_delay {*}$core_outside -max 600 [get_ports $core_scan_out]
set_output_delay {*}$core_outside -min 0   [get_ports $core_scan_out]

set_input_delay  {*}$csr_outside -max 600 [get_ports {scan_in[18]}]
set_input_delay  {*}$csr_outside -min 0   [get_ports {scan_in[18]}]
set_output_delay {*}$csr_outside -max 600 [get_ports {scan_out[18]}]
set_output_delay {*}$csr_outside -min 0   [get_ports {scan_out[18]}]

# ----------------------------------------------------------------------
# Resets
# ----------------------------------------------------------------------
# Both resets are asserted asynchronously and released through reset
# synchronizers, so each is bounded to one period of its own clock.
set_max_delay 1111 -ignore_clock_latency -from [get_ports core_rst_n]
set_max_delay 4000 -ignore_clock_latency -from [get_ports csr_rst_n]
set_false_path -hold -from [get_ports {core_rst_n csr_rst_n}]

# ----------------------------------------------------------------------
# csr_clk and core_clk crossing
# ----------------------------------------------------------------------
# The handshake and the static bits pass two-flop synchronizers, and the
# held data is read only after them, so every path is bounded to one core
# period in each direction (Archway-WLA Specification, section 8).
set_max_delay 1111 -ignore_clock_latency -from [get_clocks csr_clk] -to [get_clocks core_clk]
set_max_delay 1111 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks csr_clk]
set_false_path -hold -from [get_clocks csr_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks csr_clk]
