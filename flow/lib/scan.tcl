# ======================================================================
# scan.tcl
# Scan flop swap and chain stitching by location
# ======================================================================

# ----------------------------------------------------------------------
# Flop swap
# ----------------------------------------------------------------------
# Every DFFHQN flop becomes the SDFH twin of its size and Vt, under the
# same name. SI is tied to the flop's own QN until the chains are stitched,
# so that placement sees no high-fanout tie net. Flops with an asynchronous
# reset (the reset synchronizers) have no scan twin and are left alone.
proc scan_swap_flops {{enable_port scan_en}} {
    set db    [ord::get_db]
    set block [ord::get_db_block]

    set enable_net [$block findNet $enable_port]
    if {$enable_net eq "NULL"} {
        error "scan_swap_flops: the block has no net $enable_port"
    }

    set plain {}
    foreach inst [$block getInsts] {
        if {[regexp {^DFFHQNx\d+_ASAP7_75t_\w+$} [[$inst getMaster] getName]]} {
            lappend plain $inst
        }
    }

    foreach inst $plain {
        set name        [$inst getName]
        set master_name [[$inst getMaster] getName]
        regsub {^DFFHQN} $master_name SDFH scan_name
        set scan_master [$db findMaster $scan_name]
        if {$scan_master eq "NULL"} {
            error "scan_swap_flops: no master $scan_name for $name"
        }

        set nets {}
        foreach pin {D CLK QN} {
            dict set nets $pin [[$inst findITerm $pin] getNet]
        }
        if {[dict get $nets QN] eq "NULL"} {
            dict set nets QN [odb::dbNet_create $block "${name}_qn"]
        }
        set status   [$inst getPlacementStatus]
        set location [$inst getLocation]
        set orient   [$inst getOrient]

        odb::dbInst_destroy $inst
        set scan [odb::dbInst_create $block $scan_master $name]
        foreach pin {D CLK QN} {
            [$scan findITerm $pin] connect [dict get $nets $pin]
        }
        [$scan findITerm SE] connect $enable_net
        [$scan findITerm SI] connect [dict get $nets QN]

        if {$status ne "NONE"} {
            $scan setOrient $orient
            $scan setLocation {*}$location
            $scan setPlacementStatus $status
        }
    }
    puts "scan_swap_flops: [llength $plain] flops swapped to SDFH"
    return [llength $plain]
}

# ----------------------------------------------------------------------
# Clock root of a net
# ----------------------------------------------------------------------
# Walks back through clock gates, buffers and inverters to a block port.
proc scan_clock_root {net} {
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
        set inst   [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match ICG* $master]} {
            set net [[$inst findITerm CLK] getNet]
            continue
        }
        set inputs {}
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal]} {
                lappend inputs $iterm
            }
        }
        if {[llength $inputs] != 1} {
            return ""
        }
        set net [[lindex $inputs 0] getNet]
    }
    return ""
}

# ----------------------------------------------------------------------
# Order by location
# ----------------------------------------------------------------------
# Returns the flops as a U: down one half of their stripe in bands of
# band_um, snaking across each band, then back up the other half. A chain
# so starts and ends at the same edge as its scan ports.
proc scan_order_stripe {flops from_north band_um} {
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    set band [expr {max(1, int($band_um * $dbu))}]

    set by_x {}
    foreach inst $flops {
        lappend by_x [list [lindex [$inst getLocation] 0] $inst]
    }
    set by_x   [lsort -integer -index 0 $by_x]
    set middle [expr {[llength $by_x] / 2}]

    set ordered {}
    foreach half [list [lrange $by_x 0 [expr {$middle - 1}]] [lrange $by_x $middle end]] \
            down [list $from_north [expr {!$from_north}]] {
        set rows {}
        foreach pair $half {
            set inst [lindex $pair 1]
            lassign [$inst getLocation] x y
            lappend rows [list [expr {$y / $band}] $x $inst]
        }
        set rows [lsort -integer -index 1 $rows]
        set rows [lsort -integer -index 0 {*}[expr {$down ? "-decreasing" : ""}] $rows]

        set current ""
        set band_members {}
        set flip 0
        foreach row [concat $rows [list {end 0 {}}]] {
            if {[lindex $row 0] ne $current} {
                if {$flip} {
                    set band_members [lreverse $band_members]
                }
                lappend ordered {*}$band_members
                set band_members {}
                set flip [expr {!$flip}]
                set current [lindex $row 0]
            }
            lappend band_members [lindex $row 2]
        }
    }
    return $ordered
}

# ----------------------------------------------------------------------
# Port buffer
# ----------------------------------------------------------------------
proc scan_buffer {name master input_net output_net near} {
    set block [ord::get_db_block]
    set buffer [odb::dbInst_create $block $master $name]
    [$buffer findITerm A] connect $input_net
    [$buffer findITerm Y] connect $output_net
    $buffer setLocation {*}[$near getLocation]
    $buffer setPlacementStatus PLACED
    return $buffer
}

# ----------------------------------------------------------------------
# Dead logic removal
# ----------------------------------------------------------------------
# Removes a net that nothing reads, and its driver once that drives
# nothing else, back through the tie and buffers left by synthesis.
proc scan_remove_dead {net} {
    if {$net eq "NULL" || [llength [$net getBTerms]]} {
        return
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            return
        }
    }
    set driver [$net getFirstOutput]
    odb::dbNet_destroy $net
    if {$driver eq "NULL"} {
        return
    }

    set inst [$driver getInst]
    set inputs {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            return
        }
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
            lappend inputs [$iterm getNet]
        }
    }
    odb::dbInst_destroy $inst
    foreach input $inputs {
        scan_remove_dead $input
    }
}

# ----------------------------------------------------------------------
# Chain stitching
# ----------------------------------------------------------------------
# chains maps each clock port to its chain numbers, for example
# {core_clk {16 17} csr_clk {18}}. The flops of one clock are split into
# equal stripes by x, one chain each. A synchronizer's first stage (named by
# first_stage) is stitched just ahead of the other flop of its own
# synchronizer, so that it feeds no third flop and never ends a chain,
# which would fail the crossing structure.
proc scan_stitch_chains {chains {first_stage *meta_q*} {band_um 5.0}} {
    set db    [ord::get_db]
    set block [ord::get_db_block]

    set domains {}
    set leading {}
    foreach inst [$block getInsts] {
        if {![string match SDFH* [[$inst getMaster] getName]]} continue
        set root [scan_clock_root [[$inst findITerm CLK] getNet]]
        if {[string match $first_stage [$inst getName]]} {
            dict lappend leading $root $inst
        } else {
            dict lappend domains $root $inst
        }
    }
    foreach root [lsort -unique [concat [dict keys $domains] [dict keys $leading]]] {
        if {![dict exists $chains $root]} {
            error "scan_stitch_chains: scan flops on clock '$root', which has no chain"
        }
    }

    set core_box [$block getCoreArea]
    set middle_y [expr {([$core_box yMin] + [$core_box yMax]) / 2}]

    dict for {clock numbers} $chains {
        if {![dict exists $domains $clock]} {
            error "scan_stitch_chains: no scan flop is clocked by $clock"
        }
        set members {}
        foreach inst [dict get $domains $clock] {
            lappend members [list [lindex [$inst getLocation] 0] $inst]
        }
        set members [lsort -integer -index 0 $members]
        set count   [llength $members]
        set stripes [llength $numbers]

        # Order each stripe
        set orders {}
        for {set stripe 0} {$stripe < $stripes} {incr stripe} {
            set chain [lindex $numbers $stripe]
            set first [expr {$stripe * $count / $stripes}]
            set last  [expr {($stripe + 1) * $count / $stripes - 1}]
            set flops {}
            foreach pair [lrange $members $first $last] {
                lappend flops [lindex $pair 1]
            }
            set in_port [$block findBTerm "scan_in\[$chain\]"]
            if {$in_port eq "NULL"} {
                error "scan_stitch_chains: chain $chain has no scan_in port"
            }
            set from_north 1
            if {[$in_port getFirstPinPlacementStatus] ne "NONE"} {
                set from_north [expr {[[$in_port getBBox] yMin] >= $middle_y}]
            }
            dict set orders $chain [scan_order_stripe $flops $from_north $band_um]
        }

        # Synchronizer first stages
        set stages [expr {[dict exists $leading $clock] ? [dict get $leading $clock] : {}}]
        foreach stage $stages {
            set prefix [string range [$stage getName] 0 [string last / [$stage getName]]]
            set placed 0
            dict for {chain order} $orders {
                for {set index 0} {$index < [llength $order]} {incr index} {
                    set name [[lindex $order $index] getName]
                    if {[string first $prefix $name] == 0 && [string first / $name [string length $prefix]] < 0} {
                        dict set orders $chain [linsert $order $index $stage]
                        set placed 1
                        break
                    }
                }
                if {$placed} break
            }
            if {!$placed} {
                set chain [lindex $numbers 0]
                dict set orders $chain [linsert [dict get $orders $chain] 0 $stage]
            }
        }

        # Connect
        dict for {chain order} $orders {
            set in_port  [$block findBTerm "scan_in\[$chain\]"]
            set out_port [$block findBTerm "scan_out\[$chain\]"]
            if {$out_port eq "NULL"} {
                error "scan_stitch_chains: chain $chain has no scan_out port"
            }
            set flavour [lindex [split [[[lindex $order 0] getMaster] getName] _] end]
            set buffer_master [$db findMaster BUFx2_ASAP7_75t_$flavour]

            set head_net [odb::dbNet_create $block "scan_chain${chain}_head"]
            scan_buffer "scan_in${chain}_buffer" $buffer_master [$in_port getNet] $head_net [lindex $order 0]
            set previous $head_net
            foreach inst $order {
                set si [$inst findITerm SI]
                $si disconnect
                $si connect $previous
                set previous [[$inst findITerm QN] getNet]
            }

            # Chain output, replacing the tie of the RTL
            set tied [$out_port getNet]
            $out_port disconnect
            scan_remove_dead $tied
            set tail_name [$out_port getName]
            if {[$block findNet $tail_name] ne "NULL"} {
                set tail_name "scan_chain${chain}_tail"
            }
            set tail_net [odb::dbNet_create $block $tail_name]
            $out_port connect $tail_net
            scan_buffer "scan_out${chain}_buffer" $buffer_master $previous $tail_net [lindex $order end]

            puts "scan_stitch_chains: chain $chain on $clock, [llength $order] flops"
        }
    }
}

# ----------------------------------------------------------------------
# Chain order by clock tree
# ----------------------------------------------------------------------
# Once the tree is built, each clock's chains are stitched again in the
# order of its tree, so that a scan link joins two registers of one leaf,
# or of leaves that share a parent, wherever the order allows. In run
# clean-5 the chains ran in bands across the block and most links joined
# registers of different leaves. Such a link loses the delay of the
# branches the two leaves do not share to the early and late derates,
# about 11 ps at FF against a link within a leaf, and takes most of the
# hold buffers of both levels (record Hold Buffer Census).
#
# The tree is walked from the clock port, through buffers, inverters and
# clock gates, and at each node the subtrees are taken latest first by
# the mean clock arrival of their registers, so that a link between two
# subtrees captures on the earlier one. A leaf's registers follow each
# other nearest first. The order of each clock is cut into as many
# chains as it has, of equal length, and each piece goes to the chain
# whose ports it lies nearest. A synchronizer's first stage stays just
# ahead of the other flop of its synchronizer.

# A chain as it is stitched: {flops head_net tail}, with its flops in
# order from the scan_in port, the net on the first flop's SI, and the
# pin that leads from the last flop's QN net on to scan_out ({iterm X}
# for a buffer's input, {bterm X} for the port itself). Buffers that
# repair put on the links are passed through.
proc scan_chain_flops {chain} {
    set block [ord::get_db_block]
    set port [$block findBTerm "scan_in\[$chain\]"]
    if {$port eq "NULL" || [$port getNet] eq "NULL"} {
        error "scan_chain_flops: chain $chain has no scan_in net"
    }
    set flops {}
    set net [$port getNet]
    set head ""
    set tail ""
    set seen {}
    while {1} {
        # Breadth first through buffers, each candidate net with the pin
        # on the start net that leads to it
        set next ""
        set entry ""
        set last_net ""
        set nets [list [list $net ""]]
        for {set depth 0} {$depth < 16 && $next eq "" && [llength $nets] > 0} {incr depth} {
            set buffered {}
            foreach pair $nets {
                lassign $pair candidate first
                foreach bterm [$candidate getBTerms] {
                    if {[$bterm getIoType] eq "OUTPUT"} {
                        set next port
                        set entry [expr {$first eq "" ? [list bterm $bterm] : $first}]
                    }
                }
                if {$next ne ""} break
                foreach iterm [$candidate getITerms] {
                    if {![$iterm isInputSignal]} continue
                    set inst [$iterm getInst]
                    if {[[$iterm getMTerm] getName] eq "SI"} {
                        set next $inst
                        set last_net $candidate
                        break
                    }
                    if {[string match BUF* [[$inst getMaster] getName]]} {
                        lappend buffered [list [[$inst findITerm Y] getNet] \
                            [expr {$first eq "" ? [list iterm $iterm] : $first}]]
                    }
                }
                if {$next ne ""} break
            }
            set nets $buffered
        }
        if {$next eq ""} {
            error "scan_chain_flops: chain $chain breaks after [llength $flops] flops"
        }
        if {$next eq "port"} {
            set tail $entry
            break
        }
        if {[dict exists $seen [$next getName]]} {
            error "scan_chain_flops: chain $chain loops at [$next getName]"
        }
        if {[llength $flops] == 0} {
            set head $last_net
        }
        dict set seen [$next getName] 1
        lappend flops $next
        set net [[$next findITerm QN] getNet]
    }
    if {[llength $flops] == 0} {
        error "scan_chain_flops: chain $chain has no flops"
    }
    return [list $flops $head $tail]
}

# Clock arrival (ps) of a register, as the session's timer gives it
proc scan_clock_arrival {inst} {
    set pin [sta::find_pin [string map {\\ {}} [$inst getName]]/CLK]
    return [get_property $pin arrival_max_rise]
}

# The subtree below a clock net as a nested list: {arrival registers
# children}, where registers are the chain members on the net itself
proc scan_clock_subtree {net members depth} {
    set registers {}
    set children {}
    if {$depth > 64} {
        error "scan_clock_subtree: the tree below [$net getName] is deeper than 64"
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if {[$master isBlock]} continue
        set pin [[$iterm getMTerm] getName]
        if {[dict exists $members [$inst getName]]} {
            if {$pin eq "CLK"} {
                lappend registers $inst
            }
            continue
        }
        if {[$master isSequential] && ![string match ICG* [$master getName]]} {
            continue
        }
        # Buffers, inverters and clock gates pass the clock on
        set output ""
        foreach other [$inst getITerms] {
            if {[$other isOutputSignal] && [$other getNet] ne "NULL"} {
                set output [$other getNet]
            }
        }
        if {$output eq ""} continue
        if {[string match ICG* [$master getName]] && $pin ne "CLK"} continue
        set child [scan_clock_subtree $output $members [expr {$depth + 1}]]
        if {[lindex $child 0] ne ""} {
            lappend children $child
        }
    }
    set arrivals [lmap inst $registers {scan_clock_arrival $inst}]
    foreach child $children {
        lappend arrivals {*}[lindex $child 3]
    }
    set mean [expr {[llength $arrivals] ? [::tcl::mathop::+ {*}$arrivals] / [llength $arrivals] : ""}]
    return [list $mean $registers [lsort -real -decreasing -index 0 $children] $arrivals]
}

# Registers of one leaf, nearest first from a point
proc scan_leaf_order {registers x y} {
    set ordered {}
    set left $registers
    while {[llength $left] > 0} {
        set best 0
        set best_distance ""
        for {set index 0} {$index < [llength $left]} {incr index} {
            lassign [[lindex $left $index] getLocation] fx fy
            set distance [expr {abs($fx - $x) + abs($fy - $y)}]
            if {$best_distance eq "" || $distance < $best_distance} {
                set best $index
                set best_distance $distance
            }
        }
        set inst [lindex $left $best]
        lappend ordered $inst
        lassign [$inst getLocation] x y
        set left [lreplace $left $best $best]
    }
    return $ordered
}

# The registers of a subtree in tree order
proc scan_tree_order {subtree x y} {
    lassign $subtree mean registers children
    set ordered {}
    # The net's own registers come first: they are clocked with the net
    if {[llength $registers] > 0} {
        set ordered [scan_leaf_order $registers $x $y]
        lassign [[lindex $ordered end] getLocation] x y
    }
    foreach child $children {
        set part [scan_tree_order $child $x $y]
        if {[llength $part] > 0} {
            lappend ordered {*}$part
            lassign [[lindex $part end] getLocation] x y
        }
    }
    return $ordered
}

proc scan_port_point {name} {
    set bterm [[ord::get_db_block] findBTerm $name]
    set box [$bterm getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc scan_distance {a b} {
    return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# All orders of a list (for the few chains of one clock)
proc scan_permutations {items} {
    if {[llength $items] <= 1} {
        return [list $items]
    }
    set result {}
    for {set index 0} {$index < [llength $items]} {incr index} {
        set rest [lreplace $items $index $index]
        foreach tail [scan_permutations $rest] {
            lappend result [concat [list [lindex $items $index]] $tail]
        }
    }
    return $result
}

proc scan_restitch_by_tree {chains {first_stage *meta_q*}} {
    set block [ord::get_db_block]
    set summary {}
    set dead {}

    dict for {clock numbers} $chains {
        # Members of this clock's chains, as stitched now
        set members {}
        set ends {}
        foreach chain $numbers {
            lassign [scan_chain_flops $chain] flops head tail
            dict set ends $chain [list $head $tail]
            foreach inst $flops {
                dict set members [$inst getName] $inst
            }
        }
        set count [dict size $members]
        set port [$block findBTerm $clock]
        if {$port eq "NULL" || [$port getNet] eq "NULL"} {
            error "scan_restitch_by_tree: no clock net on port $clock"
        }

        # Tree order, first stages taken out and put back ahead of their
        # partners
        lassign [scan_port_point [lindex [lmap n $numbers {string cat "scan_in\[$n\]"}] 0]] x y
        set tree [scan_clock_subtree [$port getNet] $members 0]
        set order {}
        set stages {}
        foreach inst [scan_tree_order $tree $x $y] {
            if {[string match $first_stage [$inst getName]]} {
                lappend stages $inst
            } else {
                lappend order $inst
            }
        }
        if {[llength $order] + [llength $stages] != $count} {
            error "scan_restitch_by_tree: the tree of $clock reaches [expr {[llength $order] + [llength $stages]}] of its $count chained flops"
        }
        foreach stage $stages {
            set prefix [string range [$stage getName] 0 [string last / [$stage getName]]]
            set placed 0
            for {set index 0} {$index < [llength $order]} {incr index} {
                set name [[lindex $order $index] getName]
                if {[string first $prefix $name] == 0 && [string first / $name [string length $prefix]] < 0} {
                    set order [linsert $order $index $stage]
                    set placed 1
                    break
                }
            }
            if {!$placed} {
                set order [linsert $order 0 $stage]
            }
        }

        # Equal pieces, never cutting between a first stage and its partner
        set pieces {}
        set chains_n [llength $numbers]
        set start 0
        for {set piece 0} {$piece < $chains_n} {incr piece} {
            set end [expr {($piece + 1) * $count / $chains_n}]
            while {$end < $count && $end > 0 && [string match $first_stage [[lindex $order [expr {$end - 1}]] getName]]} {
                incr end
            }
            lappend pieces [lrange $order $start [expr {$end - 1}]]
            set start $end
        }

        # Each piece to the chain whose ports lie nearest its ends
        set best ""
        set best_cost ""
        foreach permutation [scan_permutations $numbers] {
            set cost 0
            foreach chain $permutation piece $pieces {
                lassign [[lindex $piece 0] getLocation] fx fy
                lassign [[lindex $piece end] getLocation] lx ly
                set cost [expr {$cost + [scan_distance [scan_port_point "scan_in\[$chain\]"] [list $fx $fy]]
                                      + [scan_distance [scan_port_point "scan_out\[$chain\]"] [list $lx $ly]]}]
            }
            if {$best_cost eq "" || $cost < $best_cost} {
                set best $permutation
                set best_cost $cost
            }
        }

        # Stitch: each SI to the QN net of the flop before it. A chain keeps
        # its head net, from the scan_in port and its buffer, and the pin
        # that leads on to its scan_out port.
        foreach chain $best piece $pieces {
            lassign [dict get $ends $chain] previous tail
            foreach inst $piece {
                set si [$inst findITerm SI]
                set old [$si getNet]
                $si disconnect
                if {$old ne "NULL" && $old ne $previous} {
                    lappend dead $old
                }
                $si connect $previous
                set previous [[$inst findITerm QN] getNet]
            }
            lassign $tail kind term
            set old [$term getNet]
            $term disconnect
            if {$kind eq "iterm"} {
                $term connect $previous
            } else {
                # A port read straight from a QN net: its net is the QN net
                $term connect $previous
            }
            lappend dead $old

            # A port buffer moves beside the chain's new end, and buffers
            # that repair put on the old links go once unread
            set driver [[lindex [dict get $ends $chain] 0] getFirstOutput]
            if {$driver ne "NULL" && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
                lassign [[lindex $piece 0] getLocation] fx fy
                [$driver getInst] setLocation $fx $fy
                [$driver getInst] setPlacementStatus PLACED
            }
            if {$kind eq "iterm"} {
                lassign [[lindex $piece end] getLocation] lx ly
                [$term getInst] setLocation $lx $ly
                [$term getInst] setPlacementStatus PLACED
            }
            lappend summary "chain $chain on $clock, [llength $piece] flops"
            puts "scan_restitch_by_tree: chain $chain on $clock, [llength $piece] flops"
        }
    }

    # Buffers that repair put on the old links go once nothing reads them,
    # after every chain is stitched, since an old link can lead into
    # another chain's head
    set removed [llength [$block getInsts]]
    foreach name [lsort -unique [lmap net $dead {$net getName}]] {
        set net [$block findNet $name]
        if {$net ne "NULL"} {
            scan_remove_unread $net
        }
    }
    set removed [expr {$removed - [llength [$block getInsts]]}]
    puts "scan_restitch_by_tree: $removed buffers of the old links removed"
    return $summary
}

# Removes buffers that drive nothing any more, back along their inputs;
# a register's output net stays even when unread
proc scan_remove_unread {net} {
    if {[llength [$net getBTerms]]} {
        return
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            return
        }
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
        return
    }
    set inst [$driver getInst]
    if {![string match BUF* [[$inst getMaster] getName]]} {
        return
    }
    set input [[$inst findITerm A] getNet]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    if {$input ne "NULL"} {
        scan_remove_unread $input
    }
}
