# ======================================================================
# regions.tcl
# Placement regions for port registers
# ======================================================================

# Holds the flops that drive the given nets, with the inverter or buffer
# between (the scan flops have only QN), in an inclusive region. The box
# is {x0 y0 x1 y1} in um. Returns the number of flops held.
proc hold_registers {name box nets} {
    set block [ord::get_db_block]
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

    set region [odb::dbRegion_create $block $name]
    $region setRegionType INCLUSIVE
    lassign [lmap value $box {expr {round($value * $dbu)}}] x0 y0 x1 y1
    odb::dbBox_create $region $x0 $y0 $x1 $y1
    set group [odb::dbGroup_create $region $name]

    set flops 0
    foreach net $nets {
        set path {}
        set driver [$net getFirstOutput]
        while {$driver ne "NULL" && [llength $path] < 4} {
            set inst [$driver getInst]
            lappend path $inst
            set master [[$inst getMaster] getName]
            if {[string match SDFH* $master]} {
                foreach member $path {
                    $group addInst $member
                }
                incr flops
                break
            }
            if {![regexp {^(INV|BUF)} $master]} {
                break
            }
            set driver [[[$inst findITerm A] getNet] getFirstOutput]
        }
    }
    utl::info FLW 50 "$name holds $flops registers."
    return $flops
}
