# ======================================================================
# elaborate.tcl
# Flat netlist of the top for the reset check
# ======================================================================
yosys -import

set root     $::env(SOURCE_ROOT)
set json_out $::env(JSON_OUT)
set design   wla_top

# ----------------------------------------------------------------------
# Macros and kit cells
# ----------------------------------------------------------------------
# The clock gate's kit cell is read only so that its wrapper elaborates.
# The wrapper itself stays a black box, and the check knows its pins.
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set config  [exec python3 -c {
import json, sys
design = json.load(open(sys.argv[1]))
print(" ".join(design["files"]))
print(" ".join(name for name in design["macros"] if name.startswith("fakeram")))
} $root/designs/$design.json]
lassign [split $config "\n"] files macros

set libs [list $lib_dir/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib]
foreach macro $macros {
    lappend libs $lib_dir/$macro.lib
}
foreach lib $libs {
    if {![file exists $lib]} {
        error "elaborate: missing Liberty $lib"
    }
}
read_liberty -lib {*}$libs

# ----------------------------------------------------------------------
# Read
# ----------------------------------------------------------------------
set sources {}
foreach file $files {
    lappend sources $root/$file
}
read_slang --top $design --keep-hierarchy --ignore-assertions -j 3 \
    --blackboxed-module wla_clock_gate {*}$sources
hierarchy -check -top $design

# ----------------------------------------------------------------------
# Flatten and find the registers
# ----------------------------------------------------------------------
# Plain opt, because the mux rewrites of opt -full turn a synchronous reset
# into AND gates ahead of opt_dff, which then no longer finds it.
yosys proc
flatten -noscopeinfo
opt_clean
opt
check -assert

write_json $json_out
