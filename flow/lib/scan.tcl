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
