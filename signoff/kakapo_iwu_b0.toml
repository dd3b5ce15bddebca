include = ["signoff/kakapo_iwu_b0.limits.toml", "signoff/kakapo_iwu.limits.toml"]
name = "kakapo_iwu-b0"
design = "design.json"
patience = 2

# build is the B0 folder of make b0, start the A0 folder that it began
# from. Equivalence is proved against the frozen A0 synthesis.
[vars]
build = "build/kakapo_iwu_b0"
start = "build/kakapo_iwu"

[files]
synth = "$start/synth.v"
odb = "$build/final.odb"
gds = "$build/final.gds"

# The netlist holds as well, since the ECO only moves cells and pins. A
# buffer on a lookup net would break it, and netlist must then go.
[frozen]
start = "$start/final.odb"
keep = ["netlist", "ports", "logic", "clock_tree", "outline", "pins", "pin_order"]
except = ["lkp_*"]
reason = "B0 moves every lookup pin to the east edge, in bus order (Kakapo-IWU specification, B0 revision)"

# HAND-OFF VIEWS
# The B0 abstract and timing models, committed as make views-commit REV=b0
# wrote them from a B0 build of the same flow, against those that make
# views-b0 writes from this build.
[[rebuilt]]
committed = "views/b0/kakapo_iwu.lef"
built = "$build/views/kakapo_iwu.lef"

[[rebuilt]]
committed = "views/b0/kakapo_iwu_*.lib"
built = "$build/views/kakapo_iwu_*.lib"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"
[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"
[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"
[[macro]]
name = "RM_IHPSG13_1P_512x16_c2_bm_bist"

[[mode]]
name = "func"
sdc = ["eco/b0/func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/sdc/shift.sdc"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are added after synthesis; functional mode holds the scan enable and test mode low"

# CROSSINGS
# Reset pins. In func each pin reaches only the first stage of its
# synchronizers (u_core_reset and u_core_reset_utp for core_rst_n,
# u_utp_reset for utp_rst_n), which is reset-free.
[[crossing]]
scheme = "reset"
from = ["core_rst_n", "utp_rst_n"]
to = ["u_core_reset.u_pin_sync.stage1", "u_core_reset_utp.u_pin_sync.stage1", "u_utp_reset.u_pin_sync.stage1"]
modes = ["func"]
reason = "asynchronous reset pins, each synchronized into every domain that it resets (Kakapo-IWU specification, Reset sequencing)"

# In test mode iwu_reset passes each pin straight to the flops, which the
# tester holds steady through shift and capture.
[[crossing]]
scheme = "other"
from = ["core_rst_n", "utp_rst_n"]
modes = ["shift"]
reason = "test_mode bypasses the reset synchronizers so that the tester controls every reset; the pins are static during shift (Kakapo-IWU specification, Capture procedure)"

[[crossing]]
scheme = "synchroniser"
from = ["u_cfg.phy_mask", "u_cfg.rx_en", "u_cfg.tables_ready_q"]
reason = "CTRL.phy_mask, CTRL.rx_en and tables ready are levels that change rarely, each bit through u_rx.u_level_sync into the UTOPIA domain"

[[crossing]]
scheme = "synchroniser"
from = ["u_rx.write_ptr", "u_rx.read_ptr"]
reason = "cell FIFO pointers are Johnson counts that change one bit per step, through u_rx.u_write_ptr_sync and u_rx.u_read_ptr_sync"

[[crossing]]
scheme = "synchroniser"
from = ["u_rx.runt_gray"]
reason = "the runt count crosses as a 3-bit Gray count through u_rx.u_runt_sync"

[[crossing]]
scheme = "qualified"
from = ["u_rx.g_place[*].hdr", "u_rx.g_place[*].perr", "u_rx.g_place[*].payload"]
reason = "cell FIFO places are read only behind the synchronized write pointer, which commits a place once its cell is whole, and do not change while the core reads them (Kakapo-IWU specification, Cell FIFO)"

# STRUCTURE
[[allow]]
what = "latch"
names = ["scan_lockup_latch"]
reason = "the scan lockup latch (sg13g2_dllrq_1) where one chain passes from the UTOPIA domain into the core, open while utp_clk is low"
