# ======================================================================
# chain_order_leaf_order.tcl
# Two flops of one chain swap places
# ======================================================================
# The chain order check must fail once a chain leaves a leaf and comes
# back: the 10th and the 300th flop of chain 0 trade their scan links.
set block [ord::get_db_block]
set net [[$block findBTerm "scan_in\[0\]"] getNet]
set flops {}
while {[llength $flops] < 302} {
    set stage [next_stage $net]
    lassign $stage kind object
    if {$kind ne "flop"} break
    lappend flops $object
    set net [[$object findITerm QN] getNet]
}
set first  [lindex $flops 10]
set second [lindex $flops 300]

# SI inputs and QN loads trade places
set first_in    [[$first findITerm SI] getNet]
set second_in   [[$second findITerm SI] getNet]
set first_next  [[lindex $flops 11] findITerm SI]
set second_next [[lindex $flops 301] findITerm SI]
foreach {pin net} [list [$first findITerm SI] $second_in [$second findITerm SI] $first_in] {
    $pin disconnect
    $pin connect $net
}
$first_next disconnect
$first_next connect [[$second findITerm QN] getNet]
$second_next disconnect
$second_next connect [[$first findITerm QN] getNet]
