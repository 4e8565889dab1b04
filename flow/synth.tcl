# ======================================================================
# synth.tcl
# Hierarchical Yosys synthesis to ASAP7 cells
# ======================================================================
yosys -import

set design   $::env(DESIGN)
set out_dir  [expr {[info exists ::env(OUT_DIR)] ? $::env(OUT_DIR) : "build/$design"}]
file mkdir $out_dir

# ----------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------
set lib_dir  $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set vt_list  [expr {[info exists ::env(SYNTH_VT)] ? $::env(SYNTH_VT) : "RVT LVT"}]

set cell_libs {}
foreach vt $vt_list {
    lappend cell_libs \
        $lib_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz \
        $lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz \
        $lib_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz \
        $lib_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz \
        $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}

# The first Vt gives every flip-flop
set flop_vt  [lindex $vt_list 0]
set flop_lib $lib_dir/asap7sc7p5t_SEQ_${flop_vt}_SS_nldm_220123.lib
set vt_tag   [string map {LVT L RVT R SLVT SL} $flop_vt]

set macro_libs {}
foreach macro {fakeram7_64x256 fakeram7_128x64 fakeram7_64x28 fakeram_32x46} {
    lappend macro_libs $lib_dir/$macro.lib
}

# Weak cells, scan flops and clock gates stay out of mapping. DFFHQx4 and
# the other flops without an SDFH twin are barred so that scan insertion can
# swap every functional flop in place.
set dont_use {}
foreach pattern {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ* DHL* DLL*} {
    lappend dont_use -dont_use $pattern
}

# ----------------------------------------------------------------------
# Read
# ----------------------------------------------------------------------
read_liberty -overwrite -setattr liberty_cell -lib {*}$cell_libs {*}$macro_libs

set files [exec python3 -c {
import json, sys
print(" ".join(json.load(open(sys.argv[1]))["files"]))
} designs/$design.json]

set slang_args [list --top $design --keep-hierarchy --ignore-assertions -j 3]
if {[info exists ::env(SYNTH_PARAMS)]} {
    foreach setting $::env(SYNTH_PARAMS) {
        lappend slang_args -G $setting
    }
}

# The partition is hardened on its own, so the top reads only its ports.
# Its RTL is left out rather than black-boxed in the front end, which would
# write the partition's parameters onto every instance.
if {$design eq "wla_top"} {
    read_verilog -sv -lib rtl/simd/wla_simd.sv
    set files [lsearch -all -inline -not -glob $files rtl/simd/*]
}

read_slang {*}$slang_args {*}$files
hierarchy -check -top $design

# ----------------------------------------------------------------------
# Generic synthesis
# ----------------------------------------------------------------------
yosys proc

# Arrays as the RTL declares them, module by module, before synthesis can
# merge their words (see the flip-flop names below)
set arrays {}
foreach entry [split [string trim [tee -q -s result.string select -list m:*]] "\n"] {
    set entry [string trim $entry]
    if {$entry eq ""} {
        continue
    }
    set dump [tee -q -s result.string dump $entry]
    if {![regexp {memory ([^\n\\]*) \\(\S+)} $dump -> settings name]} {
        error "synth: no memory line in the dump of $entry"
    }
    set shape [dict create offset 0]
    foreach {key value} $settings {
        dict set shape $key $value
    }
    if {![dict exists $shape width]} {
        error "synth: array $entry has no width: $settings"
    }
    lappend arrays [list [file dirname $entry] $name [dict get $shape width]]
}

# Register outputs are marked, so that where a wire is equal to one bit of a
# register (start_legal_q[0] and legal_first[0], say) the flop still takes
# the register's own name.
select -set register_q {t:$dff} {t:$dffe} {t:$sdff} {t:$sdffe} {t:$adff} {t:$aldff} {t:$dffsr} %% {%co:+[Q]} w:* %i
setattr -set register_q 1 @register_q

synth -top $design -noabc -extra-map +/choices/kogge-stone.v -run coarse:
opt -purge

# ----------------------------------------------------------------------
# Flip-flops
# ----------------------------------------------------------------------
# Flops are named after their output nets so that equivalence and the ECO
# scripts find registers such as start_legal_q and eligible_q by name.
splitnets
yosys rename -wire -suffix _reg t:*DFF*
dfflibmap -liberty $flop_lib {*}$dont_use
opt

# Only the reset synchronizers may keep an asynchronous reset, because the
# scan flops have none
set async_flops [tee -q -s result.string select -list t:DFFASRHQN*]
foreach flop [split [string trim $async_flops] "\n"] {
    if {$flop ne "" && ![string match {wla_reset_sync*} $flop]} {
        error "synth: flop with an asynchronous reset outside a reset synchronizer: $flop"
    }
}

# ----------------------------------------------------------------------
# Combinational mapping
# ----------------------------------------------------------------------
setundef -zero

# ABC sees a BUFx2 driver and the load of four BUFx2 inputs (3.9 fF)
set constr_file $out_dir/abc.constr
set channel [open $constr_file w]
puts $channel "set_driving_cell BUFx2_ASAP7_75t_$vt_tag"
puts $channel "set_load 3.9"
close $channel

set liberty_args {}
foreach lib $cell_libs {
    lappend liberty_args -liberty $lib
}

# Mapped for delay against the core_clk period, in ps
abc -D 1111 -constr $constr_file {*}$liberty_args {*}$dont_use \
    -script "+strash;dch;map,-B,0.9;topo;stime,-c;buffer,-c;upsize,-c;dnsize,-c"

splitnets
opt_clean -purge

# One tie cell for each constant bit, so that no two ports share a net and
# the scan outputs, tied low in the RTL, can be taken over by the chains.
hilomap -hicell TIEHIx1_ASAP7_75t_$vt_tag H -locell TIELOx1_ASAP7_75t_$vt_tag L
insbuf -buf BUFx2_ASAP7_75t_$vt_tag A Y
opt_clean -purge

# Synthesis merges the words of an array that is written a word at a time
# into wide words, and names each flop after its wide word: bit 2 of word
# 32 of live_q came out as live_q[1][2]_reg, which is another element's
# name in the RTL, so the comparison with the RTL paired the wrong
# registers. Such flops, and their nets, take their element's name
# (live_q[32][2]_reg) where the array spans more than one wide word. The names are found here and changed in the written
# netlist, in place, because a rename in Yosys moves each renamed cell in
# the netlist's order, and the placer follows that order.
set renames {}
foreach entry $arrays {
    lassign $entry module name width
    set pattern "^[regsub -all {[][\\$.()*+?^{}|]} $name {\\&}]\\\[(\\d+)\\\]\\\[(\\d+)\\\]_reg\$"
    set found {}
    set wide 0
    set words 0
    foreach cell [split [string trim [tee -q -s result.string select -list "$module/t:*DFF*"]] "\n"] {
        set cell [string range [string trim $cell] [string length $module/] end]
        if {[regexp $pattern $cell -> word bit]} {
            lappend found [list $word $bit]
            set wide [expr {max($wide, $bit + 1)}]
            set words [expr {max($words, $word + 1)}]
        }
    }
    # Only a second wide word gives a flop another element's name: in the
    # first, bits past the element's width name no register of the RTL.
    # Any change of names moves the layout, so such arrays keep theirs.
    if {$wide <= $width || $words < 2} {
        continue
    }
    # Words are merged in powers of two, aligned on the element's address,
    # and a word's top bits can be gone where synthesis found them unused
    set factor 1
    while {$factor * $width < $wide} {
        set factor [expr {$factor * 2}]
    }
    set wires {}
    foreach wire [split [string trim [tee -q -s result.string select -list "$module/w:*"]] "\n"] {
        dict set wires [string range [string trim $wire] [string length $module/] end] 1
    }
    # Escaped names, each ended by the space that write_verilog puts after it
    set map {}
    foreach pair $found {
        lassign $pair word bit
        set old "$name\[$word\]\[$bit\]"
        set new "$name\[[expr {$word * $factor + $bit / $width}]\]\[[expr {$bit % $width}]\]"
        lappend map "\\${old}_reg " "\\${new}_reg "
        if {[dict exists $wires $old]} {
            lappend map "\\$old " "\\$new "
        }
    }
    dict lappend renames $module {*}$map
    puts "synth: $module $name: [llength $found] flops of words of $factor elements to be named after their elements"
}

# ----------------------------------------------------------------------
# Checks and output
# ----------------------------------------------------------------------
tee -o $out_dir/1_synth.check check -mapped
set stat_args {}
foreach lib [concat $cell_libs $macro_libs] {
    lappend stat_args -liberty $lib
}
tee -o $out_dir/1_synth.stat stat -top $design {*}$stat_args
check -assert -mapped

write_verilog -noattr -noexpr -nohex -nodec $out_dir/1_synth.v

# The renames found above, each inside its own module
if {[dict size $renames] > 0} {
    set channel [open $out_dir/1_synth.v]
    set text [read $channel]
    close $channel
    dict for {module map} $renames {
        set header "\nmodule \\$module "
        set first [string first $header $text]
        set last [string first "\nendmodule" $text $first]
        if {$first < 0 || $last < 0} {
            error "synth: module $module not found in $out_dir/1_synth.v"
        }
        set body [string range $text $first $last]
        set renamed [string map $map $body]
        set count 0
        foreach {old new} $map {
            incr count [regexp -all -- [regsub -all {[][\\$.()*+?^{}|]} $old {\\&}] $body]
        }
        if {$count < [llength $map] / 2} {
            error "synth: $module: [expr {[llength $map] / 2}] names to change, but only $count places found"
        }
        set text [string replace $text $first $last $renamed]
        puts "synth: $module: [expr {[llength $map] / 2}] names changed in $count places"
    }
    set channel [open $out_dir/1_synth.v w]
    puts -nonewline $channel $text
    close $channel
}
