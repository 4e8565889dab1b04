# ======================================================================
# eco_edits.tcl
# Functional ECO edits on a routed database
# ======================================================================

# ----------------------------------------------------------------------
# Patch
# ----------------------------------------------------------------------
# Runs the cone copy of flow/eco_patch.py on the start database's netlist
# and the ECO netlist, and reads the cells, flops and connections that it
# writes. Returns the file of its summary.
proc eco_make_patch {start_netlist eco_netlist patch_file} {
    global design_name eco_registers eco_neighbours eco_scan_ports macro_masters kit_lib_dir block_libs

    # Logic functions only, so one corner serves, in every Vt the netlists use
    set libs {}
    foreach vt {LVT RVT SLVT} {
        lappend libs {*}[kit_cell_libs TT $vt]
    }
    foreach master $macro_masters {
        lappend libs $kit_lib_dir/$master.lib
    }
    foreach entry $block_libs {
        if {[lindex $entry 0] eq "TT"} {
            lappend libs [lindex $entry 1]
        }
    }
    set neighbours [lmap {flop neighbour} $eco_neighbours {format %s=%s $flop $neighbour}]

    set summary [file rootname $patch_file].json
    exec python3 flow/eco_patch.py --start $start_netlist --eco $eco_netlist --top $design_name \
        --registers {*}$eco_registers --neighbours {*}$neighbours --scan-ports {*}$eco_scan_ports \
        --ignore spare_ --liberty {*}$libs --out $patch_file --summary $summary >@ stdout 2>@ stderr
    uplevel #0 [list source $patch_file]
    return $summary
}

proc eco_net {name} {
    set block [ord::get_db_block]
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
    }
    return $net
}

# A name as the database holds it, with the brackets of a flattened
# register name escaped
proc eco_escaped {name} {
    return [string map {\\ {} [ \\[ ] \\]} $name]
}

proc eco_master {name} {
    set master [[ord::get_db] findMaster $name]
    if {$master eq "NULL"} {
        utl::error FLW 101 "No master $name."
    }
    return $master
}

# ----------------------------------------------------------------------
# Gates
# ----------------------------------------------------------------------
# Creates the copied gates unplaced. Constants of the ECO netlist get a
# tie cell of the first Vt each. Returns the new instances.
proc eco_add_cells {cells} {
    global vt_list
    set block [ord::get_db_block]
    set tag [vt_tag [lindex $vt_list 0]]
    set added {}
    set ties 0
    foreach entry $cells {
        lassign $entry name master pins
        set inst [odb::dbInst_create $block [eco_master $master] $name]
        dict for {pin net_name} $pins {
            if {$net_name in {1'b0 1'b1}} {
                set tie_master [expr {$net_name eq "1'b1" ? "TIEHIx1_ASAP7_75t_$tag" : "TIELOx1_ASAP7_75t_$tag"}]
                set tie [odb::dbInst_create $block [eco_master $tie_master] ${name}_tie_$ties]
                set net [odb::dbNet_create $block ${name}_tie_$ties]
                [$tie findITerm [expr {$net_name eq "1'b1" ? "H" : "L"}]] connect $net
                lappend added $tie
                incr ties
            } else {
                set net [eco_net $net_name]
            }
            [$inst findITerm $pin] connect $net
        }
        lappend added $inst
    }
    return $added
}

# ----------------------------------------------------------------------
# Flops
# ----------------------------------------------------------------------
# The first load on a net that leads, through buffers with no other load,
# to a scan input or a scan_out port. That load moves behind a flop that
# joins the chain there, with any hold buffers of the shift path.
proc eco_scan_successor {net} {
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "SI"} {
            return $iterm
        }
        if {![regexp {^(BUF|HB)} $master]} {
            continue
        }
        set next [[$inst findITerm Y] getNet]
        while {$next ne "NULL"} {
            if {[llength [$next getBTerms]] && [string match scan_out* [[lindex [$next getBTerms] 0] getName]]} {
                return $iterm
            }
            set loads {}
            foreach load [$next getITerms] {
                if {[$load isInputSignal]} {
                    lappend loads $load
                }
            }
            if {[llength $loads] != 1} {
                break
            }
            set load [lindex $loads 0]
            set load_master [[[$load getInst] getMaster] getName]
            if {[string match SDFH* $load_master] && [[$load getMTerm] getName] eq "SI"} {
                return $iterm
            }
            if {![regexp {^(BUF|HB)} $load_master]} {
                break
            }
            set next [[[$load getInst] findITerm Y] getNet]
        }
    }
    return NULL
}

# Creates each new register as a scan flop of its Vt, on the clock leaf
# and scan enable of its neighbour and right after it in the chain. Flops
# with one neighbour follow each other in the order given. Returns the
# new instances and the scan inputs that they feed or take.
proc eco_add_flops {flops} {
    set block [ord::get_db_block]
    set added {}
    set scan_pins {}
    set anchors {}
    foreach entry $flops {
        lassign $entry name master d_net qn_net neighbour_name
        set neighbour [$block findInst $neighbour_name]
        if {$neighbour eq "NULL"} {
            utl::error FLW 102 "Neighbour $neighbour_name of $name is not in the database."
        }
        regsub {^DFFHQN} $master SDFH scan_master
        set flop [odb::dbInst_create $block [eco_master $scan_master] $name]
        [$flop findITerm D] connect [eco_net $d_net]
        [$flop findITerm QN] connect [eco_net $qn_net]
        [$flop findITerm CLK] connect [[$neighbour findITerm CLK] getNet]
        [$flop findITerm SE] connect [[$neighbour findITerm SE] getNet]

        set anchor [expr {[dict exists $anchors $neighbour_name] ? [dict get $anchors $neighbour_name] : $neighbour}]
        set anchor_net [[$anchor findITerm QN] getNet]
        set successor [eco_scan_successor $anchor_net]
        if {$successor eq "NULL"} {
            utl::error FLW 103 "No scan successor of [$anchor getName]."
        }
        $successor disconnect
        $successor connect [[$flop findITerm QN] getNet]
        [$flop findITerm SI] connect $anchor_net
        dict set anchors $neighbour_name $flop

        utl::info FLW 104 "$name on [[[$flop findITerm CLK] getNet] getName], scan after [$anchor getName],\
            before [[$successor getInst] getName]."
        lappend added $flop
        lappend scan_pins [$flop findITerm SI]
        if {[[$successor getMTerm] getName] eq "SI"} {
            lappend scan_pins $successor
        }
    }
    return [list $added $scan_pins]
}

# ----------------------------------------------------------------------
# Changed inputs and dead logic
# ----------------------------------------------------------------------
# Moves each listed pin to its new net. Returns the nets it left and
# the nets it joined.
proc eco_rewire {entries} {
    set block [ord::get_db_block]
    set left {}
    set joined {}
    foreach entry $entries {
        lassign $entry inst_name pin net_name
        set iterm [[$block findInst $inst_name] findITerm $pin]
        set old [$iterm getNet]
        set net [eco_net $net_name]
        $iterm disconnect
        $iterm connect $net
        if {$old ne "NULL"} {
            lappend left $old
        }
        lappend joined $net
    }
    return [list $left $joined]
}

# Moves the clock pin of each listed register to the clock net of the
# other. Returns the names of the nets it left and joined, and the scan
# inputs of the links that the move puts between two clock leaves.
proc eco_move_clocks {moves} {
    set block [ord::get_db_block]
    set nets {}
    set scan_pins {}
    foreach {flop_name neighbour_name} $moves {
        set flop [$block findInst [eco_escaped $flop_name]]
        set neighbour [$block findInst [eco_escaped $neighbour_name]]
        if {$flop eq "NULL" || $neighbour eq "NULL"} {
            utl::error FLW 105 "Clock move of $flop_name to the leaf of $neighbour_name: no such register."
        }
        set pin [$flop findITerm CLK]
        set old [$pin getNet]
        set new [[$neighbour findITerm CLK] getNet]
        $pin disconnect
        $pin connect $new
        lappend nets [$old getName] [$new getName]
        utl::info FLW 106 "$flop_name moved from [$old getName] to [$new getName]."

        # The register keeps its place in the chain, so both of its scan
        # links now join two leaves: the one into its own scan input and
        # the one from its output to the next register's.
        lappend scan_pins [$flop findITerm SI]
        set successor [eco_scan_successor [[$flop findITerm QN] getNet]]
        if {$successor ne "NULL"} {
            lappend scan_pins $successor
        }
    }
    return [list $nets $scan_pins]
}

# Removes the named nets once nothing reads them, and their drivers once
# these drive nothing, back through the gates that fed only them. Registers,
# clock gates, macros and dont_touch cells stay. Returns the names of the
# removed instances and of the nets that they read.
proc eco_sweep {names} {
    set block [ord::get_db_block]
    set removed {}
    set read_nets {}
    set pending [lsort -unique $names]
    while {[llength $pending]} {
        set net [$block findNet [lindex $pending 0]]
        set pending [lrange $pending 1 end]
        if {$net eq "NULL" || [llength [$net getBTerms]] || [$net isSpecial]} {
            continue
        }
        set read 0
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} {
                set read 1
            }
        }
        if {$read} {
            continue
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            odb::dbNet_destroy $net
            continue
        }
        set inst [$driver getInst]
        set master [$inst getMaster]
        if {[$master isBlock] || [$inst isDoNotTouch]
            || [regexp {^(SDF|DFF|ASYNC|ICG|TIE)} [$master getName]]} {
            continue
        }
        set inputs {}
        set busy 0
        foreach iterm [$inst getITerms] {
            set other [$iterm getNet]
            if {$other eq "NULL" || [$other getSigType] in {POWER GROUND}} {
                continue
            }
            if {[$iterm isOutputSignal] && $other ne $net} {
                set busy 1
            }
            if {[$iterm isInputSignal]} {
                lappend inputs $other
            }
        }
        if {$busy} {
            continue
        }
        lappend removed [$inst getName]
        lappend read_nets {*}[lmap input $inputs {$input getName}]
        odb::dbInst_destroy $inst
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
        odb::dbNet_destroy $net
        lappend pending {*}[lmap input $inputs {$input getName}]
    }
    return [list $removed [lsort -unique $read_nets]]
}

# ----------------------------------------------------------------------
# Spare cells
# ----------------------------------------------------------------------
proc eco_function {master_name} {
    if {[regexp {^(INV|NAND2|NOR2|XOR2|XNOR2|OAI21|AOI22|BUF)x} $master_name -> function]} {
        return $function
    }
    return ""
}

# Takes over, for each new gate, the nearest free spare gate of the same
# function within reach um of the gate's planned site. The spare keeps its
# place and takes the gate's nets, and the gate is deleted. Returns the
# gates that remain, the spares used and the tie nets that the spares
# left.
proc eco_use_spares {cells sites reach} {
    set block [ord::get_db_block]
    set limit [ord::microns_to_dbu $reach]

    set free {}
    foreach inst [$block getInsts] {
        if {![string match spare_* [$inst getName]]} {
            continue
        }
        set function [eco_function [[$inst getMaster] getName]]
        set output [$inst findITerm Y]
        if {$function eq "" || $output eq "NULL" || [$output getNet] ne "NULL"} {
            continue
        }
        dict lappend free $function $inst
    }

    set remaining {}
    set used {}
    set left {}
    foreach inst $cells {
        set function [eco_function [[$inst getMaster] getName]]
        if {$function eq "" || ![dict exists $free $function]} {
            lappend remaining $inst
            continue
        }
        lassign [dict get $sites [$inst getName]] x y
        set best ""
        set best_distance 0
        foreach spare [dict get $free $function] {
            lassign [$spare getLocation] spare_x spare_y
            set distance [expr {abs($spare_x - $x) + abs($spare_y - $y)}]
            if {$distance <= $limit && ($best eq "" || $distance < $best_distance)} {
                set best $spare
                set best_distance $distance
            }
        }
        if {$best eq ""} {
            lappend remaining $inst
            continue
        }
        dict set free $function [lsearch -all -inline -not -exact [dict get $free $function] $best]

        $best setDoNotTouch 0
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
                continue
            }
            set spare_iterm [$best findITerm [[$iterm getMTerm] getName]]
            if {[$spare_iterm getNet] ne "NULL"} {
                dict set left [[$spare_iterm getNet] getName] 1
            }
            $spare_iterm disconnect
            $spare_iterm connect $net
        }
        utl::info FLW 110 [format "%s taken by spare %s (%s), %.1f um from its site." [$inst getName] \
            [$best getName] [[$best getMaster] getName] [ord::dbu_to_microns $best_distance]]
        odb::dbInst_destroy $inst
        lappend used $best
    }
    return [list $remaining $used [dict keys $left]]
}

# ----------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------
# Planned site of each new instance: the mean of the sites of what its
# nets connect, old pins taken where they are and new instances where the
# previous pass put them. New flops start at their neighbour. Returns a
# dict from name to {x y}.
proc eco_sites {insts anchors} {
    set new {}
    foreach inst $insts {
        dict set new [$inst getName] $inst
    }
    set sites $anchors
    for {set pass 0} {$pass < 20} {incr pass} {
        set next $sites
        foreach inst $insts {
            set name [$inst getName]
            if {[dict exists $anchors $name]} {
                continue
            }
            set sum_x 0.0
            set sum_y 0.0
            set count 0
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} {
                    continue
                }
                foreach other [$net getITerms] {
                    set other_inst [$other getInst]
                    set other_name [$other_inst getName]
                    if {$other_name eq $name} {
                        continue
                    }
                    if {[dict exists $new $other_name]} {
                        if {![dict exists $sites $other_name]} {
                            continue
                        }
                        lassign [dict get $sites $other_name] other_x other_y
                    } else {
                        lassign [$other_inst getLocation] other_x other_y
                    }
                    set sum_x [expr {$sum_x + $other_x}]
                    set sum_y [expr {$sum_y + $other_y}]
                    incr count
                }
            }
            if {$count > 0} {
                dict set next $name [list [expr {round($sum_x / $count)}] [expr {round($sum_y / $count)}]]
            }
        }
        set sites $next
    }
    foreach inst $insts {
        if {![dict exists $sites [$inst getName]]} {
            utl::error FLW 111 "[$inst getName] connects to nothing placed."
        }
    }
    return $sites
}

proc eco_place_at {insts sites} {
    foreach inst $insts {
        $inst setLocation {*}[dict get $sites [$inst getName]]
        $inst setPlacementStatus PLACED
    }
}

# Instances that the start database did not have
proc eco_added {snapshot} {
    set added {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![dict exists $snapshot [$inst getName]]} {
            lappend added $inst
        }
    }
    return $added
}

# Legalizes the new instances alone: every other instance is LOCKED
# during detailed placement and gets its own status back after it
proc eco_legalize {insts} {
    set new {}
    foreach inst $insts {
        dict set new [$inst getName] [$inst getLocation]
    }
    set held {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $new [$inst getName]]} {
            lappend held $inst
            $inst setPlacementStatus LOCKED
        }
    }
    detailed_placement
    foreach inst $held {
        $inst setPlacementStatus PLACED
    }
    check_placement -verbose

    set moved 0
    foreach inst $insts {
        lassign [dict get $new [$inst getName]] x y
        lassign [$inst getLocation] placed_x placed_y
        set moved [expr {max($moved, abs($placed_x - $x) + abs($placed_y - $y))}]
    }
    utl::info FLW 112 [format "Legalized %d new instances, the farthest %.1f um from its site." \
        [llength $insts] [ord::dbu_to_microns $moved]]
}

# ----------------------------------------------------------------------
# Hold
# ----------------------------------------------------------------------
# Hold slack at a pin in ps, the worst of every corner
proc eco_hold_slack {pin} {
    set path [lindex [find_timing_paths -to $pin -path_delay min] 0]
    if {$path eq ""} {
        return 1e9
    }
    return [get_property $path slack]
}

# Buffers ahead of each given D input, one at a time and at most four,
# until it has margin ps of hold slack. Returns the new buffers.
proc eco_hold_buffers {iterms margin master} {
    set added {}
    foreach iterm $iterms {
        set inst [$iterm getInst]
        set pin [sta::find_pin "[$inst getName]/[[$iterm getMTerm] getName]"]
        lassign [$inst getLocation] x y
        for {set stage 0} {$stage < 4} {incr stage} {
            set slack [eco_hold_slack $pin]
            if {$slack >= $margin} {
                break
            }
            set index [llength $added]
            while {[[ord::get_db_block] findInst eco_hold_$index] ne "NULL"} {
                incr index
            }
            set name eco_hold_$index
            insert_buffer -net [sta::find_net [[$iterm getNet] getName]] -load_pins $pin \
                -buffer_cell $master -buffer_name $name -net_name ${name}_net \
                -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]

            # insert_buffer appends a number to both names
            set net [$iterm getNet]
            [[$net getFirstOutput] getInst] rename $name
            $net rename ${name}_net
            utl::info FLW 113 [format "%s ahead of %s, which had %.1f ps of hold slack." $name \
                [$inst getName]/[[$iterm getMTerm] getName] $slack]
            lappend added $name
        }
    }
    return $added
}

# ----------------------------------------------------------------------
# Slew on the changed nets
# ----------------------------------------------------------------------
# Output nets of the given instances whose slew at a load comes within
# margin percent of the limit (ps) on placement estimates get a buffer of
# master beside their driver, which then drives every load. Spare gates
# are x1 cells and can stand far from the loads that their function
# serves. Returns the new buffers.
proc eco_drive_buffers {insts limit margin master} {
    set block [ord::get_db_block]
    estimate_parasitics -placement
    set threshold [expr {$limit * (1.0 - $margin / 100.0)}]
    set added {}
    set nets {}
    foreach inst $insts {
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
                dict set nets [[$iterm getNet] getName] [list $inst [$iterm getNet]]
            }
        }
    }
    dict for {name entry} $nets {
        lassign $entry driver net
        set loads {}
        set worst 0.0
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set pin [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
            lappend loads $pin
            set worst [expr {max($worst, [get_property $pin slew_max])}]
        }
        if {$worst <= $threshold || ![llength $loads]} {
            continue
        }
        set index [llength $added]
        while {[$block findInst eco_drive_$index] ne "NULL"} {
            incr index
        }
        set buffer_name eco_drive_$index
        lassign [$driver getLocation] x y
        insert_buffer -net [sta::find_net $name] -load_pins $loads \
            -buffer_cell $master -buffer_name $buffer_name -net_name ${buffer_name}_net \
            -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
        # insert_buffer appends a number to both names
        set new_net [[sta::sta_to_db_pin [lindex $loads 0]] getNet]
        [[$new_net getFirstOutput] getInst] rename $buffer_name
        $new_net rename ${buffer_name}_net
        utl::info FLW 139 [format "%s drives the loads of %s, %d pins at up to %.1f ps of slew (%.1f ps allowed here)." \
            $buffer_name $name [llength $loads] $worst $threshold]
        lappend added $buffer_name
    }
    return $added
}

# ----------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------
# Signal nets of the given instances and the given nets, wires removed so
# that the incremental global route and the detailed router route them
# again. Returns their names.
proc eco_unroute {insts nets} {
    set touched {}
    foreach inst $insts {
        set touched [dict merge $touched [instance_nets $inst]]
    }
    foreach net $nets {
        dict set touched [$net getName] $net
    }
    foreach net [dict values $touched] {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    return [dict keys $touched]
}

# Replaces the wiring of each net of a list from flow/eco_def.py wiring
# with the routing session's. The database keeps its module hierarchy,
# which a DEF would lose, and with it the names that the parasitics use.
proc eco_apply_wiring {wiring} {
    set block [ord::get_db_block]
    set tech [ord::get_db_tech]
    set encoder [odb::dbWireEncoder]
    foreach {name rule_name paths} $wiring {
        set net [$block findNet $name]
        if {$net eq "NULL"} {
            utl::error FLW 107 "Routed net $name is not in the database."
        }
        # A net with a non-default rule keeps it, and its paths take the
        # rule's width on their layer, but where the router tapered them
        # to the default width at a pin
        set rule NULL
        if {$rule_name ne ""} {
            set rule [$block findNonDefaultRule $rule_name]
            if {$rule eq "NULL"} {
                set rule [$tech findNonDefaultRule $rule_name]
            }
            if {$rule eq "NULL"} {
                utl::error FLW 134 "Routed net $name has the non-default rule $rule_name, which is not in the database."
            }
            if {[$net getNonDefaultRule] eq "NULL" || [[$net getNonDefaultRule] getName] ne $rule_name} {
                utl::error FLW 135 "Routed net $name has the rule $rule_name in the routing session and another in the database."
            }
        }
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
        $encoder begin [odb::dbWire_create $net]
        foreach path $paths {
            set layer [$tech findLayer [lindex $path 0]]
            set items [lrange $path 1 end]
            set layer_rule NULL
            if {[lindex $items 0] eq "taper"} {
                set items [lrange $items 1 end]
            } elseif {$rule ne "NULL"} {
                set layer_rule [$rule getLayerRule $layer]
            }
            if {$layer_rule ne "NULL"} {
                $encoder newPath $layer ROUTED $layer_rule
            } else {
                $encoder newPath $layer ROUTED
            }
            foreach item $items {
                switch -- [lindex $item 0] {
                    via {
                        $encoder addTechVia [$tech findVia [lindex $item 1]]
                    }
                    rect {
                        $encoder addRect {*}[lrange $item 1 end]
                    }
                    default {
                        $encoder addPoint {*}$item
                    }
                }
            }
        }
        $encoder end
    }
}

# ----------------------------------------------------------------------
# Clock arrivals
# ----------------------------------------------------------------------
# Mean, spread and count of the clock arrival at every register clock pin
# of one clock at one corner, in ps, and a dict of the arrivals by pin
proc eco_clock_arrivals {clock corner} {
    set arrivals {}
    foreach pin [register_clock_pins] {
        set clocks [lmap other [get_property [get_pins $pin] clocks] {get_name $other}]
        if {[string match spare_* $pin] || $clock ni $clocks} {
            continue
        }
        dict set arrivals $pin [clock_pin_latency $pin $clock $corner]
    }
    set values [dict values $arrivals]
    set mean [expr {[::tcl::mathop::+ {*}$values] / [llength $values]}]
    set spread [expr {[tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values]}]
    return [list $mean $spread [llength $values] $arrivals]
}

# Change of the arrivals at the pins of both sets, as mean and worst shift
proc eco_clock_shift {before after} {
    set total 0.0
    set worst 0.0
    set worst_pin ""
    set count 0
    dict for {pin value} $before {
        if {![dict exists $after $pin]} {
            continue
        }
        set shift [expr {[dict get $after $pin] - $value}]
        set total [expr {$total + $shift}]
        if {abs($shift) > abs($worst)} {
            set worst $shift
            set worst_pin $pin
        }
        incr count
    }
    return [list [expr {$total / max(1, $count)}] $worst $worst_pin]
}

# ----------------------------------------------------------------------
# GDS
# ----------------------------------------------------------------------
# Streams the DEF with the kit's cells and the blocks' layouts, as the
# flow's finishing stage does
proc eco_write_gds {def gds} {
    global kit_dir vt_list macro_masters block_lefs block_gds design_name

    set lefs [list $kit_dir/lef/asap7_tech_1x_201209.lef]
    set gds_files {}
    foreach vt $vt_list {
        lappend lefs $kit_dir/lef/asap7sc7p5t_28_[vt_tag $vt]_1x_220121a.lef
        lappend gds_files $kit_dir/gds/asap7sc7p5t_28_[vt_tag $vt]_220121a.gds
    }
    foreach master $macro_masters {
        lappend lefs [kit_macro_lef $master]
    }
    lappend lefs {*}$block_lefs
    if {[info exists block_gds]} {
        lappend gds_files {*}$block_gds
    }

    set layout_tech [file rootname $gds].lyt
    exec python3 $::env(FLOW_HOME)/util/generate_klayout_tech.py \
        --template $kit_dir/KLayout/asap7.lyt --output $layout_tech \
        --lef-files {*}$lefs --reference-dir [file dirname $def]

    set ::env(GDS_ALLOW_EMPTY) {fakeram.*}
    exec klayout -zz -rd design_name=$design_name -rd in_def=$def \
        -rd in_files=[join $gds_files " "] -rd seal_file= -rd out_file=$gds \
        -rd tech_file=$layout_tech -rd layer_map= \
        -r $::env(FLOW_HOME)/util/def2stream.py >@ stdout 2>@ stderr
}
