# ======================================================================
# floorplan_scan_chains.tcl
# Bad input: chain 2 cut at the scan input of its first flop
# ======================================================================
set net [[[ord::get_db_block] findBTerm {scan_in[2]}] getNet]
[lindex [$net getITerms] 0] disconnect
