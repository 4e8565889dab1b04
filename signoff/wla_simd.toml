# ======================================================================
# wla_simd.toml
# Sign-off configuration of the partition
# ======================================================================
include = "signoff/wla_simd.limits.toml"
design  = "designs/wla_simd.json"

[files]
synth = "build/wla_simd/1_synth.v"
odb   = "build/wla_simd/6_final.odb"
gds   = "build/wla_simd/6_final.gds"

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
