# ======================================================================
# spares.tcl
# Spare gates and flops for metal-only changes
# ======================================================================

# ----------------------------------------------------------------------
# Spare cell groups
# ----------------------------------------------------------------------
# A group is a few gates and one scan flop around one tie cell, which
# drives every spare input of the group. The gates carry no function and
# keep dont_touch, so that repair neither sizes nor removes them. The flop
# is clocked from a clock port like any register, so that a later change
# needs no new clock wiring, and stays free of dont_touch, which the tree
# builder refuses (ODB-0370). Its QN is open and it is on no scan chain.
proc spare_master {name} {
    global vt_list
    set master [[ord::get_db] findMaster ${name}_ASAP7_75t_[vt_tag [lindex $vt_list 0]]]
    if {$master eq "NULL"} {
        utl::error FLW 90 "No master for spare cell $name."
    }
    return $master
}

proc add_spare_group {index mix clock x y} {
    set block [ord::get_db_block]

    set clock_port [$block findBTerm $clock]
    if {$clock_port eq "NULL"} {
        utl::error FLW 91 "Spare group $index: no clock port $clock."
    }
    set clock_net [$clock_port getNet]

    set tie [odb::dbInst_create $block [spare_master TIELOx1] spare_${index}_tie]
    set tie_net [odb::dbNet_create $block spare_${index}_low]
    [$tie findITerm L] connect $tie_net
    set cells [list $tie]

    set position 0
    foreach name $mix {
        set inst [odb::dbInst_create $block [spare_master $name] spare_${index}_$position]
        foreach iterm [$inst getITerms] {
            set mterm [$iterm getMTerm]
            if {[$mterm getSigType] ni {SIGNAL CLOCK} || [$mterm getIoType] ne "INPUT"} {
                continue
            }
            if {[$mterm getName] eq "CLK"} {
                $iterm connect $clock_net
            } else {
                $iterm connect $tie_net
            }
        }
        lappend cells $inst
        incr position
    }

    foreach inst $cells {
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
    }
    return $cells
}

# Group sites. For a module, its placed cells are split into equal
# stripes by x, and each stripe's centroid takes a group. For *, the
# groups lie on a grid over the box of the placed standard cells, each at
# the cell nearest its grid point, so that none lands on a macro.
proc module_spare_sites {module count} {
    set points {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string first "$module/" [$inst getName]] == 0 && ![[$inst getMaster] isBlock]} {
            lappend points [$inst getLocation]
        }
    }
    if {[llength $points] < $count} {
        utl::error FLW 92 "Module $module has too few placed cells for $count spare groups."
    }
    set points [lsort -integer -index 0 $points]
    set sites {}
    for {set stripe 0} {$stripe < $count} {incr stripe} {
        set first [expr {$stripe * [llength $points] / $count}]
        set last  [expr {($stripe + 1) * [llength $points] / $count - 1}]
        set sum_x 0
        set sum_y 0
        foreach point [lrange $points $first $last] {
            incr sum_x [lindex $point 0]
            incr sum_y [lindex $point 1]
        }
        set size [expr {$last - $first + 1}]
        lappend sites [list [expr {$sum_x / $size}] [expr {$sum_y / $size}]]
    }
    return $sites
}

proc grid_spare_sites {columns rows} {
    set cells {}
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {![$master isBlock] && [$master getType] eq "CORE"} {
            lappend cells [$inst getLocation]
        }
    }
    set xs [lmap cell $cells {lindex $cell 0}]
    set ys [lmap cell $cells {lindex $cell 1}]
    set x0 [tcl::mathfunc::min {*}$xs]
    set y0 [tcl::mathfunc::min {*}$ys]
    set width  [expr {[tcl::mathfunc::max {*}$xs] - $x0}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - $y0}]

    set sites {}
    for {set row 0} {$row < $rows} {incr row} {
        for {set column 0} {$column < $columns} {incr column} {
            set x [expr {$x0 + ($column + 0.5) * $width / $columns}]
            set y [expr {$y0 + ($row + 0.5) * $height / $rows}]
            set nearest {}
            set best 0
            foreach cell $cells {
                set distance [expr {abs([lindex $cell 0] - $x) + abs([lindex $cell 1] - $y)}]
                if {$nearest eq {} || $distance < $best} {
                    set nearest $cell
                    set best $distance
                }
            }
            lappend sites $nearest
        }
    }
    return $sites
}

# groups: {module count clock} entries, with * and {columns rows} for
# the grid over the rest of the level
proc place_spare_cells {groups mix} {
    set index 0
    set cells {}
    foreach group $groups {
        lassign $group module count clock
        if {$module eq "*"} {
            set sites [grid_spare_sites {*}$count]
        } else {
            set sites [module_spare_sites $module $count]
        }
        foreach site $sites {
            lappend cells {*}[add_spare_group $index $mix $clock {*}$site]
            incr index
        }
    }

    # global_connect passes over dont_touch cells, so the supplies come first
    global_connect
    foreach inst $cells {
        if {![string match SDFH* [[$inst getMaster] getName]]} {
            $inst setDoNotTouch 1
        }
    }
    utl::info FLW 93 "Placed $index spare groups, [llength $cells] cells."
}
