# ======================================================================
# pdn.tcl
# Top-level power grid, M1 rails to M7 straps
# ======================================================================

# ----------------------------------------------------------------------
# Supply nets
# ----------------------------------------------------------------------
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------
# Standard-cell grid
# ----------------------------------------------------------------------
# The M7 straps cover the whole strip and are the top's supply pins.
# pdngen's V6 arrays stand 34 nm apart, under the 45 nm that the rule
# deck wants, so the M6 to M7 vias get an explicit cut pitch.
define_pdn_grid -name core -voltage_domains CORE -pins M7
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch $rail_pitch -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch $rail_pitch -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width $m5_strap_width -spacing 0.072 \
    -pitch $m5_strap_pitch -offset 1.2
add_pdn_stripe -grid core -layer M6 -width $m6_strap_width -spacing 0.096 \
    -pitch $m6_strap_pitch -offset 1.2
add_pdn_stripe -grid core -layer M7 -width $m7_strap_width -spacing 0.544 \
    -pitch $m7_strap_pitch -offset 2.4
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.078 0.078}

# ----------------------------------------------------------------------
# Partitions
# ----------------------------------------------------------------------
# Their supply pins are the M6 straps of their own grids, met from above
# by the top's M7 straps. The keep-out for the core straps has no depth
# above and below a partition. With the macro halo there, the M5 straps
# stopped short of the VSS rails of the rows that border the partitions,
# whose cells then read 47% of drop.
define_pdn_grid -name partition -macro -cells wla_simd -voltage_domains CORE \
    -halo [list $macro_halo 0 $macro_halo 0]
add_pdn_connect -grid partition -layers {M6 M7} -cut_pitch {0.078 0.078}

# ----------------------------------------------------------------------
# SRAMs
# ----------------------------------------------------------------------
define_pdn_grid -name sram -macro -cells {fakeram7_64x256 fakeram7_128x64} \
    -voltage_domains CORE -halo [lrepeat 4 $macro_halo]
add_pdn_connect -grid sram -layers {M4 M5}

# The extent SRAM is 6 um tall with seven bars a net, and held the top's
# worst drop (10.1 mV in run top-route-3). Its own straps stand at the
# partition's wave-table pitch.
define_pdn_grid -name small_sram -macro -cells fakeram7_64x28 -voltage_domains CORE \
    -halo [lrepeat 4 $macro_halo]
add_pdn_stripe -grid small_sram -layer M5 -width $m5_strap_width -spacing 0.072 \
    -pitch $sram_strap_pitch -offset 0.3
add_pdn_connect -grid small_sram -layers {M4 M5}
add_pdn_connect -grid small_sram -layers {M5 M6}

pdngen
