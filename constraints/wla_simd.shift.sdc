# ======================================================================
# wla_simd.shift.sdc
# Partition constraints in scan shift mode
# ======================================================================
set core_period 10000
set scan_enable 1

source [file join [file dirname [info script]] wla_simd.sdc]
