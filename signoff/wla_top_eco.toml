# ======================================================================
# wla_top_eco.toml
# Sign-off configuration of the top level's ECO
# ======================================================================
include  = "signoff/wla_top.limits.toml"
design   = "build/eco/designs/wla_top.json"

# The top reads four partition layouts flat, so every tool gets twice its
# usual time
patience = 2

# Equivalence proves the ECO database against the patched RTL's netlist
[files]
synth = "build/wla_top_eco/1_synth.v"
odb   = "build/wla_top_eco/6_final.odb"
gds   = "build/wla_top_eco/6_final.gds"

# ----------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/wla_top.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/wla_top.shift.sdc"]

# ----------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------
# Scan ports share the north edge and the dispatch port's budget
[[timing.port]]
name      = ["scan_*"]
input_ns  = [0.0, 0.60]
output_ns = [0.0, 0.60]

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
name  = "fakeram7_128x64"
model = ["tb/models/fakeram7_128x64.sv"]

[[macro]]
name  = "fakeram7_64x28"
model = ["tb/models/fakeram7_64x28.sv"]

[[macro]]
name  = "fakeram_32x46"
model = ["tb/models/fakeram_32x46.sv"]

# The ECO partition, placed four times in the places of the base one
[[macro]]
name = "wla_simd"
lef  = "build/wla_simd_eco/views/wla_simd.lef"
gds  = "build/wla_simd_eco/6_final.gds"
lib  = { slow = "build/wla_simd_eco/views/wla_simd_slow.lib", typical = "build/wla_simd_eco/views/wla_simd_typical.lib", fast = "build/wla_simd_eco/views/wla_simd_fast.lib" }

# ----------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in", "scan_out"]
stage  = "layout"
reason = "the top's own scan flops are swapped in after the floorplan and stitched after placement, and scan_en at 0 gives the functional netlist"

# ----------------------------------------------------------------------
# Crossings
# ----------------------------------------------------------------------
[[crossing]]
scheme = "reset"
from   = ["core_rst_n", "csr_rst_n"]
modes  = ["func"]
reason = "each reset is asserted asynchronously and released through the reset synchronizer of its own domain"

[[crossing]]
scheme = "synchroniser"
from   = ["u_csr/cross_request_q*"]
reason = "request of the four-phase handshake into the core domain"

[[crossing]]
scheme = "synchroniser"
from   = ["u_csr/core_ack_q*"]
reason = "acknowledge of the four-phase handshake back to the register port"

[[crossing]]
scheme = "synchroniser"
from   = ["u_csr/enable_q*"]
reason = "CTRL.DISP_EN crosses as a static bit through its own synchronizer"

[[crossing]]
scheme = "synchroniser"
from   = ["u_csr/fence_q*"]
reason = "each LAUNCH_MASK.FENCE bit crosses as a static bit through its own synchronizer"

[[crossing]]
scheme = "qualified"
from   = ["u_csr/cross_write_q*", "u_csr/cross_address_q*", "u_csr/desc_index*", "u_csr/desc_data*"]
reason = "access fields and the staged descriptor are held stable by the register port until it sees the acknowledge, and the core uses them only while the synchronized request is high"

[[crossing]]
scheme = "qualified"
from   = ["u_csr/cross_read_data_q*"]
reason = "read data is held by the core until the register port has seen the synchronized acknowledge"

# ----------------------------------------------------------------------
# Structure
# ----------------------------------------------------------------------
[[allow]]
what   = "unread_input"
names  = [
    "disp_data[6]", "disp_data[7]", "disp_data[8]", "disp_data[9]", "disp_data[10]", "disp_data[11]", "disp_data[12]", "disp_data[13]",
    "disp_data[14]", "disp_data[15]", "disp_data[64]", "disp_data[65]", "disp_data[66]", "disp_data[67]", "disp_data[68]", "disp_data[69]",
    "disp_data[70]", "disp_data[71]", "disp_data[72]", "disp_data[73]", "disp_data[74]", "disp_data[75]", "disp_data[76]", "disp_data[77]",
    "disp_data[78]", "disp_data[79]", "disp_data[80]", "disp_data[81]", "disp_data[82]", "disp_data[83]", "disp_data[84]", "disp_data[85]",
    "disp_data[86]", "disp_data[87]", "disp_data[88]", "disp_data[89]", "disp_data[90]", "disp_data[91]", "disp_data[92]", "disp_data[93]",
    "disp_data[94]", "disp_data[95]", "disp_data[96]", "disp_data[97]", "disp_data[98]", "disp_data[99]", "disp_data[100]", "disp_data[101]",
    "disp_data[102]", "disp_data[103]", "disp_data[104]", "disp_data[105]", "disp_data[106]", "disp_data[107]", "disp_data[108]", "disp_data[109]",
    "disp_data[110]", "disp_data[111]", "disp_data[112]", "disp_data[113]", "disp_data[114]", "disp_data[115]", "disp_data[116]", "disp_data[117]",
    "disp_data[118]", "disp_data[119]", "disp_data[120]", "disp_data[121]", "disp_data[122]", "disp_data[123]", "disp_data[124]", "disp_data[125]",
    "disp_data[126]", "disp_data[127]"
]
reason = "dispatch bits 15:6 and 127:64 are ignored (Archway-WLA Interface Datasheet, section 3.2)"

[[allow]]
what   = "constant_output"
names  = ["simd0_vrf_addr[3]", "simd1_vrf_addr[3]", "simd2_vrf_addr[3]", "simd3_vrf_addr[3]"]
reason = "ID rows go to registers 8 x base + 0 to 2, so address bit 3 is always 0 (Archway-WLA Interface Datasheet, section 7.4)"

# ----------------------------------------------------------------------
# Frozen since the base revision
# ----------------------------------------------------------------------
# The floorplan, the clock tree and the scan order stay as the base
# revision built them. Fifteen new flops join existing clock leaves, and
# descriptor bit 116 moves from the word 3 clock gate to the word 2 gate,
# because the ECO revision writes it with DESC_DATA2. The read data of
# bits 3:0 (LAUNCH_MASK) and bit 20 (DESC_DATA3, now its own register) is
# rebuilt, and the 45 gates of the old read multiplexer that nothing reads
# any more are removed.
[frozen]
start  = "build/wla_top/6_final.odb"
keep   = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
except = [
    "u_csr/fence_q[0]_reg", "u_csr/fence_q[1]_reg", "u_csr/fence_q[2]_reg", "u_csr/fence_q[3]_reg",
    "u_csr/g_fence_sync[0].u_fence_sync/meta_q_reg", "u_csr/g_fence_sync[0].u_fence_sync/sync_out_reg",
    "u_csr/g_fence_sync[1].u_fence_sync/meta_q_reg", "u_csr/g_fence_sync[1].u_fence_sync/sync_out_reg",
    "u_csr/g_fence_sync[2].u_fence_sync/meta_q_reg", "u_csr/g_fence_sync[2].u_fence_sync/sync_out_reg",
    "u_csr/g_fence_sync[3].u_fence_sync/meta_q_reg", "u_csr/g_fence_sync[3].u_fence_sync/sync_out_reg",
    "u_csr/g_desc_word[3].word_q[20]_reg", "u_csr/desc_data[116]_reg",
    "u_dispatch/work_cause_q[5]_reg", "u_dispatch/drop_cause[5]_reg",
    "u_csr/_1429_", "u_csr/_1431_", "u_csr/_1585_", "u_csr/_1586_", "u_csr/_1587_", "u_csr/_1588_",
    "u_csr/_1763_", "u_csr/_1766_", "u_csr/_1767_", "u_csr/_1768_", "u_csr/_1770_", "u_csr/_1771_",
    "u_csr/_1772_", "u_csr/_1773_", "u_csr/_1774_", "u_csr/_1775_", "u_csr/_1776_", "u_csr/_1777_",
    "u_csr/_1780_", "u_csr/_1781_", "u_csr/_1782_", "u_csr/_1784_", "u_csr/_1785_", "u_csr/_1786_",
    "u_csr/_1787_", "u_csr/_1788_", "u_csr/_1789_", "u_csr/_1790_", "u_csr/_1791_", "u_csr/_1794_",
    "u_csr/_1795_", "u_csr/_1796_", "u_csr/_1798_", "u_csr/_1799_", "u_csr/_1800_", "u_csr/_1801_",
    "u_csr/_1802_", "u_csr/_1803_", "u_csr/_1804_", "u_csr/_1815_", "u_csr/_1816_", "u_csr/_1817_",
    "u_csr/_1818_", "u_csr/_1820_",
]
reason = "both late changes add flops on existing clock leaves, move descriptor bit 116 to the word 2 clock gate, and remove the read multiplexer gates of read data bits 3:0 and 20 that the rebuilt read data replaces (Archway-WLA Specification, section 14.3.5)"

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
max    = 304
