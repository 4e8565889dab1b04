# ======================================================================
# hold_census.tcl
# Census of the hold buffers of a routed level at FF
# ======================================================================
# Counts the flow's hold buffers (instances whose own name, after any
# module prefix, starts with "hold") on a level's database, groups them
# into chains by the net that feeds each chain's first buffer, and writes
# one line for each pin that a chain reaches: the driver, the pin, its
# kind (SI, SE, D, macro, port or other input), the mode whose hold check
# it serves (shift for SI and SE, func for the rest), the chain's buffers
# (on its first line only) and their delay, the early clock arrival at
# FF of the launching and capturing registers, whether they share a clock
# leaf net, the hold slack now, and that slack less the chain's delay.
#
#   LEVEL=wla_simd STAGE=6_final OUT=file.tsv openroad -exit scripts/hold_census.tcl
#
# BUILD_DIR gives the level's build folder (default build/LEVEL) and
# SPEF the parasitics (default BUILD_DIR/STAGE.spef; "none" estimates
# them from placement). The summary goes to stdout; a chain whose
# endpoint can't be timed is counted as such and fails the run.
source flow/lib/stage.tcl

# An ECO top places the ECO partition, whose views lie elsewhere
# (PARTITION_VIEWS=build/wla_simd_eco/views)
if {[info exists ::env(PARTITION_VIEWS)] && [info exists partition_views]} {
    set block_lefs [string map [list $partition_views $::env(PARTITION_VIEWS)] $block_lefs]
    set block_libs [string map [list $partition_views $::env(PARTITION_VIEWS)] $block_libs]
}

set stage [expr {[info exists ::env(STAGE)] ? $::env(STAGE) : "6_final"}]
set out   $::env(OUT)
set spef  [expr {[info exists ::env(SPEF)] ? $::env(SPEF) : "$build_dir/$stage.spef"}]

load_views {FF}
read_db $build_dir/$stage.odb
set ::clock_tree_built 1
read_constraints $sdc_file
set_kit_rc
if {$spef ne "none"} {
    read_spef $spef
} else {
    estimate_parasitics -placement
}
read_constraints $sdc_file

set block [ord::get_db_block]
set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]

# OpenSTA's names carry no escapes where the database's do
proc sta_name {name} {
    return [string map {\\ {}} $name]
}

# Hold buffers keep their module's prefix in the partition
proc is_hold {inst} {
    return [string match hold* [lindex [split [$inst getName] /] end]]
}

# The clock leaf net of a register: the net on its CLK pin
proc leaf_of {inst} {
    set clk [$inst findITerm CLK]
    if {$clk eq "NULL" || [$clk getNet] eq "NULL"} {
        return ""
    }
    return [[$clk getNet] getName]
}

# Early clock arrival (ps) at a register's CLK pin at FF, from the first
# point of its earliest path
array set arrival_cache {}
proc clock_arrival {inst} {
    global arrival_cache
    set name [$inst getName]
    if {[info exists arrival_cache($name)]} {
        return $arrival_cache($name)
    }
    set value ""
    set pin [sta::find_pin [sta_name $name/CLK]]
    if {$pin ne "NULL" && $pin ne ""} {
        set paths [find_timing_paths -from $pin -path_delay min -group_path_count 1]
        if {[llength $paths] > 0} {
            set value [get_property [lindex [get_property [lindex $paths 0] points] 0] arrival]
        }
    }
    set arrival_cache($name) $value
    return $value
}

# Chain roots: nets that feed a hold buffer and are not driven by one
set roots {}
set buffers 0
foreach inst [$block getInsts] {
    if {![is_hold $inst]} continue
    incr buffers
    set net [[$inst findITerm A] getNet]
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![is_hold [$driver getInst]]} {
        dict set roots [$net getName] $net
    }
}

# Walk each chain's tree of hold buffers to the pins it reaches. At the
# root only the hold buffers are followed, since the root's other loads
# are the path that needs no repair.
proc walk {net {root 0}} {
    set count 0
    set ends {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[is_hold $inst]} {
            incr count
            lassign [walk [[$inst findITerm Y] getNet]] sub_count sub_ends
            incr count $sub_count
            lappend ends {*}$sub_ends
        } elseif {!$root} {
            lappend ends [list iterm $iterm]
        }
    }
    if {!$root} {
        foreach bterm [$net getBTerms] {
            lappend ends [list bterm $bterm]
        }
    }
    return [list $count $ends]
}

set channel [open $out w]
puts $channel "# Hold buffer chains of $design_name, $stage, at FF; written by scripts/hold_census.tcl"
puts $channel [join {root_net driver end kind mode buffers chain_delay_ps launch_arrival_ps capture_arrival_ps arrival_difference_ps same_leaf slack_ps unbuffered_slack_ps} "\t"]

set untimed 0
set chains 0
set records {}
dict for {name net} $roots {
    incr chains
    lassign [walk $net 1] count ends
    set driver [$net getFirstOutput]
    if {$driver ne "NULL"} {
        set driver_name "[[$driver getInst] getName]/[[$driver getMTerm] getName]"
        set launch [$driver getInst]
    } else {
        set bterms [$net getBTerms]
        set driver_name [expr {[llength $bterms] ? [[lindex $bterms 0] getName] : "none"}]
        set launch ""
    }
    foreach entry $ends {
        lassign $entry type end
        if {$type eq "bterm"} {
            set end_name [$end getName]
            set kind port
            set capture ""
        } else {
            set capture [$end getInst]
            set pin_name [[$end getMTerm] getName]
            set end_name "[$capture getName]/$pin_name"
            if {[[$capture getMaster] isBlock]} {
                set kind macro
            } elseif {$pin_name eq "SI"} {
                set kind SI
            } elseif {$pin_name eq "SE"} {
                set kind SE
            } elseif {$pin_name eq "D" && [[$capture getMaster] isSequential]} {
                set kind D
            } else {
                set kind other
            }
        }
        lappend records [list $name $driver_name $launch $end_name $capture $kind $count]
        # Only the first end carries the chain's buffer count
        set count 0
    }
}

# Timed one mode at a time: SI and SE ends in the shift mode, the rest
# in the functional one. OpenSTA passes no rising edge through a clock gate whose
# SE is held at 1, so the shift mode leaves scan_en free here, as the
# partition's hold repair does, rather than holding it at 1.
# A gate input on the scan-enable tree is constant in the functional
# mode, so one that the functional mode leaves untimed is taken again in
# the shift mode.
set retry {}
foreach mode {func shift} {
    if {$mode eq "shift"} {
        unset_case_analysis [get_ports scan_en]
    } else {
        set_case_analysis 0 [get_ports scan_en]
    }
    set pass [expr {$mode eq "shift" ? [concat $records $retry] : $records}]
    set first_retry [llength $records]
    for {set index 0} {$index < [llength $pass]} {incr index} {
        set record [lindex $pass $index]
        lassign $record name driver_name launch end_name capture kind count
        set again [expr {$mode eq "shift" && $index >= $first_retry}]
        if {!$again && ($kind in {SI SE}) != ($mode eq "shift")} continue

        # Slack now, and the chain's delay from the root's driver to the end
        set slack ""
        set chain_delay ""
        if {1} {
            # A gate input is no endpoint: the worst path through it counts
            set side [expr {$kind eq "other" ? "-through" : "-to"}]
            set object [expr {$kind eq "port" ? [get_ports [sta_name $end_name]] : [sta::find_pin [sta_name $end_name]]}]
            set paths [find_timing_paths $side $object -path_delay min -group_path_count 1]
            if {[llength $paths] > 0} {
                set path [lindex $paths 0]
                set slack [get_property $path slack]
                set start_arrival ""
                set end_arrival ""
                foreach point [get_property $path points] {
                    set pin [get_property $point pin]
                    if {[get_full_name $pin] eq [sta_name $driver_name]} {
                        set start_arrival [get_property $point arrival]
                    }
                    if {[get_full_name $pin] eq [sta_name $end_name]} {
                        set end_arrival [get_property $point arrival]
                    }
                }
                if {$start_arrival ne "" && $end_arrival ne ""} {
                    set chain_delay [expr {$end_arrival - $start_arrival}]
                }
            }
        }
        if {$slack eq "" && $mode eq "func" && $kind eq "other"} {
            lappend retry $record
            continue
        }
        if {$slack eq ""} {
            incr untimed
        }

        set launch_arrival ""
        set capture_arrival ""
        set same_leaf ""
        if {$launch ne "" && [$launch findITerm CLK] ne "NULL"} {
            set launch_arrival [clock_arrival $launch]
        }
        if {$capture ne "" && [$capture findITerm CLK] ne "NULL"} {
            set capture_arrival [clock_arrival $capture]
        }
        if {$launch ne "" && $capture ne "" && [leaf_of $launch] ne "" && [leaf_of $capture] ne ""} {
            set same_leaf [expr {[leaf_of $launch] eq [leaf_of $capture]}]
        }
        set difference ""
        if {$launch_arrival ne "" && $capture_arrival ne ""} {
            set difference [format %.1f [expr {$capture_arrival - $launch_arrival}]]
        }
        set unbuffered ""
        if {$slack ne "" && $chain_delay ne ""} {
            set unbuffered [format %.1f [expr {$slack - $chain_delay}]]
        }
        foreach var {chain_delay launch_arrival capture_arrival slack} {
            if {[set $var] ne ""} {
                set $var [format %.1f [set $var]]
            }
        }
        puts $channel [join [list $name $driver_name $end_name $kind $mode $count $chain_delay \
            $launch_arrival $capture_arrival $difference $same_leaf $slack $unbuffered] "\t"]
    }
    array unset ::arrival_cache
}
close $channel
set_case_analysis 0 [get_ports scan_en]

puts [format "hold_census: %s %s: %d hold buffers in %d chains, %d ends untimed" \
    $design_name $stage $buffers $chains $untimed]
if {$untimed > 0} {
    puts "HOLD CENSUS FAIL: $untimed chain ends could not be timed"
    exit 1
}
puts "HOLD CENSUS DONE"
