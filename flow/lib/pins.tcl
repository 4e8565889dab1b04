# ======================================================================
# pins.tcl
# Port ordering and pin placement along die edges
# ======================================================================

# Bits of one port, lowest index first. A scalar port gives its own name.
proc port_bits {port} {
    set block [ord::get_db_block]
    if {[$block findBTerm $port] ne "NULL"} {
        return [list $port]
    }

    set bits {}
    set prefix_length [string length "$port\["]
    foreach bterm [$block getBTerms] {
        set name [$bterm getName]
        if {[string first "$port\[" $name] == 0} {
            set index [string range $name $prefix_length end-1]
            lappend bits [list $index $name]
        }
    }
    if {$bits eq {}} {
        utl::error FLW 1 "Port $port is not in the netlist."
    }
    return [lmap bit [lsort -integer -index 0 $bits] {lindex $bit 1}]
}

# Places pins in the given order from x_start to x_end along the south or
# north die edge, evenly spread on whole tracks of a vertical layer.
proc place_edge_pins {pins edge layer x_start x_end depth} {
    set block [ord::get_db_block]
    set routing_layer [[ord::get_db_tech] findLayer $layer]
    set track_pitch [ord::dbu_to_microns [$routing_layer getPitch]]
    set width [ord::dbu_to_microns [$routing_layer getWidth]]

    set count [llength $pins]
    set tracks [expr {int(($x_end - $x_start) / $track_pitch / max($count - 1, 1))}]
    if {$tracks < 2} {
        utl::error FLW 2 "$count pins do not fit on the $edge edge between $x_start and $x_end um."
    }
    set pitch [expr {$tracks * $track_pitch}]

    set die [$block getDieArea]
    if {$edge eq "south"} {
        set y [expr {[ord::dbu_to_microns [$die yMin]] + $depth / 2.0}]
    } else {
        set y [expr {[ord::dbu_to_microns [$die yMax]] - $depth / 2.0}]
    }

    # First pin on a track, the row centred between x_start and x_end
    set track_grid [$block findTrackGrid $routing_layer]
    set track_offset [ord::dbu_to_microns [lindex [$track_grid getGridX] 0]]
    set x [expr {$x_start + (($x_end - $x_start) - ($count - 1) * $pitch) / 2.0}]
    set x [expr {$track_offset + round(($x - $track_offset) / $track_pitch) * $track_pitch}]
    foreach pin $pins {
        place_pin -pin_name $pin -layer $layer -location [list $x $y] \
            -pin_size [list $width $depth] -force_to_die_boundary
        set x [expr {$x + $pitch}]
    }
    utl::info FLW 3 "Placed $count pins on the $edge edge, $tracks $layer tracks apart."
}
