# ======================================================================
# wla_simd.func.sdc
# Partition constraints in functional mode
# ======================================================================
set core_period 1111
set scan_enable 0

source [file join [file dirname [info script]] wla_simd.sdc]
