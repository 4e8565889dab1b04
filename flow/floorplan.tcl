# ======================================================================
# floorplan.tcl
# Floorplan stage from the synthesized netlist
# ======================================================================
source flow/lib/stage.tcl

# ----------------------------------------------------------------------
# Netlist and constraints
# ----------------------------------------------------------------------
load_views $timing_corners
set netlist [expr {[info exists ::env(NETLIST)] ? $::env(NETLIST) : "$build_dir/1_synth.v"}]
read_verilog $netlist
link_design $design_name

read_constraints $sdc_file
check_constraints

# ----------------------------------------------------------------------
# Scan flops
# ----------------------------------------------------------------------
# Swapped before the floorplan, so that placement groups made there hold
# the scan flops themselves.
source flow/lib/scan.tcl
scan_swap_flops

# ----------------------------------------------------------------------
# Outline, macros, pins and keep-outs
# ----------------------------------------------------------------------
source flow/$level/floorplan.tcl
check_macro_placement

# ----------------------------------------------------------------------
# Taps
# ----------------------------------------------------------------------
set tap_cell [kit_tap_cell $vt_list]
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
    -halo_width_x $macro_halo -halo_width_y $macro_halo -row_min_width 14

# ----------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------
source flow/$level/pdn.tcl
check_supplies

report_utilization 2_floorplan
save_stage 2_floorplan
