# ======================================================================
# backend.tcl
# Corners, SRAM clock pins and reports after placement
# ======================================================================

# Setup is judged at SS and hold at SS and FF, as sign-off does. Both
# corners are loaded in one session, so every repair sees both.
set backend_corners {SS FF}

# Hold repair targets, in ps like the kit's Liberty and the SDC, because
# repair takes them in the library's time unit (Archway-WLA
# Specification, section 13.2, Hold repair targets). The SDC's 10 ps of
# hold uncertainty is the specification's allowance for the clock; a
# target adds only what the parasitics of its stage can still move
# before sign-off. The finishing rounds repair on extracted wires, and
# their second round on the final routing, so their target covers the
# difference between the flow's timer and sign-off's (under 1 ps in run
# clean-5 at both levels), between the partition alone and flat timing
# (flat read 2.2 ps better), and what an ECO's rerouting moves (0.5 ps in
# run clean-5): 5 ps. The route stage repairs to the same target on
# global-route wires, and the finishing rounds mend what extraction
# moves. The tree stage repairs only what misses outright on placement
# estimates, since every buffer it adds for a margin stays, whatever the
# routed wires later give.
if {![info exists hold_margin]} {
    set hold_margin 5
}
if {![info exists hold_margin_route]} {
    set hold_margin_route $hold_margin
}
if {![info exists hold_margin_cts]} {
    set hold_margin_cts 0
}

# Slew and capacitance are repaired to this margin (percent of the limit).
# Two data pins that repair left just under the 320 ps slew limit on
# global-route wires were up to 2% over it once extracted.
if {![info exists slew_margin]} {
    set slew_margin 10
}

# ----------------------------------------------------------------------
# Hold repair
# ----------------------------------------------------------------------
# By default scan_en is left free, so that the repair sees the shift mode,
# in which scan_en is 1 and opens every clock gate, together with the
# functional one. A level that sets repair_by_mode repairs each mode in turn
# with scan_en held, as sign-off times them. The paths from scan_en itself
# are then left alone, since no mode times them. At the top, whose tree is
# delayed to meet the partitions, the repair stopped on those paths
# (RSZ-0064) with 1,865 endpoints still open.
proc repair_hold {margin} {
    global repair_by_mode hold_setup_margin block_output_hold_uncertainty block_input_hold_uncertainty
    if {[info exists block_output_hold_uncertainty]} {
        block_output_capture_uncertainty $block_output_hold_uncertainty
    }
    if {[info exists block_input_hold_uncertainty]} {
        block_input_capture_uncertainty hold $block_input_hold_uncertainty
    }
    set keep [expr {[info exists hold_setup_margin] ? [list -setup_margin $hold_setup_margin] : {}}]
    if {[info exists repair_by_mode] && $repair_by_mode} {
        foreach scan_enable {1 0} {
            set_case_analysis $scan_enable [get_ports scan_en]
            repair_timing -hold -hold_margin $margin {*}$keep
        }
    } else {
        unset_case_analysis [get_ports scan_en]
        repair_timing -hold -hold_margin $margin {*}$keep
        set_case_analysis 0 [get_ports scan_en]
    }
}

# Hold into a hardened block's inputs, mended where repair_timing -hold
# left it. In run clean-11 the repair reported RSZ-0064 and put nothing
# on the path from the port simd1_ret_slot[1] through its input buffer
# to u_simd1's pin, which kept -24.1 ps of hold at FF in the flow and
# 88.5 ps of setup at SS under the 100 ps uncertainty of the block's
# inputs. Each input pin that misses margin ps gets buffers of master one
# at a time, at most max_stages, while setup at the pin keeps
# setup_margin ps. A pin driven by a buffer that a port alone drives and
# that drives the pin alone gets its buffer ahead of that one, on the
# port's side, where the load is one buffer pin: the input buffer keeps
# driving the block's pin. Any other pin gets it beside the net's driver.
# A buffer that leaves setup under its margin is taken out again. Both
# modes are mended with a level that repairs by mode. Returns the count
# of buffers added.
proc block_input_pins {} {
    global block_clock_port
    set pins {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![[$inst getMaster] isBlock] || ![string match wla_* [[$inst getMaster] getName]]} {
            continue
        }
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"
                && [[$iterm getMTerm] getName] ne $block_clock_port} {
                lappend pins [sta::find_pin "[$inst getName]/[[$iterm getMTerm] getName]"]
            }
        }
    }
    return $pins
}

proc pin_slack {pin side} {
    set path [lindex [find_timing_paths -to $pin -path_delay $side] 0]
    if {$path eq ""} {
        return 1e9
    }
    return [get_property $path slack]
}

proc mend_block_input_hold {margin setup_margin master max_stages} {
    global repair_by_mode
    set block [ord::get_db_block]
    set pins [block_input_pins]
    set modes [expr {[info exists repair_by_mode] && $repair_by_mode ? {1 0} : {free}}]
    set added 0
    set left {}
    foreach mode $modes {
        if {$mode eq "free"} {
            unset_case_analysis [get_ports scan_en]
        } else {
            set_case_analysis $mode [get_ports scan_en]
        }
        set misses {}
        foreach path [find_timing_paths -path_delay min -to $pins -group_path_count 100000 \
                          -endpoint_path_count 1 -unique_paths_to_endpoint -slack_max $margin] {
            lappend misses [get_full_name [get_property $path endpoint]]
        }
        foreach name [lsort -unique $misses] {
            set pin [sta::find_pin $name]
            for {set stage 0} {$stage < $max_stages} {incr stage} {
                set hold [pin_slack $pin min]
                set setup [pin_slack $pin max]
                if {$hold >= $margin || $setup < $setup_margin} {
                    break
                }
                set iterm [sta::sta_to_db_pin $pin]
                set net [$iterm getNet]
                set driver [$net getFirstOutput]
                set target_net $net
                set loads [list $pin]
                if {$driver ne "NULL" && [regexp {^BUF} [[[$driver getInst] getMaster] getName]]
                    && [llength [$net getITerms]] == 2} {
                    set upstream [input_net [$driver getInst]]
                    if {$upstream ne "NULL" && [llength [$upstream getBTerms]] == 1
                        && [llength [$upstream getITerms]] == 1} {
                        set target_net $upstream
                        set loads [list [sta::find_pin "[[$driver getInst] getName]/A"]]
                    }
                }
                if {$driver ne "NULL"} {
                    lassign [[$driver getInst] getLocation] x y
                } else {
                    lassign [$iterm getAvgXY] found x y
                }
                set index $added
                while {[$block findInst block_input_hold_$index] ne "NULL"} {
                    incr index
                }
                set buffer_name block_input_hold_$index
                insert_buffer -net [sta::find_net [$target_net getName]] -load_pins $loads \
                    -buffer_cell $master -buffer_name $buffer_name -net_name ${buffer_name}_net \
                    -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
                # insert_buffer appends a number to both names
                set load_iterm [sta::sta_to_db_pin [lindex $loads 0]]
                set new_net [$load_iterm getNet]
                set buffer [[$new_net getFirstOutput] getInst]
                $buffer rename $buffer_name
                $new_net rename ${buffer_name}_net
                set setup_after [pin_slack $pin max]
                if {$setup_after < $setup_margin} {
                    remove_clock_delay_stage $buffer
                    utl::info FLW 137 [format "%s took out again ahead of %s: setup %.1f ps under %.1f ps." \
                        $buffer_name $name $setup_after $setup_margin]
                    break
                }
                incr added
                utl::info FLW 136 [format "%s ahead of %s, hold %.1f ps, setup %.1f ps, now %.1f and %.1f ps." \
                    $buffer_name $name $hold $setup [pin_slack $pin min] $setup_after]
            }
            if {[pin_slack $pin min] < $margin} {
                dict set left $name [pin_slack $pin min]
            }
        }
    }
    set_case_analysis 0 [get_ports scan_en]
    if {[dict size $left]} {
        utl::warn FLW 138 "[dict size $left] block input pins still under the hold margin: [lrange $left 0 9]"
    }
    return $added
}

# Registers that capture from a hardened block's outputs are repaired to
# a wider hold margin. The top reads each block as its timing model, and
# in run clean-3 the fast model gave 10.0 ps of hold from
# u_simd0/avail_run[4] into u_select/avail_run_q[4]_reg where flat timing
# of both netlists gave -0.6 ps; setup on that path group kept 203 ps at
# SS. The capture clock pins of those registers get this hold uncertainty
# (ps) in place of the clock's, in the flow's session only: sign-off reads
# the SDC alone. Endpoints are found once a session, on the paths from
# every block output pin.
proc block_output_capture_uncertainty {uncertainty} {
    global block_output_capture_pins
    if {![info exists block_output_capture_pins]} {
        set outputs {}
        foreach inst [[ord::get_db_block] getInsts] {
            if {![[$inst getMaster] isBlock] || ![string match wla_* [[$inst getMaster] getName]]} {
                continue
            }
            foreach pin [get_pins [$inst getName]/*] {
                if {[get_property $pin direction] eq "output"} {
                    lappend outputs $pin
                }
            }
        }
        if {[llength $outputs] == 0} {
            utl::error FLW 83 "No hardened block output to widen the hold margin from."
        }
        set ends {}
        foreach path [find_timing_paths -from $outputs -path_delay min -group_path_count 100000 \
                          -endpoint_path_count 1 -unique_paths_to_endpoint] {
            dict set ends [get_full_name [get_property $path endpoint]] 1
        }
        set block_output_capture_pins {}
        foreach end [dict keys $ends] {
            if {[regexp {^(.*)/(D|SI|SE|ENA)$} $end -> inst]} {
                set clock_pin [get_pins -quiet $inst/CLK]
                if {$clock_pin ne ""} {
                    lappend block_output_capture_pins $clock_pin
                }
            }
        }
        set block_output_capture_pins [lsort -unique $block_output_capture_pins]
        utl::info FLW 84 [format "%d registers capture from %d block outputs, hold uncertainty %s ps there." \
            [llength $block_output_capture_pins] [llength $outputs] $uncertainty]
    }
    if {[llength $block_output_capture_pins] > 0} {
        set_clock_uncertainty -hold $uncertainty $block_output_capture_pins
    }
}

# Paths into a hardened block's inputs are checked at the block's clock
# pin, where the timing model's setup and hold arcs are taken. The flow
# gives that pin its own uncertainty (ps) for each check, in place of the
# clock's, in the flow's sessions only: sign-off reads the SDC alone.
# - hold: paths into the inputs are repaired to a wider hold margin too.
# - setup: the block's timing model holds each input's setup arc as one
#   figure, taken with no slew at the pin and without the derates on the
#   paths inside the block, so the top reads those paths better than flat
#   timing of both netlists does. It is set after every reading of the
#   constraints.
proc block_input_capture_uncertainty {check uncertainty} {
    global block_clock_port
    set clock_pins {}
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] && [string match wla_* [$master getName]]} {
            lappend clock_pins {*}[get_pins -quiet [$inst getName]/$block_clock_port]
        }
    }
    if {[llength $clock_pins] == 0} {
        utl::error FLW 94 "No hardened block clock pin to widen the $check margin at."
    }
    set_clock_uncertainty -$check $uncertainty $clock_pins
}

if {[info commands read_constraints_as_written] eq ""} {
    rename read_constraints read_constraints_as_written
    proc read_constraints {sdc} {
        global block_input_setup_uncertainty
        read_constraints_as_written $sdc
        if {[info exists block_input_setup_uncertainty]} {
            block_input_capture_uncertainty setup $block_input_setup_uncertainty
        }
    }
}

# Slew and capacitance repair after the tree. The functional SDC holds
# scan_en at 0, and repair_design leaves a constant net alone. A level that
# sets repair_by_mode lifts the case for this repair, as placement does, so
# that the scan-enable tree is also repaired on routed wires. At the top a
# clock gate's SE pin was left at 339 ps of slew against 320 ps.
proc repair_electrical {margin} {
    global repair_by_mode
    set lift [expr {[info exists repair_by_mode] && $repair_by_mode}]
    if {$lift} {
        unset_case_analysis [get_ports scan_en]
    }
    repair_design -slew_margin $margin -cap_margin $margin
    if {$lift} {
        set_case_analysis 0 [get_ports scan_en]
    }
}

# ----------------------------------------------------------------------
# SRAM clock pins
# ----------------------------------------------------------------------
# Takes the clock pin of every macro whose master matches the pattern off
# its net, and returns a list of {instance pin net} entries. The tree
# builder would otherwise put these macros on one macro tree, clocked well
# ahead of the registers.
proc detach_macro_clocks {pattern} {
    set detached {}
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {![$master isBlock] || ![string match $pattern [$master getName]]} {
            continue
        }
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL"} {
                continue
            }
            set pin [sta::find_pin "[$inst getName]/[[$iterm getMTerm] getName]"]
            if {![get_property $pin is_register_clock]} {
                continue
            }
            lappend detached [list $inst [[$iterm getMTerm] getName] $net]
            $iterm disconnect
        }
    }
    utl::info FLW 60 "Took [llength $detached] macro clock pins off the tree."
    return $detached
}

# Flop clock pins on a net, leaving clock gates and macros out
proc register_sinks {net} {
    set count 0
    foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getName] eq "CLK"
            && [regexp {^(SDF|DFF|ASYNC_DFF)} [[[$iterm getInst] getMaster] getName]]} {
            incr count
        }
    }
    return $count
}

# Leaf nets of the ungated tree below root_net: nets that feed register
# clock pins, reached through buffers and inverters only. Returns
# {net driver} pairs.
proc ungated_leaf_nets {root_net} {
    set leaves {}
    set pending [list $root_net]
    while {[llength $pending]} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        if {[register_sinks $net] > 0} {
            set driver [$net getFirstOutput]
            if {$driver ne "NULL"} {
                lappend leaves [list $net [$driver getInst]]
            }
        }
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {![$iterm isInputSignal]
                || ![regexp {^(BUF|INV|CKINV)} [[$inst getMaster] getName]]} {
                continue
            }
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend pending [$output getNet]
                }
            }
        }
    }
    return $leaves
}

proc input_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
            return [$iterm getNet]
        }
    }
    return NULL
}

# The leaf buffer of the ungated tree nearest a point, and its distance
proc nearest_register_leaf {root_net x y} {
    set nearest ""
    set best_distance 0
    foreach leaf [ungated_leaf_nets $root_net] {
        set driver [lindex $leaf 1]
        lassign [$driver getLocation] leaf_x leaf_y
        set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
        if {$nearest eq "" || $distance < $best_distance} {
            set nearest $driver
            set best_distance $distance
        }
    }
    return [list $nearest $best_distance]
}

# Hangs each detached macro clock pin on the register tree, on buffers
# and nets named from prefix. The nearest leaf buffer of the ungated tree
# is copied beside the macro and drives the macro pin alone, so its 25 fF
# pin loads no register leaf. With a lead of 0 the copy shares the leaf's
# input net and the macro is clocked with the registers. Each stage of
# lead moves the copy one buffer nearer the root, and clocks the macro
# that much earlier. With a reach (um), a copy farther than that from its
# leaf buffer is fed by a buffer beside the leaf buffer and repeaters no
# more than the reach apart, so that the branch net takes one pin and no
# long wire. In run clean-11 copies for spare flops of the top hung 111 to
# 141 um of wire on their branch nets: their own inputs slewed at 370 to
# 382 ps, and a wire buffer that repair then put on one of those nets
# clocked the leaves behind it up to 66 ps after the top's mean.
proc attach_macro_clocks {detached {lead 0} {prefix sram_clock} {reach 0}} {
    set block [ord::get_db_block]

    set index 0
    foreach entry $detached {
        lassign $entry inst pin_name root_net
        set iterm [$inst findITerm $pin_name]
        lassign [$iterm getAvgXY] found pin_x pin_y
        if {!$found} {
            set box [$inst getBBox]
            set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
            set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
        }

        lassign [nearest_register_leaf $root_net $pin_x $pin_y] nearest best_distance
        if {$nearest eq ""} {
            utl::error FLW 61 "No register leaf of [$root_net getName] for [$inst getName]."
        }

        set branch_net [input_net $nearest]
        for {set stage 0} {$stage < $lead} {incr stage} {
            set driver [$branch_net getFirstOutput]
            if {$driver eq "NULL"
                || ![regexp {^BUF} [[[$driver getInst] getMaster] getName]]} {
                utl::error FLW 65 "No buffer $lead stages above [$nearest getName]."
            }
            set branch_net [input_net [$driver getInst]]
        }
        if {$reach > 0 && $best_distance > [ord::microns_to_dbu $reach]} {
            set master [[$nearest getMaster] getName]
            lassign [$nearest getLocation] leaf_x leaf_y
            set leaf_point [list [ord::dbu_to_microns $leaf_x] [ord::dbu_to_microns $leaf_y]]
            set branch_net [clock_buffer_at ${prefix}_feed_$index $master {*}$leaf_point $branch_net]
            set branch_net [clock_path ${prefix}_feed_$index $master $leaf_point \
                [list [ord::dbu_to_microns $pin_x] [ord::dbu_to_microns $pin_y]] $branch_net $reach]
        }
        set buffer [odb::dbInst_create $block [$nearest getMaster] "${prefix}_buffer_$index"]
        set clock_net [odb::dbNet_create $block "${prefix}_$index"]
        $clock_net setSigType CLOCK
        [$buffer findITerm A] connect $branch_net
        [$buffer findITerm Y] connect $clock_net
        $iterm connect $clock_net
        $buffer setLocation $pin_x $pin_y
        $buffer setPlacementStatus PLACED

        utl::info FLW 62 [format "%s/%s on a copy of %s, %.1f um away, on %s." [$inst getName] \
            $pin_name [$nearest getName] [ord::dbu_to_microns $best_distance] [$branch_net getName]]
        incr index
    }
}

# ----------------------------------------------------------------------
# Clock tree of the hardened blocks
# ----------------------------------------------------------------------
# Clock buffer at a point in um, driven from a net. Returns its output net.
proc clock_buffer_at {name master x y input_net} {
    set block [ord::get_db_block]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
    set output [odb::dbNet_create $block ${name}_net]
    $output setSigType CLOCK
    [$buffer findITerm A] connect $input_net
    [$buffer findITerm Y] connect $output
    $buffer setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
    $buffer setPlacementStatus PLACED
    return $output
}

# Repeaters along the path from one point to another, across first and
# then down, so that no stretch is longer than max_length. Returns the
# net that arrives at the far end.
proc clock_path {prefix master from to input_net max_length} {
    lassign $from x0 y0
    lassign $to x1 y1
    set dx [expr {$x1 - $x0}]
    set dy [expr {$y1 - $y0}]
    set length [expr {abs($dx) + abs($dy)}]
    set stretches [expr {max(1, int(ceil($length / $max_length)))}]

    set net $input_net
    for {set stretch 1} {$stretch < $stretches} {incr stretch} {
        set distance [expr {$length * $stretch / $stretches}]
        if {$distance <= abs($dx)} {
            set x [expr {$x0 + ($dx < 0 ? -$distance : $distance)}]
            set y $y0
        } else {
            set x $x1
            set y [expr {$y0 + ($dy < 0 ? -1 : 1) * ($distance - abs($dx))}]
        }
        set net [clock_buffer_at ${prefix}_repeater_$stretch $master $x $y $net]
    }
    return $net
}

# Branch point of a group of block clock pins, each given as
# {iterm x y}: a lone pin is its own, and a group branches halfway
# between its outer pins, at branch_y
proc clock_branch_point {pins branch_y} {
    if {[llength $pins] == 1} {
        return [lrange [lindex $pins 0] 1 2]
    }
    set xs [lmap pin $pins {lindex $pin 1}]
    return [list [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2.0}] $branch_y]
}

# A buffer at the branch point, then each half of the pins, sorted by x,
# on a path of its own. Both halves of a row of equally spaced pins see
# the same length, so the tree is balanced by its shape.
proc block_clock_branch {prefix master net point pins branch_y max_length} {
    set output [clock_buffer_at $prefix $master {*}$point $net]
    if {[llength $pins] == 1} {
        [lindex $pins 0 0] connect $output
        return
    }
    set pins [lsort -real -index 1 $pins]
    set middle [expr {[llength $pins] / 2}]
    set side 0
    foreach half [list [lrange $pins 0 [expr {$middle - 1}]] [lrange $pins $middle end]] {
        set child [clock_branch_point $half $branch_y]
        set child_net [clock_path ${prefix}_${side} $master $point $child $output $max_length]
        block_clock_branch ${prefix}_${side} $master $child_net $child $half $branch_y $max_length
        incr side
    }
}

# Builds a buffered tree from the clock port to the detached clock pins
# of the hardened blocks, whose branches run at branch_y. Returns the
# first buffer's input net, where balancing delay is added.
proc build_block_clock_tree {detached port master branch_y max_length} {
    set block [ord::get_db_block]
    set pins {}
    foreach entry $detached {
        lassign $entry inst pin_name
        set iterm [$inst findITerm $pin_name]
        lassign [$iterm getAvgXY] found x y
        lappend pins [list $iterm [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
    }

    set bterm [$block findBTerm $port]
    lassign [$bterm getFirstPinLocation] found port_x port_y
    set root [clock_branch_point $pins $branch_y]
    set source [$bterm getNet]
    set net [clock_path block_clock_root $master \
        [list [ord::dbu_to_microns $port_x] [ord::dbu_to_microns $port_y]] $root $source $max_length]
    if {$net eq $source} {
        set net [clock_buffer_at block_clock_root_repeater_0 $master \
            [ord::dbu_to_microns $port_x] [ord::dbu_to_microns $port_y] $source]
    }
    block_clock_branch block_clock $master $net $root $pins $branch_y $max_length
    return $net
}

# Latency of a clock pin at one corner, in ps: the mean of its early and
# late arrival, as the SDC's port budgets count each register's.
proc clock_pin_latency {pin clock corner} {
    set vertex [lindex [[get_pins $pin] vertices] 0]
    set ends {}
    foreach side {min max} {
        set times {}
        set paths [$vertex path_iterator rise $side]
        while {[$paths has_next]} {
            set path [$paths next]
            if {[regexp {^\S+ (\S+) \S+ (\S+) \^ \(clock prop\)} [$path tag] -> at_corner at_clock]
                && $at_corner eq $corner && $at_clock eq $clock} {
                lappend times [$path arrival]
            }
        }
        $paths finish
        if {![llength $times]} {
            utl::error FLW 79 "$pin has no $side arrival of $clock at $corner."
        }
        lappend ends [tcl::mathfunc::$side {*}$times]
    }
    return [sta::time_sta_ui [expr {([lindex $ends 0] + [lindex $ends 1]) / 2.0}]]
}

# The clock pins of the hardened blocks, by the name of their clock port
proc block_clock_pins {port} {
    set pins {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock] && [$inst findITerm $port] ne "NULL"} {
            lappend pins [$inst getName]/$port
        }
    }
    return $pins
}

# Mean latency of the given block clock pins at one corner, in ps
proc mean_pin_latency {pins clock corner} {
    set total 0.0
    foreach pin $pins {
        set total [expr {$total + [clock_pin_latency $pin $clock $corner]}]
    }
    return [expr {$total / [llength $pins]}]
}

# The mean register latency of a hardened block, which its views stage
# writes beside its timing models, in ps
proc block_mean_latency {file clock} {
    set channel [open $file]
    set text [read $channel]
    close $channel
    if {![regexp -line "^$clock (\[0-9.\]+)\$" $text -> latency]} {
        utl::error FLW 80 "$file gives no mean latency of $clock."
    }
    return $latency
}

# Gap between the blocks' registers, at their pins' latency plus their
# own mean latency, and the top's registers, at the mean latency that the
# SDC's port budgets count from, in ps at the given corner. Positive when
# the blocks are clocked later.
proc block_clock_gap {clock corner block_pins block_latency_ps} {
    set registers [mean_clock_arrival $clock $corner]
    set blocks [expr {[mean_pin_latency $block_pins $clock $corner] + $block_latency_ps}]
    utl::info FLW 75 [format "Top registers at %.0f ps, block registers at %.0f ps at %s." $registers $blocks $corner]
    return [expr {$blocks - $registers}]
}

# One more buffer between a net and its loads, but those of the kept
# instances. It is placed beside the net's driving buffer, so that it adds
# its own delay and no wire: placed beside its first load, as before, a
# stage at the top of run clean-6 doubled the wire between the last stage
# and the top's register tree, whose registers then came 36 ps later for
# a stage whose buffers measured 21.3 ps. A net driven from a port has no
# buffer to stand beside, and its stage goes beside the first load.
# Returns the buffer.
proc clock_delay_stage {name master net keep} {
    set loads {}
    set driver {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [[$iterm getInst] getName] ni $keep} {
            lappend loads $iterm
        } elseif {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
        }
    }
    if {$driver ne ""} {
        lassign [$driver getLocation] x y
    } else {
        lassign [[[lindex $loads 0] getInst] getLocation] x y
    }
    set output [clock_buffer_at $name $master [ord::dbu_to_microns $x] [ord::dbu_to_microns $y] $net]
    foreach iterm $loads {
        $iterm disconnect
        $iterm connect $output
    }
    return [[ord::get_db_block] findInst $name]
}

# Takes a delay stage out again, its loads back on its input net
proc remove_clock_delay_stage {buffer} {
    set input [input_net $buffer]
    set output [[$buffer findITerm Y] getNet]
    foreach iterm [$output getITerms] {
        if {[$iterm isInputSignal]} {
            $iterm disconnect
            $iterm connect $input
        }
    }
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $output
}

# Adds buffers ahead of whichever tree is early, one at a time, until the
# blocks' registers and the top's are clocked within the tolerance, on
# estimated wires. A stage that overshoots by more than the gap it closed
# is taken out again. top_net feeds the top's own tree, apart from the
# kept instances, and block_net the blocks' tree.
proc balance_block_clocks {top_net keep block_net block_pins block_latency_ps clock corner master tolerance_ps} {
    set step 0
    set last_gap ""
    set last_stage ""
    while {1} {
        estimate_parasitics -placement
        set gap [block_clock_gap $clock $corner $block_pins $block_latency_ps]

        if {abs($gap) <= $tolerance_ps} {
            break
        }
        if {$last_gap ne "" && $gap * $last_gap < 0} {
            if {abs($gap) > abs($last_gap)} {
                utl::info FLW 78 "Took [$last_stage getName] out again."
                remove_clock_delay_stage $last_stage
            }
            break
        }
        if {$step >= 12} {
            utl::warn FLW 76 [format "Clock trees still %.0f ps apart after %d stages." $gap $step]
            break
        }
        if {$gap > 0} {
            set last_stage [clock_delay_stage top_clock_delay_$step $master $top_net $keep]
            set top_net [[$last_stage findITerm Y] getNet]
        } else {
            set last_stage [clock_delay_stage block_clock_delay_$step $master $block_net {}]
            set block_net [[$last_stage findITerm Y] getNet]
        }
        set last_gap $gap
        incr step
    }
    estimate_parasitics -placement
}

# Gap and rebalance with a level's settings (block_clock_* in its setup)
proc level_block_clock_gap {} {
    global block_clock_port block_clock_corner block_clock_latency
    return [block_clock_gap $block_clock_port $block_clock_corner \
        [block_clock_pins $block_clock_port] \
        [block_mean_latency $block_clock_latency $block_clock_port]]
}

# The last balance, on extracted wires (weigh_hold 1), weighs the gap at
# the level's hold corner too (block_clock_hold_*), where one is given.
proc level_rebalance_block_clocks {prefix {weigh_hold 0}} {
    global block_clock_port block_clock_corner block_clock_latency block_clock_tolerance
    global block_clock_hold_corner block_clock_hold_latency
    set corners [list $block_clock_corner \
        [block_mean_latency $block_clock_latency $block_clock_port]]
    if {$weigh_hold && [info exists block_clock_hold_corner]} {
        lappend corners $block_clock_hold_corner \
            [block_mean_latency $block_clock_hold_latency $block_clock_port]
    }
    return [rebalance_block_clocks $block_clock_port block_clock \
        [block_clock_pins $block_clock_port] $corners \
        $block_clock_port $block_clock_tolerance $prefix]
}

# Rebalances the trees of a routed level on its extracted parasitics,
# which a new stage's nets do not have yet. The count of stages follows
# from the gap and from the mean delay of the stages already in the
# chain, and all go in at once ahead of whichever side is early. The
# top's chain ends at its last stage, or at the clock port, whose kept
# loads are the blocks' tree. The blocks' tree starts at the input of its
# first branch buffer. New stages take the chain's master. Returns the
# stages added.
#
# corners holds {corner block_latency_ps} pairs. The gap is taken at each,
# and the count of stages, ahead of the top's registers or of the blocks,
# is the one that leaves the largest gap at any of them smallest. The
# blocks' tree runs on long wires, whose delay changes less between
# corners than that of the top's chain of delay stages: in run clean-11 a
# stage that the second round added for a gap of -12 ps at SS left the
# blocks' registers 9.6 ps after the top's at SS and 18.0 ps after them
# at FF, where hold into u_simd1 then failed.
proc rebalance_block_clocks {port block_root block_pins corners clock tolerance_ps prefix} {
    set block [ord::get_db_block]
    set gaps {}
    foreach {corner block_latency_ps} $corners {
        dict set gaps $corner [block_clock_gap $clock $corner $block_pins $block_latency_ps]
    }
    set worst [tcl::mathfunc::max {*}[lmap gap [dict values $gaps] {expr {abs($gap)}}]]
    if {$worst <= $tolerance_ps} {
        return {}
    }

    # The top's chain, followed from the clock port
    set net [[$block findBTerm $port] getNet]
    set keep {}
    foreach iterm [$net getITerms] {
        if {[string match block_clock* [[$iterm getInst] getName]]} {
            lappend keep [[$iterm getInst] getName]
        }
    }
    set chain {}
    while {1} {
        set next {}
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal] && [string match top_clock_delay_* [[$iterm getInst] getName]]} {
                set next [$iterm getInst]
            }
        }
        if {$next eq ""} {
            break
        }
        lappend chain $next
        set net [[$next findITerm Y] getNet]
        set keep {}
    }
    set top_net $net

    # Mean delay of one stage of the chain, at each corner
    if {![llength $chain]} {
        utl::error FLW 81 "No top delay stage to measure a stage's delay on."
    }
    set stage_delays {}
    dict for {corner gap} $gaps {
        set total 0.0
        foreach inst $chain {
            set input [clock_pin_latency [$inst getName]/A $clock $corner]
            set output [clock_pin_latency [$inst getName]/Y $clock $corner]
            set total [expr {$total + $output - $input}]
        }
        dict set stage_delays $corner [expr {$total / [llength $chain]}]
    }

    # Stages ahead of the top's registers close a positive gap, and stages
    # ahead of the blocks a negative one. With one corner the count is the
    # gap over a stage's delay, rounded. With more, the fewest stages win
    # a tie.
    set master [[[lindex $chain 0] getMaster] getName]
    set first_corner [lindex [dict keys $gaps] 0]
    set first_gap [dict get $gaps $first_corner]
    set first_delay [dict get $stage_delays $first_corner]
    if {[dict size $gaps] == 1} {
        set best_shift [expr {($first_gap > 0 ? 1 : -1) * int(round(abs($first_gap) / $first_delay))}]
        set best_worst [expr {abs($first_gap - $best_shift * $first_delay)}]
    } else {
        set reach [expr {int(ceil($worst / $first_delay)) + 1}]
        set best_shift 0
        set best_worst $worst
        for {set shift [expr {-$reach}]} {$shift <= $reach} {incr shift} {
            set left 0.0
            dict for {corner gap} $gaps {
                set left [expr {max($left, abs($gap - $shift * [dict get $stage_delays $corner]))}]
            }
            if {$left < $best_worst - 0.05
                || ($left < $best_worst + 0.05 && abs($shift) < abs($best_shift))} {
                set best_shift $shift
                set best_worst $left
            }
        }
    }
    set count [expr {abs($best_shift)}]
    set report {}
    dict for {corner gap} $gaps {
        lappend report [format "%.0f ps at %s, stage %.1f ps" $gap $corner [dict get $stage_delays $corner]]
    }
    utl::info FLW 82 [format "Trees apart by %s: %d stages ahead of the %s leave at most %.0f ps." \
        [join $report "; "] $count [expr {$best_shift > 0 ? "top's registers" : "blocks"}] $best_worst]

    set added {}
    set block_net [input_net [$block findInst $block_root]]
    for {set index 0} {$index < $count} {incr index} {
        if {$best_shift > 0} {
            set stage [clock_delay_stage top_clock_delay_${prefix}_$index $master $top_net $keep]
            set top_net [[$stage findITerm Y] getNet]
            set keep {}
        } else {
            set stage [clock_delay_stage block_clock_delay_${prefix}_$index $master $block_net {}]
            set block_net [[$stage findITerm Y] getNet]
        }
        lappend added $stage
    }
    return $added
}

# ----------------------------------------------------------------------
# Port register leaves
# ----------------------------------------------------------------------
# Port budgets count from the mean clock arrival of all registers, so a
# register on a port path that is clocked far from that mean spends the
# difference out of its budget. The tree builder balances the gated
# subtrees against the free tree only roughly: in run simd-route-2 the
# port registers of the drain and launch data sat up to 23 ps early and
# the free leaves of the workgroup queue and reset register 29 ps late.

# Clock pins of the flops on port paths, which ports reach or which
# reach ports through logic alone. Scan ports are left out, because the
# functional mode holds them.
proc port_register_clock_pins {} {
    set inputs {}
    foreach port [all_inputs -no_clocks] {
        if {![string match scan_* [get_name $port]]} {
            lappend inputs $port
        }
    }
    set outputs {}
    foreach port [all_outputs] {
        if {![string match scan_* [get_name $port]]} {
            lappend outputs $port
        }
    }
    set clock_pins {}
    foreach pin [concat [get_fanout -from $inputs -endpoints_only -flat] \
                        [get_fanin -to $outputs -startpoints_only -flat]] {
        set db_pin [sta::sta_to_db_pin $pin]
        if {$db_pin eq "NULL" || [$db_pin getInst] eq "NULL"} {
            continue
        }
        set inst [$db_pin getInst]
        if {![regexp {^(SDF|DFF)} [[$inst getMaster] getName]]} {
            continue
        }
        dict set clock_pins [$inst getName]/CLK [$inst findITerm CLK]
    }
    return $clock_pins
}

proc clock_pin_arrival {name} {
    return [expr {[get_property [get_pins $name] arrival_max_rise]}]
}

# The clock gate that a clock pin hangs below, or NULL on the free tree
proc clock_gate_above {iterm} {
    set net [$iterm getNet]
    while {$net ne "NULL"} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            return NULL
        }
        set inst [$driver getInst]
        if {[string match ICG* [[$inst getMaster] getName]]} {
            return $inst
        }
        set net [input_net $inst]
    }
    return NULL
}

# One more buffer ahead of an instance's clock pin, beside it
proc clock_pin_delay_stage {name master iterm} {
    set net [$iterm getNet]
    lassign [[$iterm getInst] getLocation] x y
    set output [clock_buffer_at $name $master [ord::dbu_to_microns $x] [ord::dbu_to_microns $y] $net]
    $iterm disconnect
    $iterm connect $output
}

# Clock pins of every flop that a clock reaches
proc register_clock_pins {} {
    set pins {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[regexp {^(SDF|DFF)} [[$inst getMaster] getName]]
            && [[$inst findITerm CLK] getNet] ne "NULL"} {
            lappend pins [$inst getName]/CLK
        }
    }
    return $pins
}

# Offsets in ps of the port registers from the mean arrival of all
# registers, as a dict from clock pin to offset. Logs their range.
proc port_register_offsets {port_pins stage} {
    set all_pins [register_clock_pins]
    set mean [expr {[::tcl::mathop::+ {*}[lmap pin $all_pins {clock_pin_arrival $pin}]] / [llength $all_pins]}]
    set offsets {}
    dict for {name iterm} $port_pins {
        dict set offsets $name [expr {[clock_pin_arrival $name] - $mean}]
    }
    set values [dict values $offsets]
    utl::info FLW 86 [format "%s: %d port registers %.1f to %.1f ps from the mean of %d registers (%.0f ps)." \
        $stage [llength $values] [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] \
        [llength $all_pins] $mean]
    return $offsets
}

# Moves one leaf toward the mean: a delay stage ahead of its buffer when
# early, its buffer fed from one buffer nearer the root when late. Returns
# stage, raised or nothing.
proc level_leaf {leaf offset tolerance_ps master name} {
    if {$offset < -$tolerance_ps} {
        clock_pin_delay_stage $name $master [$leaf findITerm A]
        return stage
    }
    if {$offset > $tolerance_ps} {
        set parent [[input_net $leaf] getFirstOutput]
        if {$parent ne "NULL" && [regexp {^BUF} [[[$parent getInst] getMaster] getName]]} {
            [$leaf findITerm A] disconnect
            [$leaf findITerm A] connect [input_net [$parent getInst]]
            return raised
        }
    }
    return ""
}

# level_leaf on every leaf net of a dict from net name to the offsets of
# its port registers. Delay stages are numbered from index. Returns the
# stages added and the leaves raised.
proc level_leaves {leaves tolerance_ps master index} {
    set block [ord::get_db_block]
    set stages 0
    set raised 0
    dict for {net_name values} $leaves {
        set offset [expr {[::tcl::mathop::+ {*}$values] / [llength $values]}]
        set leaf [[[$block findNet $net_name] getFirstOutput] getInst]
        set name port_clock_delay_[expr {$index + $stages}]
        switch [level_leaf $leaf $offset $tolerance_ps $master $name] {
            stage  { incr stages }
            raised { incr raised }
        }
    }
    return [list $stages $raised]
}

# Brings the port registers toward the mean arrival of all registers, in
# two passes. First, a clock gate whose port registers are early by more
# than the tolerance on average gets a delay stage ahead of its clock pin,
# which moves its whole subtree and keeps it balanced inside. On the free
# tree, a leaf whose port registers are late by more than the tolerance
# is fed from one buffer nearer the root, and an early one gets a delay
# stage. The second pass does the same for every leaf, below the gates
# too, against the new mean. Needs the propagated clock and estimated
# parasitics.
proc level_port_registers {tolerance_ps master} {
    set block [ord::get_db_block]
    set port_pins [port_register_clock_pins]

    estimate_parasitics -placement
    set offsets [port_register_offsets $port_pins before]
    set gates {}
    set leaves {}
    dict for {name iterm} $port_pins {
        set gate [clock_gate_above $iterm]
        if {$gate ne "NULL"} {
            dict lappend gates [$gate getName] [dict get $offsets $name]
        } else {
            dict lappend leaves [[$iterm getNet] getName] [dict get $offsets $name]
        }
    }

    set stages 0
    set raised 0
    dict for {gate_name values} $gates {
        set offset [expr {[::tcl::mathop::+ {*}$values] / [llength $values]}]
        if {$offset < -$tolerance_ps} {
            set gate [$block findInst $gate_name]
            clock_pin_delay_stage port_clock_delay_$stages $master [$gate findITerm CLK]
            incr stages
        }
    }
    lassign [level_leaves $leaves $tolerance_ps $master $stages] added moved
    incr stages $added
    incr raised $moved

    # Second pass, leaf by leaf below the gates too
    estimate_parasitics -placement
    set offsets [port_register_offsets $port_pins gates]
    set leaves {}
    dict for {name iterm} $port_pins {
        dict lappend leaves [[$iterm getNet] getName] [dict get $offsets $name]
    }
    lassign [level_leaves $leaves $tolerance_ps $master $stages] added moved
    incr stages $added
    incr raised $moved

    estimate_parasitics -placement
    port_register_offsets $port_pins after
    utl::info FLW 85 "Port registers: $stages delay stages, $raised leaves fed one stage earlier."
}

# Half-perimeter in um of points whose last two elements are x and y
proc points_span {points} {
    set xs [lmap point $points {lindex $point end-1}]
    set ys [lmap point $points {lindex $point end}]
    return [ord::dbu_to_microns [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]
        + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]]
}

# Register leaves whose sinks and leaf buffer spread over more than span
# um, as {net leaf sinks axis}, each sink {iterm x y}, sorted along the
# wider side. The tree builder's dummy loads (buffers and inverters that
# drive nothing) stay on the leaf and are not counted.
proc wide_register_leaves {span} {
    set wide {}
    foreach net [[ord::get_db_block] getNets] {
        set driver [$net getFirstOutput]
        if {[$net getSigType] ne "CLOCK" || $driver eq "NULL"
            || ![regexp {^BUF} [[[$driver getInst] getMaster] getName]]} {
            continue
        }
        set sinks {}
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[regexp {^(BUF|INV)} $master] && [[$inst findITerm Y] getNet] eq "NULL"} {
                continue
            }
            if {[[$iterm getMTerm] getName] ne "CLK" || ![regexp {^(SDF|DFF)} $master]} {
                set sinks {}
                break
            }
            lassign [$iterm getAvgXY] found x y
            lappend sinks [list $iterm $x $y]
        }
        if {![llength $sinks]} {
            continue
        }
        lassign [$driver getAvgXY] found x y
        if {[points_span [concat $sinks [list [list $x $y]]]] > $span} {
            set xs [lmap sink $sinks {lindex $sink 1}]
            set ys [lmap sink $sinks {lindex $sink 2}]
            set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
            set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
            set axis [expr {$width >= $height ? 1 : 2}]
            lappend wide [list $net [$driver getInst] [lsort -integer -index $axis $sinks] $axis]
        }
    }
    return $wide
}

# Flops that the tree builder clocked straight from a branch net, more
# than distance um from its buffer, as {inst net} pairs. Lone spare flops
# end up there, and their clock pins then miss the slew limit.
proc branch_flops {distance_um} {
    set limit [ord::microns_to_dbu $distance_um]
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![regexp {^(SDF|DFF)} [[$inst getMaster] getName]]} {
            continue
        }
        set net [[$inst findITerm CLK] getNet]
        if {$net eq "NULL" || [$net getFirstOutput] eq "NULL"} {
            continue
        }
        set driver [[$net getFirstOutput] getInst]
        set branch 0
        foreach iterm [$net getITerms] {
            set load [$iterm getInst]
            if {[$iterm isInputSignal] && [regexp {^BUF} [[$load getMaster] getName]]
                && [[$load findITerm Y] getNet] ne "NULL"} {
                set branch 1
                break
            }
        }
        lassign [$inst getLocation] x y
        lassign [$driver getLocation] driver_x driver_y
        if {$branch && abs($x - $driver_x) + abs($y - $driver_y) > $limit} {
            lappend found [list $inst $net]
        }
    }
    return $found
}

# Hangs each of those flops on a copy of the nearest register leaf buffer
# below the same clock port or gate, placed beside it, as the SRAMs are
proc rehang_branch_flops {flops {reach 0}} {
    set detached {}
    foreach entry $flops {
        lassign $entry inst net
        set root $net
        while {[$root getFirstOutput] ne "NULL"} {
            set driver [[$root getFirstOutput] getInst]
            if {![regexp {^(BUF|INV|CKINV)} [[$driver getMaster] getName]]} {
                break
            }
            set root [input_net $driver]
        }
        [$inst findITerm CLK] disconnect
        lappend detached [list $inst CLK $root]
    }
    attach_macro_clocks $detached 0 branch_flop_clock $reach
}

# Mends every register leaf that spreads over more than span um with its
# leaf buffer. A leaf whose registers lie close together gets its buffer
# moved to their middle. Otherwise it is split at the widest gap between
# its registers, along the wider side: the buffer moves to the middle of
# one part, and a copy on the same input drives the other. The tree
# builder left single registers up to 85 um from the rest of their leaf,
# and a leaf buffer up to 82 um from its registers, whose clock-pin slew
# at TT then went over 60 ps. Parts still too wide are mended again, up to
# three times.
proc split_wide_leaves {span} {
    set block [ord::get_db_block]
    set split 0
    set moved 0
    for {set pass 0} {$pass < 3} {incr pass} {
        set wide [wide_register_leaves $span]
        if {![llength $wide]} {
            break
        }
        foreach entry $wide {
            lassign $entry net leaf sinks axis
            set parts [list $sinks]
            set buffers [list $leaf]
            if {[points_span $sinks] > $span} {
                set cut 1
                set widest -1
                for {set index 1} {$index < [llength $sinks]} {incr index} {
                    set gap [expr {[lindex $sinks $index $axis] - [lindex $sinks [expr {$index - 1}] $axis]}]
                    if {$gap > $widest} {
                        set widest $gap
                        set cut $index
                    }
                }

                set name [$leaf getName]_split_$split
                set copy [odb::dbInst_create $block [$leaf getMaster] $name]
                set copy_net [odb::dbNet_create $block ${name}_net]
                $copy_net setSigType CLOCK
                [$copy findITerm A] connect [input_net $leaf]
                [$copy findITerm Y] connect $copy_net
                foreach sink [lrange $sinks $cut end] {
                    set iterm [lindex $sink 0]
                    $iterm disconnect
                    $iterm connect $copy_net
                }
                set parts [list [lrange $sinks 0 [expr {$cut - 1}]] [lrange $sinks $cut end]]
                lappend buffers $copy
                incr split
            } else {
                incr moved
            }
            foreach buffer $buffers part $parts {
                set x [expr {[::tcl::mathop::+ {*}[lmap sink $part {lindex $sink 1}]] / [llength $part]}]
                set y [expr {[::tcl::mathop::+ {*}[lmap sink $part {lindex $sink 2}]] / [llength $part]}]
                $buffer setLocation $x $y
                $buffer setPlacementStatus PLACED
            }

            # Dummy loads go with the leaf buffer
            foreach iterm [$net getITerms] {
                set inst [$iterm getInst]
                if {[$iterm isInputSignal] && [regexp {^(BUF|INV)} [[$inst getMaster] getName]]
                    && [[$inst findITerm Y] getNet] eq "NULL"} {
                    $inst setLocation {*}[$leaf getLocation]
                    $inst setPlacementStatus PLACED
                }
            }
        }
    }
    utl::info FLW 77 "Split $split register leaves and moved $moved leaf buffers, for a span of $span um."
}

# ----------------------------------------------------------------------
# Global-route capacity
# ----------------------------------------------------------------------
# With no adjustment the partition used 17% of M2 and 5% of M5 overall,
# but M2 was full in the dense clusters of the north and south bands and
# M3 at the mouths of the staging channels. Half of M2 is held back so
# that short connections move to M3 and M4, and little of the upper
# layers, which have room for the longer ones.
proc set_layer_adjustments {top_layer} {
    set adjustments {M2 0.5 M3 0.3 M4 0.2}
    set tech [ord::get_db_tech]
    set top_level [[$tech findLayer $top_layer] getRoutingLevel]
    for {set level 2} {$level <= $top_level} {incr level} {
        set layer [[$tech findRoutingLayer $level] getName]
        set adjustment [expr {[dict exists $adjustments $layer] ? [dict get $adjustments $layer] : 0.1}]
        set_global_routing_layer_adjustment $layer $adjustment
    }
}

# Detailed route, stopping on any marker that the router leaves
# With a resume path (finishing rounds), a stop on a pin ends the session
# once that pin's nets are unrouted: the database is written to
# RESUME.odb, the pins stopped on so far to RESUME.pins, and the session
# exits with status 3, so that the router runs again in a fresh session
# (RESUME=1). In runs clean-6 and clean-8 the top's router, run again in
# the session that had stopped, ended with the markers that stood at the
# stop, 197 of them in clean-8, unchanged through 64 passes.
proc route_detailed {drc_report {resume ""}} {
    set stopped {}
    if {$resume ne "" && [file exists $resume.pins]} {
        set channel [open $resume.pins]
        set stopped [split [string trim [read $channel]] "\n"]
        close $channel
    }
    for {set attempt [expr {[llength $stopped] + 1}]} {1} {incr attempt} {
        set failed [catch {tee -variable ::route_log [list detailed_route -output_drc $drc_report -verbose 1]} message]
        if {!$failed} {
            # A run that follows a stop starts from the wires that the stop
            # left half repaired. At the top of run clean-6 such a run ended
            # with 191 markers around the stop, so it gets one more run.
            set markers [drc_markers $drc_report]
            if {$markers > 0 && [llength $stopped] > 0 && $attempt < 4} {
                utl::warn FLW 89 "$markers routing markers left after a stop on a pin, the router runs once more."
                continue
            }
            break
        }
        if {$attempt >= 4 || ![regexp {Pin (\S+) does not have access point} $::route_log -> pin]} {
            error $message
        }
        set inst [[ord::get_db_block] findInst [file dirname $pin]]
        if {$inst eq "NULL"} {
            error $message
        }
        if {$pin in $stopped} {
            # The same pin again: its neighbours take its access, so the
            # instance gets room beside it and everything moved is routed
            # again
            move_from_neighbours $inst
        } else {
            # A pin without access point (DRT-1231): its instance's nets
            # are routed again from scratch, and the router runs once more
            foreach net [dict values [instance_nets $inst]] {
                if {[$net getWire] ne "NULL"} {
                    odb::dbWire_destroy [$net getWire]
                }
            }
            utl::warn FLW 79 "No access point on $pin, its instance's nets are routed again."
        }
        lappend stopped $pin
        if {$resume ne ""} {
            write_db $resume.odb
            set channel [open $resume.pins w]
            puts $channel [join $stopped "\n"]
            close $channel
            utl::warn FLW 131 "The router stopped on $pin; it runs again in a fresh session from $resume.odb."
            exit 3
        }
    }
    if {$resume ne ""} {
        file delete $resume.odb $resume.pins
    }

    set markers [drc_markers $drc_report]
    if {$markers > 0} {
        write_db [file rootname $drc_report]_markers.odb
        utl::error FLW 66 "$markers routing markers left, see $drc_report."
    }
    utl::info FLW 67 "Detailed route left no markers."
}

# Markers in a detailed router's report, 0 where it wrote none
proc drc_markers {drc_report} {
    if {![file exists $drc_report]} {
        return 0
    }
    set channel [open $drc_report]
    set markers [regexp -all -line {^\s*violation type:} [read $channel]]
    close $channel
    return $markers
}

# Pads an instance by two sites on each side and legalizes, so that its
# neighbours or the instance itself move, and routes every moved
# instance's nets again in an incremental global route round
proc move_from_neighbours {inst} {
    set before [placement_snapshot]
    set name [$inst getName]
    global_route -start_incremental
    # The padding command finds instances by pattern, which the brackets
    # of a bus register's name defeat, so the database instance is padded.
    # The legalizer leaves a legal cell where it stands and places no
    # unplaced one, so the instance is first set two sites to the right,
    # over its neighbour, and goes to the nearest room its padding finds.
    set site [[lindex [[ord::get_db_block] getRows] 0] getSite]
    lassign [$inst getLocation] x y
    dpl::set_padding_inst $inst 2 2
    $inst setLocation [expr {$x + 2 * [$site getWidth]}] $y
    detailed_placement
    dpl::set_padding_inst $inst 0 0
    check_placement -verbose
    dict unset before $name
    unroute_changed $before
    global_route -end_incremental -allow_congestion
    utl::warn FLW 90 "No access point on $name twice, it was given two sites of room on each side and its nets and those of the cells that moved are routed again."
}

# ----------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------
# Extracts the routed wires and reads the result into every corner. The
# kit has one set of extraction rules, so both corners take the same SPEF.
proc extract_routed {spef} {
    global kit_dir backend_corners sdc_file
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $kit_dir/rcx_patterns.rules
    write_spef $spef
    foreach corner $backend_corners {
        read_spef -corner $corner $spef
    }
    read_constraints $sdc_file
}

# ----------------------------------------------------------------------
# Repair after detailed route
# ----------------------------------------------------------------------
# Master and location of every instance, to find what a repair changed
proc placement_snapshot {} {
    set snapshot {}
    foreach inst [[ord::get_db_block] getInsts] {
        dict set snapshot [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
    }
    return $snapshot
}

# Signal nets on an instance, as a dict by name
proc instance_nets {inst} {
    set nets {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
            dict set nets [$net getName] $net
        }
    }
    return $nets
}

# Removes the wires of every signal net on an instance that is new, moved
# or resized since the snapshot, so that the incremental global route and
# the detailed router route those nets again. With a reach in um, the
# nets of every instance within that distance of a changed one go too:
# at the top, the detailed router stopped on a neighbour's pin whose
# access the changed cells had taken (DRT-1231).
proc unroute_changed {snapshot {reach 0}} {
    set block [ord::get_db_block]
    set nets {}
    set changed {}
    foreach inst [$block getInsts] {
        set state [list [[$inst getMaster] getName] [$inst getLocation]]
        set name [$inst getName]
        if {[dict exists $snapshot $name] && [dict get $snapshot $name] eq $state} {
            continue
        }
        lappend changed $inst
        set nets [dict merge $nets [instance_nets $inst]]
    }

    set neighbours 0
    if {$reach > 0} {
        set margin [ord::microns_to_dbu $reach]
        set bin [ord::microns_to_dbu 10]
        set bins {}
        foreach inst [$block getInsts] {
            set box [$inst getBBox]
            dict lappend bins [expr {[$box xMin] / $bin}],[expr {[$box yMin] / $bin}] $inst
        }
        set near {}
        foreach inst $changed {
            set box [$inst getBBox]
            set x0 [expr {[$box xMin] - $margin}]
            set y0 [expr {[$box yMin] - $margin}]
            set x1 [expr {[$box xMax] + $margin}]
            set y1 [expr {[$box yMax] + $margin}]
            for {set bx [expr {$x0 / $bin - 1}]} {$bx <= $x1 / $bin} {incr bx} {
                for {set by [expr {$y0 / $bin - 1}]} {$by <= $y1 / $bin} {incr by} {
                    if {![dict exists $bins $bx,$by]} {
                        continue
                    }
                    foreach other [dict get $bins $bx,$by] {
                        set other_box [$other getBBox]
                        if {[$other_box xMax] >= $x0 && [$other_box xMin] <= $x1
                            && [$other_box yMax] >= $y0 && [$other_box yMin] <= $y1} {
                            dict set near [$other getName] $other
                        }
                    }
                }
            }
        }
        foreach other [dict values $near] {
            set nets [dict merge $nets [instance_nets $other]]
        }
        set neighbours [expr {[dict size $near] - [llength $changed]}]
    }

    foreach net [dict values $nets] {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    utl::info FLW 69 "[llength $changed] instances changed, $neighbours neighbours,\
        [dict size $nets] nets to route again."
}

# ----------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------
proc slack_ns {corner side} {
    return [expr {[sta::worst_slack_scene [sta::find_scene $corner] $side] * 1e9}]
}

proc tns_ns {corner side} {
    return [expr {[sta::total_negative_slack_scene_cmd [sta::find_scene $corner] $side] * 1e9}]
}

# Setup at SS, hold at both corners, skew, electrical checks and the
# worst setup endpoints, with one summary line in the log
proc report_backend_timing {stage} {
    global build_dir
    set report $build_dir/reports/${stage}_timing.rpt

    set summary [format "%s: setup SS WNS %.3f TNS %.3f, hold FF WNS %.3f TNS %.3f, hold SS WNS %.3f ns" \
        $stage [slack_ns SS max] [tns_ns SS max] [slack_ns FF min] [tns_ns FF min] [slack_ns SS min]]

    set channel [open $report w]
    puts $channel $summary
    close $channel
    report_checks -path_delay max -scenes SS -group_path_count 10 -endpoint_path_count 1 \
        -fields {slew cap fanout} -digits 3 >> $report
    report_checks -path_delay min -scenes FF -group_path_count 10 -endpoint_path_count 1 \
        -fields {slew cap fanout} -digits 3 >> $report
    report_checks -path_delay min -scenes SS -group_path_count 3 -endpoint_path_count 1 \
        -digits 3 >> $report
    report_clock_skew -setup -digits 3 >> $report
    report_clock_skew -hold -digits 3 >> $report
    report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report

    report_worst_paths $build_dir/reports/${stage}_paths.rpt 20
    utl::info FLW 63 $summary
}

# Cells other than fill and taps, and their area
proc report_cell_count {stage} {
    set cells 0
    set area 0.0
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$master isFiller]
            || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
            continue
        }
        incr cells
        set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
    }
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    utl::info FLW 64 [format "%s: %d cells, %.0f um2 without fill, taps and macros" \
        $stage $cells [expr {$area / $dbu / $dbu}]]
}
