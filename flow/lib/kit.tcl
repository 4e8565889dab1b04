# ======================================================================
# kit.tcl
# ASAP7 views, corners and wire parasitics
# ======================================================================

set kit_dir      $::env(FLOW_HOME)/platforms/asap7
set kit_lib_dir  $kit_dir/lib/NLDM
set kit_site     asap7sc7p5t

# Cells that no repair may use. The weak xp cells and DFFHQx4 have no
# place in the netlist, and scan flops and clock gates are only inserted
# on purpose.
set kit_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}

# Cell name suffix of a Vt flavour
proc vt_tag {vt} {
    return [string map {SLVT SL LVT L RVT R} $vt]
}

# Taps of the first Vt, which also gives the flops
proc kit_tap_cell {vt_list} {
    return TAPCELL_ASAP7_75t_[vt_tag [lindex $vt_list 0]]
}

# ----------------------------------------------------------------------
# Physical views
# ----------------------------------------------------------------------
proc read_kit_lef {vt_list macro_lefs} {
    global kit_dir

    read_lef $kit_dir/lef/asap7_tech_1x_201209.lef
    foreach vt $vt_list {
        read_lef $kit_dir/lef/asap7sc7p5t_28_[vt_tag $vt]_1x_220121a.lef
    }
    foreach lef $macro_lefs {
        read_lef $lef
    }
}

proc kit_site_object {} {
    global kit_site
    foreach lib [[ord::get_db] getLibs] {
        set site [$lib findSite $kit_site]
        if {$site ne "NULL"} {
            return $site
        }
    }
    utl::error FLW 4 "Site $kit_site is not in the LEF."
}

proc kit_macro_lef {master} {
    global kit_dir
    return $kit_dir/lef/$master.lef
}

# ----------------------------------------------------------------------
# Timing views
# ----------------------------------------------------------------------
# Corners are named as the kit's Liberty files end (SS, TT, FF). The
# fakeram views are typical only and serve every corner, and the SDC
# derates them.
proc kit_cell_libs {corner vt_list} {
    global kit_lib_dir

    set libs {}
    foreach vt $vt_list {
        lappend libs \
            $kit_lib_dir/asap7sc7p5t_AO_${vt}_${corner}_nldm_211120.lib.gz \
            $kit_lib_dir/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz \
            $kit_lib_dir/asap7sc7p5t_OA_${vt}_${corner}_nldm_211120.lib.gz \
            $kit_lib_dir/asap7sc7p5t_SIMPLE_${vt}_${corner}_nldm_211120.lib.gz \
            $kit_lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
    }
    return $libs
}

# Each entry of block_libs is {corner file}, for hardened blocks.
proc read_kit_liberty {corners vt_list macros {block_libs {}}} {
    global kit_lib_dir

    if {[llength $corners] > 1} {
        define_corners {*}$corners
    }

    foreach corner $corners {
        set corner_args {}
        if {[llength $corners] > 1} {
            set corner_args [list -corner $corner]
        }
        foreach lib [kit_cell_libs $corner $vt_list] {
            read_liberty {*}$corner_args $lib
        }
        foreach macro $macros {
            read_liberty {*}$corner_args $kit_lib_dir/$macro.lib
        }
        foreach entry $block_libs {
            lassign $entry lib_corner lib
            if {$lib_corner eq $corner} {
                read_liberty {*}$corner_args $lib
            }
        }
    }
}

# ----------------------------------------------------------------------
# Grids
# ----------------------------------------------------------------------
proc snap_down {value grid} {
    return [expr {floor($value / $grid + 1e-6) * $grid}]
}

proc snap_up {value grid} {
    return [expr {ceil($value / $grid - 1e-6) * $grid}]
}

# ----------------------------------------------------------------------
# Tracks and parasitics
# ----------------------------------------------------------------------
proc make_kit_tracks {} {
    global kit_dir
    source $kit_dir/openRoad/make_tracks.tcl
}

proc set_kit_rc {} {
    global kit_dir
    source $kit_dir/setRC.tcl
}
