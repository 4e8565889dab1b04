# ======================================================================
# wla_top.shift.sdc
# Top-level constraints in scan shift mode
# ======================================================================
set core_period 10000
set csr_period  10000
set scan_enable 1

source [file join [file dirname [info script]] wla_top.sdc]
