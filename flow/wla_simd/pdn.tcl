# ======================================================================
# pdn.tcl
# Partition power grid, M1 rails to M6 pins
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
# The M6 straps are the partition's supply pins, which the top reaches
# from its M7 straps.
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch $rail_pitch -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch $rail_pitch -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width $m5_strap_width -spacing 0.072 \
    -pitch $m5_strap_pitch -offset 1.2
add_pdn_stripe -grid core -layer M6 -width $m6_strap_width -spacing 0.096 \
    -pitch $m6_strap_pitch -offset 1.2
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# ----------------------------------------------------------------------
# SRAMs
# ----------------------------------------------------------------------
# Their supply pins are M4 bars across the whole macro. The core grid's
# M5 straps run over the staging SRAMs and drop onto every bar.
define_pdn_grid -name sram -macro -cells fakeram7_64x256 -voltage_domains CORE \
    -halo [lrepeat 4 $macro_halo]
add_pdn_connect -grid sram -layers {M4 M5}

# A wave-table SRAM is 6 um wide, so one core strap of each net crossed it
# and its 1 mW came through that strap's vias alone. With 10.5 mV, these
# four SRAMs held the partition's worst drop (run simd-route-2). Their own
# straps stand at a fifth of the core pitch.
define_pdn_grid -name wave_sram -macro -cells fakeram_32x46 -voltage_domains CORE \
    -halo [lrepeat 4 $macro_halo]
add_pdn_stripe -grid wave_sram -layer M5 -width $m5_strap_width -spacing 0.072 \
    -pitch $sram_strap_pitch -offset 0.3
add_pdn_connect -grid wave_sram -layers {M4 M5}
add_pdn_connect -grid wave_sram -layers {M5 M6}

pdngen
