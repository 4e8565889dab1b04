# ======================================================================
# check_chain_order.tcl
# Scan chain order against the clock tree
# ======================================================================
set level    [expr {[info exists ::env(LEVEL)] ? $::env(LEVEL) : "wla_simd"}]
set odb_file [expr {[info exists ::env(ODB)] ? $::env(ODB) : "build/$level/4_cts.odb"}]
source flow/$level/setup.tcl

# Synchronizer first stages sit ahead of their partner, wherever its leaf
set first_stage *meta_q*

read_db $odb_file

set block  [ord::get_db_block]
set faults 0

proc result {check passed message} {
    global faults
    if {$passed} {
        puts "PASS $check: $message"
    } else {
        puts "FAIL $check: $message"
        incr faults
    }
}

# ----------------------------------------------------------------------
# Chain walk
# ----------------------------------------------------------------------
# Follows a net through buffers to the next SI pin or output port
proc next_stage {net} {
    set nets [list $net]
    for {set depth 0} {$depth < 16 && [llength $nets] > 0} {incr depth} {
        set buffered {}
        foreach net $nets {
            foreach bterm [$net getBTerms] {
                if {[$bterm getIoType] eq "OUTPUT"} {
                    return [list port [$bterm getName]]
                }
            }
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} continue
                if {[[$iterm getMTerm] getName] eq "SI"} {
                    return [list flop [$iterm getInst]]
                }
                if {[string match BUF* [[[$iterm getInst] getMaster] getName]]} {
                    lappend buffered [[[$iterm getInst] findITerm Y] getNet]
                }
            }
        }
        set nets $buffered
    }
    return {}
}

proc chain_flops {chain limit} {
    set block [ord::get_db_block]
    set port [$block findBTerm "scan_in\[$chain\]"]
    if {$port eq "NULL" || [$port getNet] eq "NULL"} {
        return [list {} "no scan_in"]
    }
    set net [$port getNet]
    set flops {}
    while {[llength $flops] <= $limit} {
        set stage [next_stage $net]
        if {$stage eq {}} {
            return [list $flops "breaks after [llength $flops] flops"]
        }
        lassign $stage kind object
        if {$kind eq "port"} {
            if {$object ne "scan_out\[$chain\]"} {
                return [list $flops "ends at $object"]
            }
            return [list $flops ""]
        }
        lappend flops $object
        set net [[$object findITerm QN] getNet]
    }
    return [list $flops "longer than $limit flops"]
}

proc leaf {inst} {
    return [[[$inst findITerm CLK] getNet] getName]
}

# A test case damages the database before the checks
if {[info exists ::env(CASE)]} {
    puts "Damaging the database with $::env(CASE)"
    source $::env(CASE)
}

# ----------------------------------------------------------------------
# Checks by clock
# ----------------------------------------------------------------------
# Every chain ends at its own port, the chains of one clock differ in
# length by at most two flops, and the flops of each clock leaf follow
# each other: a leaf is entered once, or once more where a cut between
# two chains falls inside it.
set limit [llength [$block getInsts]]
dict for {clock numbers} $scan_chains {
    set walk_faults {}
    set lengths {}
    set runs 0
    set leaves {}
    set links 0
    set same 0
    foreach chain $numbers {
        lassign [chain_flops $chain $limit] flops fault
        if {$fault ne ""} {
            lappend walk_faults "chain $chain $fault"
        }
        lappend lengths [llength $flops]
        set previous ""
        foreach inst $flops {
            if {[string match $first_stage [$inst getName]]} continue
            set current [leaf $inst]
            dict set leaves $current 1
            if {$previous ne ""} {
                incr links
                if {$current eq $previous} {
                    incr same
                }
            }
            if {$current ne $previous} {
                incr runs
            }
            set previous $current
        }
    }
    result chains/$clock [expr {[llength $walk_faults] == 0}] \
        [string trim "chains {$numbers}, lengths {$lengths} [join $walk_faults {, }]"]

    set spread [expr {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths]}]
    result balance/$clock [expr {$spread <= 2}] "lengths differ by $spread flops (at most 2)"

    set allowed [expr {[dict size $leaves] + [llength $numbers] - 1}]
    result leaf_order/$clock [expr {$runs <= $allowed && $links > 0}] \
        [format "%d leaf runs for %d leaves (at most %d), %d of %d links within one leaf" \
            $runs [dict size $leaves] $allowed $same $links]
}

if {$faults > 0} {
    puts "CHAIN ORDER FAIL: $faults failed"
    exit 1
}
puts "CHAIN ORDER PASS"
