# ============================================================================
# yalu_seg.toml
# Sign-off configuration of the segmenter block
# ============================================================================

include = "signoff/yalu_seg.limits.toml"
design  = "design.json"
patience = 3

# The layout database that is judged; an earlier stage only while working
[vars]
layout = "build/yalu_seg/final"

[files]
synth = "build/yalu_seg/synth/yalu_seg.v"
odb   = "$layout.odb"
gds   = "$layout.gds"

# Modes
[[mode]]
name = "func"
sdc  = ["constraints/yalu_seg_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/yalu_seg_shift.sdc"]

# Kit macros: threshold map, label lines, attribute records, record FIFO
# Liberty from the kit's reference views: the flow's platform copies of the
# 512x64 and 64x64 views give A_DOUT a maximum capacitance of 6.4e-14 pF.
[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"
lib  = { slow = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib", typical = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_typ_1p20V_25C.lib", fast = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_fast_1p32V_m55C.lib" }

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"
lib  = { slow = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_512x32_c2_bm_bist_slow_1p08V_125C.lib", typical = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_512x32_c2_bm_bist_typ_1p20V_25C.lib", fast = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_512x32_c2_bm_bist_fast_1p32V_m55C.lib" }

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"
lib  = { slow = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_slow_1p08V_125C.lib", typical = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_typ_1p20V_25C.lib", fast = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_fast_1p32V_m55C.lib" }

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"
lib  = { slow = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_64x64_c2_bm_bist_slow_1p08V_125C.lib", typical = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_64x64_c2_bm_bist_typ_1p20V_25C.lib", fast = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_64x64_c2_bm_bist_fast_1p32V_m55C.lib" }

# Scan
[[inserted]]
hold   = { scan_en = 0, scan_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops and chain stitching are added by the flow after synthesis"

# Structure
[[allow]]
what   = "unread_input"
names  = ["apb_paddr[0]", "apb_paddr[1]"]
reason = "the registers are 32-bit words, so the byte address bits are not decoded"

# Clock-domain crossings
[[crossing]]
scheme = "synchroniser"
from   = ["rst_n"]
to     = ["u_clk_reset.first_stage"]
modes  = ["func"]
reason = "core reset pin, sampled by two clk flops so that the reset is asserted and released on a clk edge and the map SRAM pins never change inside their hold window"

[[crossing]]
scheme = "reset"
from   = ["presetn"]
to     = ["u_pclk_reset.first_stage", "u_pclk_reset.second_stage"]
modes  = ["func"]
reason = "APB reset pin, asserted asynchronously and released through its own synchronizer"

[[crossing]]
scheme = "synchroniser"
from   = ["u_cdc.request", "u_cdc.acknowledge", "u_cdc.clk_down", "u_cdc.down_seen"]
reason = "four-phase command handshake and the reset indicators of each side"

[[crossing]]
scheme = "qualified"
from   = ["u_cdc.cmd_kind", "u_cdc.cmd_addr", "u_cdc.cmd_data"]
reason = "command held in pclk flops while the synchronized request is high"

[[crossing]]
scheme = "qualified"
from   = ["u_cdc.xfer_rdata"]
reason = "map read data held in clk flops until the synchronized acknowledge completes the access"

[[crossing]]
scheme = "qualified"
from   = ["u_counters.count_snapshot"]
reason = "counter snapshot held in clk flops after its acknowledged snapshot command; read only between snapshots, and after a clk reset cleared only once the pclk side has seen the reset and refuses COUNTn reads"
