# ======================================================================
# check_floorplan.tcl
# Partition floorplan and scan targets on the placed database
# ======================================================================
set odb_file [expr {[info exists ::env(ODB)] ? $::env(ODB) : "build/wla_simd/3_place.odb"}]
source flow/wla_simd/setup.tcl

# ----------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------
# The specification's starting utilization, with room for the taps, port
# buffers and repair that placement adds
set utilization_target 46.0
set utilization_band   5.0
set top_layer          M6
set pin_layers         {M3 M5}
set staging_pairs      {{a0 b0} {a1 b1}}

read_db $odb_file

# A test case damages the database or the settings before the checks
if {[info exists ::env(CASE)]} {
    puts "Damaging the database with $::env(CASE)"
    source $::env(CASE)
}

set block  [ord::get_db_block]
set tech   [ord::get_db_tech]
set dbu    [$tech getDbUnitsPerMicron]
set die    [$block getDieArea]
set core   [$block getCoreArea]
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

proc um {value} {
    global dbu
    return [format %.3f [expr {double($value) / $dbu}]]
}

set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    }
}

# ----------------------------------------------------------------------
# Utilization
# ----------------------------------------------------------------------
# Standard cells, taps and macros over the core, as sign-off counts it
set used 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] in {CORE_SPACER}} {
        continue
    }
    set used [expr {$used + double([$master getWidth]) * [$master getHeight]}]
}
set utilization [expr {100.0 * $used / ([$core dx] * double([$core dy]))}]
result utilization [expr {abs($utilization - $utilization_target) <= $utilization_band}] \
    [format "%.1f%% against %.0f +/- %.0f%%" $utilization $utilization_target $utilization_band]

# ----------------------------------------------------------------------
# Keep-outs
# ----------------------------------------------------------------------
# No cell and no row within the keep-out of any macro
set halo [expr {round($macro_halo * $dbu)}]
set intruders {}
foreach macro $macros {
    set box [$macro getBBox]
    set x0 [expr {[$box xMin] - $halo}]
    set y0 [expr {[$box yMin] - $halo}]
    set x1 [expr {[$box xMax] + $halo}]
    set y1 [expr {[$box yMax] + $halo}]
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            continue
        }
        set cell [$inst getBBox]
        if {[$cell xMin] < $x1 && [$cell xMax] > $x0 && [$cell yMin] < $y1 && [$cell yMax] > $y0} {
            lappend intruders "[$inst getName] near [$macro getName]"
        }
    }
    foreach row [$block getRows] {
        set row_box [$row getBBox]
        if {[$row_box xMin] < $x1 && [$row_box xMax] > $x0 && [$row_box yMin] < $y1 && [$row_box yMax] > $y0} {
            lappend intruders "row [$row getName] near [$macro getName]"
        }
    }
}
result keepout [expr {[llength $intruders] == 0}] \
    [string trim "[llength $intruders] cells or rows within $macro_halo um of [llength $macros] macros [lrange $intruders 0 4]"]

# ----------------------------------------------------------------------
# Pin sides and layers
# ----------------------------------------------------------------------
# Every SIMD-side port on the south edge, every other port on the north
# edge, all on a vertical layer
set wrong_side {}
set wrong_layer {}
set south {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    set name [$bterm getName]
    set pin_box [$bterm getBBox]
    set simd_side [regexp {^(lnc_|vrf_|ret_)} $name]
    if {$simd_side} {
        lappend south [list [$pin_box xMin] $name]
        set on_edge [expr {[$pin_box yMin] == [$die yMin]}]
    } else {
        set on_edge [expr {[$pin_box yMax] == [$die yMax]}]
    }
    if {!$on_edge} {
        lappend wrong_side $name
    }
    foreach pin [$bterm getBPins] {
        foreach shape [$pin getBoxes] {
            if {[[$shape getTechLayer] getName] ni $pin_layers} {
                lappend wrong_layer $name
            }
        }
    }
}
result pin_side [expr {[llength $wrong_side] == 0}] \
    [string trim "[llength $wrong_side] ports off their edge [lrange $wrong_side 0 4]"]
result pin_layer [expr {[llength $wrong_layer] == 0}] \
    [string trim "[llength $wrong_layer] ports off $pin_layers [lrange [lsort -unique $wrong_layer] 0 4]"]

# ----------------------------------------------------------------------
# South pin order
# ----------------------------------------------------------------------
# The order of the interface datasheet's pin-order table, west to east
set expected {ret_valid}
for {set bit 0} {$bit < 5} {incr bit} { lappend expected "ret_slot\[$bit\]" }
lappend expected lnc_valid
for {set bit 0} {$bit < 160} {incr bit} { lappend expected "lnc_data\[$bit\]" }
lappend expected vrf_valid vrf_last
for {set bit 0} {$bit < 5} {incr bit} { lappend expected "vrf_slot\[$bit\]" }
for {set bit 0} {$bit < 10} {incr bit} { lappend expected "vrf_addr\[$bit\]" }
lappend expected vrf_credit
for {set bank 0} {$bank < 4} {incr bank} {
    for {set lane $bank} {$lane < 16} {incr lane 4} {
        for {set bit 0} {$bit < 32} {incr bit} {
            lappend expected "vrf_data\[[expr {32 * $lane + $bit}]\]"
        }
    }
}

set south [lsort -integer -index 0 $south]
set found [lmap pin $south {lindex $pin 1}]
set first_wrong [expr {$found eq $expected ? -1 : 0}]
for {set index 0} {$first_wrong >= 0 && $index < [llength $expected]} {incr index} {
    if {[lindex $found $index] ne [lindex $expected $index]} {
        set first_wrong $index
        break
    }
}
set span [expr {[lindex $south end 0] - [lindex $south 0 0]}]
set spread [expr {100.0 * $span / [$die dx]}]
if {$first_wrong < 0} {
    result pin_order [expr {$spread >= 75.0}] \
        [format "%d south pins in order over %.0f%% of the edge" [llength $found] $spread]
} else {
    result pin_order 0 "position $first_wrong holds [lindex $found $first_wrong], expected [lindex $expected $first_wrong]"
}

# ----------------------------------------------------------------------
# Macro orientation
# ----------------------------------------------------------------------
# Each SRAM's pin edge faces the pin edge of its partner across an open
# gap: staging A0 with B0 and A1 with B1, and the wave-table SRAMs in
# pairs. The pin edge is read from the placed pin shapes.
proc pin_edge {macro} {
    set box [$macro getBBox]
    set west 0
    set east 0
    foreach iterm [$macro getITerms] {
        if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} {
            continue
        }
        set pin_box [$iterm getBBox]
        if {[$pin_box xMin] - [$box xMin] < [$box xMax] - [$pin_box xMax]} {
            incr west
        } else {
            incr east
        }
    }
    if {$west > 0 && $east == 0} {
        return west
    } elseif {$east > 0 && $west == 0} {
        return east
    }
    return mixed
}

proc facing {west_macro east_macro} {
    global halo
    set west_box [$west_macro getBBox]
    set east_box [$east_macro getBBox]
    set gap [expr {[$east_box xMin] - [$west_box xMax]}]
    set overlap [expr {min([$west_box yMax], [$east_box yMax]) - max([$west_box yMin], [$east_box yMin])}]
    return [expr {[pin_edge $west_macro] eq "east" && [pin_edge $east_macro] eq "west"
                  && $gap >= 2 * $halo && $overlap > 0}]
}

set staging {}
set wave_table {}
foreach macro $macros {
    if {[regexp {u_bank_([ab][01])[./]u_macro$} [$macro getName] -> bank]} {
        dict set staging $bank $macro
    } elseif {[[$macro getMaster] getName] eq "fakeram_32x46"} {
        lappend wave_table $macro
    }
}

set unpaired {}
foreach pair $staging_pairs {
    lassign $pair a b
    if {![dict exists $staging $a] || ![dict exists $staging $b]
        || ![facing [dict get $staging $a] [dict get $staging $b]]} {
        lappend unpaired "$a-$b"
    }
}
foreach macro $wave_table {
    set partners 0
    foreach other $wave_table {
        if {$other ne $macro && ([facing $macro $other] || [facing $other $macro])} {
            incr partners
        }
    }
    if {$partners == 0} {
        lappend unpaired [$macro getName]
    }
}
set summary "[dict size $staging] staging and [llength $wave_table] wave-table SRAMs"
if {[llength $unpaired] == 0} {
    append summary ", each facing its partner"
} else {
    append summary ", not facing a partner: $unpaired"
}
result orientation [expr {[dict size $staging] == 4 && [llength $wave_table] == 4 && [llength $unpaired] == 0}] $summary

# ----------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------
# Each chain runs from scan_in[k] to scan_out[k] through SI and QN, and
# all its flops hang on one clock port.
proc clock_root {net} {
    for {set depth 0} {$depth < 32} {incr depth} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [$bterm getName]
            }
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            return ""
        }
        set inst [$driver getInst]
        set next [$inst findITerm CLK]
        if {$next eq "NULL"} {
            set next [$inst findITerm A]
        }
        if {$next eq "NULL"} {
            return ""
        }
        set net [$next getNet]
    }
    return ""
}

# Follows a net through buffers to the next SI pin or scan_out port
proc next_stage {net} {
    set nets [list $net]
    for {set depth 0} {$depth < 8 && [llength $nets] > 0} {incr depth} {
        set buffered {}
        foreach net $nets {
            foreach bterm [$net getBTerms] {
                if {[$bterm getIoType] eq "OUTPUT"} {
                    return [list port [$bterm getName]]
                }
            }
            foreach iterm [$net getITerms] {
                if {[[$iterm getMTerm] getName] eq "SI"} {
                    return [list flop [$iterm getInst]]
                }
                set master [[[$iterm getInst] getMaster] getName]
                if {[$iterm isInputSignal] && [string match BUF* $master]} {
                    lappend buffered [[[$iterm getInst] findITerm Y] getNet]
                }
            }
        }
        set nets $buffered
    }
    return {}
}

# Spare flops have their inputs tied and sit on no chain
set scan_flops 0
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]] && ![string match spare_* [$inst getName]]} {
        incr scan_flops
    }
}

set chained 0
set chain_faults {}
set lengths {}
foreach chain {0 1 2 3} {
    set port [$block findBTerm "scan_in\[$chain\]"]
    if {$port eq "NULL" || [$port getNet] eq "NULL"} {
        lappend chain_faults "chain $chain has no scan_in"
        continue
    }
    set net [$port getNet]
    set clocks {}
    set length 0
    set end ""
    while {1} {
        set stage [next_stage $net]
        if {$stage eq {}} {
            break
        }
        lassign $stage kind object
        if {$kind eq "port"} {
            set end $object
            break
        }
        incr length
        dict set clocks [clock_root [[$object findITerm CLK] getNet]] 1
        set net [[$object findITerm QN] getNet]
        if {$length > $scan_flops} {
            break
        }
    }
    if {$end ne "scan_out\[$chain\]"} {
        lappend chain_faults "chain $chain ends at '$end' after $length flops"
    } elseif {[dict size $clocks] != 1 || [dict keys $clocks] eq ""} {
        lappend chain_faults "chain $chain has clocks {[dict keys $clocks]}"
    }
    lappend lengths $length
    incr chained $length
}
if {$chained != $scan_flops} {
    lappend chain_faults "$chained of $scan_flops scan flops are on a chain"
}
result scan_chains [expr {[llength $chain_faults] == 0 && $scan_flops > 0}] \
    [string trim "lengths {$lengths} of $scan_flops scan flops [join $chain_faults {, }]"]

# ----------------------------------------------------------------------
# Routing layers
# ----------------------------------------------------------------------
# The flow's settings and every pin and supply shape stay at or below M6
set top_level [[$tech findLayer $top_layer] getRoutingLevel]
set high {}
foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach shape [$swire getWires] {
            if {[$shape isVia]} {
                continue
            }
            set layer [$shape getTechLayer]
            if {[$layer getRoutingLevel] > $top_level} {
                lappend high [$net getName]/[$layer getName]
            }
        }
    }
}
foreach bterm [$block getBTerms] {
    foreach pin [$bterm getBPins] {
        foreach shape [$pin getBoxes] {
            if {[[$shape getTechLayer] getRoutingLevel] > $top_level} {
                lappend high [$bterm getName]
            }
        }
    }
}
set settings_ok [expr {$max_route_layer eq $top_layer
                       && [[$tech findLayer $min_route_layer] getRoutingLevel] >= 1}]
result routing_layers [expr {$settings_ok && [llength $high] == 0}] \
    "settings $min_route_layer-$max_route_layer, [llength [lsort -unique $high]] objects above $top_layer"

# ----------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------
if {$faults > 0} {
    puts "FLOORPLAN CHECK FAIL: $faults failed"
    exit 1
}
puts "FLOORPLAN CHECK PASS"
