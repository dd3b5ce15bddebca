include = "signoff/kakapo_iwu.limits.toml"
design = "design.json"

# About 55,000 cells and 13 SRAMs on a 4 mm2 die: equivalence and the
# decks run long, so every tool's time-out is doubled.
patience = 2

# make signoff builds in a folder of its own (-D build=build/signoff/kakapo_iwu).
[vars]
build = "build/kakapo_iwu"

[files]
synth = "$build/synth.v"
odb = "$build/final.odb"
gds = "$build/final.gds"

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
sdc = ["flow/sdc/func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/sdc/shift.sdc"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are added after synthesis; functional mode holds the scan enable and test mode low"

# SCAN ENABLE RUN
# The scan run holds scan_en high in function. On the scanned netlist that
# shifts every chain, so the run stays out of design.json, whose runs are
# repeated on the netlists.
[[extra_bench]]
top = "iwu_tb"
files = ["tb/iwu_tb.sv"]
inc = ["tb"]
plusargs = ["+test=scan"]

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

# HAND-OFF VIEWS
# make views writes them into the build; views/a0 holds the committed copies.
[[rebuilt]]
committed = "views/a0/kakapo_iwu.lef"
built = "$build/views/kakapo_iwu.lef"

[[rebuilt]]
committed = "views/a0/kakapo_iwu_*.lib"
built = "$build/views/kakapo_iwu_*.lib"

# FAULTS
# Each of the project's own sign-off checks on a damaged copy of its input.
[[fault]]
name = "x_after_reset"
build = "sh tests/faults/x_after_reset.sh"
command = "make xcheck"
says = "XCHECK FAIL"

[[fault]]
name = "moved_macro"
build = "PLACED=$build/3_3_place.odb openroad -no_init -threads 4 -exit tests/faults/moved_macro.tcl"
command = "make check-floorplan BUILD=$build"
says = "FAIL columns"
needs = ["$build/3_3_place.odb", "$build/2_1_floorplan.odb"]

[[fault]]
name = "slow_clock_branch"
build = "DB=$build/final.odb openroad -no_init -threads 4 -exit tests/faults/slow_clock_branch.tcl"
command = "make check-clocks BUILD=$build"
says = "FAIL skew"
needs = ["$build/final.odb", "$build/final_slow.spef", "$build/final.spef", "$build/final_fast.spef"]

[[fault]]
name = "late_gate_enable"
build = "DB=$build/final.odb openroad -no_init -threads 4 -exit tests/faults/late_gate_enable.tcl"
command = "make check-clocks BUILD=$build"
says = "FAIL enables"
needs = ["$build/final.odb", "$build/final_slow.spef", "$build/final.spef", "$build/final_fast.spef"]

[[fault]]
name = "weak_clock_buffer"
build = "DB=$build/final.odb openroad -no_init -threads 4 -exit tests/faults/weak_clock_buffer.tcl"
command = "make check-clocks BUILD=$build"
says = "FAIL slew"
needs = ["$build/final.odb", "$build/final_slow.spef", "$build/final.spef", "$build/final_fast.spef"]

[[fault]]
name = "tm2_shape"
build = "$PYTHON_EXE tests/faults/tm2_shape.py $build/final.gds"
command = "make check-tm2 BUILD=$build"
says = "FAIL 1 shapes on layer 134/0"
needs = ["$build/final.gds"]

[[fault]]
name = "broken_chain"
build = "python3 tests/faults/broken_chain.py $build/final.v $build/3_2_chains.log"
command = "make scan-shift BUILD=$build"
says = "FAIL chain 3"
needs = ["$build/final.v"]

[[fault]]
name = "gate_test_enable"
build = "python3 tests/faults/gate_test_enable.py $build/final.v"
command = "make scan-capture BUILD=$build"
says = "SCAN CAPTURE FAIL"
needs = ["$build/final.v", "$build/synth.v"]

[[fault]]
name = "slow_lookup_port"
build = "DB=$build/final.odb openroad -no_init -threads 4 -exit tests/faults/slow_lookup_port.tcl"
command = "make b0-budgets BUILD=$build"
says = "FAIL lookup outputs"
needs = ["$build/final.odb", "$build/final_slow.spef", "$build/final_fast.spef"]

[[fault]]
name = "shifted_model_arc"
build = "python3 tests/faults/shifted_model_arc.py $build/views/kakapo_iwu_slow.lib frm_valid"
command = "make check-models BUILD=$build MODEL_CORNERS=slow"
says = "FAIL frm_valid"
needs = ["$build/final.odb", "$build/views_model.sdc", "$build/views/kakapo_iwu_slow.lib", "$build/views/kakapo_iwu_slow.spef"]
