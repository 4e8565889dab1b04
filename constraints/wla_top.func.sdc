# ======================================================================
# wla_top.func.sdc
# Top-level constraints in functional mode
# ======================================================================
set core_period 1111
set csr_period  4000
set scan_enable 0

source [file join [file dirname [info script]] wla_top.sdc]
