# ======================================================================
# wla_simd_eco.toml
# Sign-off configuration of the partition's bank-group ECO
# ======================================================================
include = "signoff/wla_simd.limits.toml"
design  = "build/eco/designs/wla_simd.json"

# Equivalence proves the ECO database against the patched RTL's netlist
[files]
synth = "build/wla_simd_eco/1_synth.v"
odb   = "build/wla_simd_eco/6_final.odb"
gds   = "build/wla_simd_eco/6_final.gds"

# ----------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/wla_simd.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/wla_simd.shift.sdc"]

# ----------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------
# Derived from the top's in the Archway-WLA Specification, section 12.2
[[timing.port]]
name      = ["lnc_*", "vrf_*", "ret_*"]
input_ns  = [0.0, 0.50]
output_ns = [0.0, 0.50]

[[timing.port]]
name      = ["wg_*", "avail_*", "done_*", "core_rst_n", "scan_*"]
input_ns  = [0.0, 0.55]
output_ns = [0.0, 0.55]

[[timing.port]]
name    = ["*"]
driver  = "BUFx2_ASAP7_75t_R"
load_ff = 5

# ----------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------
[[macro]]
name  = "fakeram7_64x256"
model = ["tb/models/fakeram7_64x256.sv"]

[[macro]]
name  = "fakeram_32x46"
model = ["tb/models/fakeram_32x46.sv"]

# The top's SRAMs, which the top-level bench around the partition holds
[[macro]]
name  = "fakeram7_128x64"
model = ["tb/models/fakeram7_128x64.sv"]

[[macro]]
name  = "fakeram7_64x28"
model = ["tb/models/fakeram7_64x28.sv"]

# ----------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in", "scan_out"]
stage  = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after placement, and scan_en at 0 gives the functional netlist"

# ----------------------------------------------------------------------
# Structure
# ----------------------------------------------------------------------
[[allow]]
what   = "constant_output"
names  = ["vrf_addr[3]"]
reason = "register numbers are 8 x base + 0 to 2, so bit 2 of the register number (vrf_addr bit 3) is always 0"

# ----------------------------------------------------------------------
# Frozen since the base revision
# ----------------------------------------------------------------------
# The floorplan, the clock tree and the scan order stay as the base
# revision built them. The three new flops join existing clock leaves
# (admit_hold_q and admit_large_q that of admit_add_q, owed_large_q that
# of owed_segs_q). The five gates that fed only the replaced D inputs of
# admit_add_q, arrive_entry_q, entry_ready_q and stage_owed_q are removed
# as dead logic.
[frozen]
start  = "build/wla_simd/6_final.odb"
keep   = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
except = [
    "u_wg_queue/admit_hold_q_reg",
    "u_wg_queue/admit_large_reg",
    "u_vgpr_alloc/owed_large_q_reg",
    "u_vgpr_alloc/_05329_",
    "u_wg_queue/_1682_",
    "u_wg_queue/_1794_",
    "u_wg_queue/_1803_",
    "u_wg_queue/_1809_",
]
reason = "the bank-group ECO adds three flops on existing clock leaves and removes the five gates that drove only the replaced D inputs (Archway-WLA Specification, section 14.3.5)"

# ----------------------------------------------------------------------
# Goals of the ECO
# ----------------------------------------------------------------------
# At most 150 cells added, and fewer than 1% of the placed cells of the
# start database moved (Archway-WLA Specification, section 13)
[[goal]]
figure = "cells_added"
max    = 150

[[goal]]
figure = "cells_moved"
max    = 181
