# moose_tdl: sign-off configuration of the Moose-TDL top

include = "signoff/moose_tdl.limits.toml"
design  = "designs/moose_tdl.json"

# Partition views: routed by default, placed for early runs
[vars]
partition_views = "9_views"

# Flow results
[files]
synth = "build/flow/moose_tdl/1_synth.v"
odb   = "build/flow/moose_tdl/9_final.odb"
gds   = "build/flow/moose_tdl/9_final.gds"

# Modes
[[mode]]
name = "func"
sdc  = ["constraints/moose_tdl.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/moose_tdl.shift.sdc"]

# Aged slow views written by the grade script
[[corner]]
name = "slow_1p08V_125C_aged"
lib  = ["build/grade/sg13g2_stdcell_slow_1p08V_125C_aged.lib"]

# The kit's own standard-cell views at typical and fast, the ones that the
# flow and the flat check read. Without these entries the typical and fast
# corners would take the installed flow's platform copies (revision 0.1.3),
# whose pin capacitance ranges are nominal; the kit's views (revision 0.1.4)
# carry real ranges, which widen every hold check (record f05).
[[corner]]
name = "typ_1p20V_25C"
lib  = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib"]

[[corner]]
name = "fast_1p32V_m40C"
lib  = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib"]

# Kit SRAM of every path partition
[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"
lib  = { slow_1p08V_125C_aged = "build/grade/RM_IHPSG13_2P_512x32_c2_bm_bist_slow_1p08V_125C_aged.lib", typ_1p20V_25C = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_typ_1p20V_25C.lib", fast_1p32V_m40C = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_fast_1p32V_m55C.lib" }

# Word addresses: the two low address bits are not decoded (Moose-TDL
# Interface Specification, section 2)
[[allow]]
what   = "unread_input"
names  = ["paddr[0]", "paddr[1]"]
reason = "every register is a 32-bit word, so paddr[1:0] is not decoded"

# Crossings between clk and pclk
[[crossing]]
scheme = "synchroniser"
from   = ["u_apb_regs.req_n", "u_apb_regs.withdrawn", "u_commit.ack", "u_commit.core_ready", "u_commit.late", "u_commit.parity_flags", "u_commit.tick_gray"]
reason = "tdl_sync two-stage synchronizers; the tick count crosses Gray-coded and the parity flags each alone (interface sections 4 and 7)"

[[crossing]]
scheme = "qualified"
from   = ["u_apb_regs.g_bank[*].delay", "u_apb_regs.g_bank[*].fraction", "u_apb_regs.g_bank[*].gain_i", "u_apb_regs.g_bank[*].gain_q", "u_apb_regs.g_bank[*].ramp", "u_apb_regs.g_bank[*].enable", "u_apb_regs.g_bank[*].inject", "u_apb_regs.pending_scale", "u_apb_regs.target", "u_apb_regs.clear_parity"]
reason = "the pending set and the target are held stable by the commit handshake and read only after the synchronized request (interface section 4.3)"

# Reset synchronizers; test mode bypasses them after their last stage
[[crossing]]
scheme = "reset"
from   = ["rst_n"]
to     = ["u_reset.u_core_sync.q", "u_reset.u_core_sync.sync_stage"]
modes  = ["func"]
reason = "asynchronous assertion, release through the core reset synchronizer"

[[crossing]]
scheme = "reset"
from   = ["presetn"]
to     = ["u_reset.u_apb_sync.q", "u_reset.u_apb_sync.sync_stage"]
modes  = ["func"]
reason = "asynchronous assertion, release through the APB reset synchronizer"

# Scan ports are stitched after synthesis
[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan chains are stitched after synthesis, and functional mode holds scan_en and test_mode low"

# Port budgets the specification leaves to the implementation
# Scan chain ends in functional mode keep the budget of their clock's interface
[[timing.port]]
name      = ["scan_in", "scan_out"]
modes     = ["func"]
input_ns  = [0.0, 3.4]
output_ns = [0.0, 4.3]

# Every data port in shift mode
[[timing.port]]
name      = ["in_*", "tick", "paddr", "psel", "penable", "pwrite", "pwdata", "scan_in", "out_*", "prdata", "pready", "pslverr", "scan_out"]
modes     = ["shift"]
input_ns  = [0.0, 3.4]
output_ns = [0.0, 4.3]

# Hardened path partition, by the views of its routed layout
[[macro]]
name = "tdl_path"
lef  = "build/flow/tdl_path/$partition_views/tdl_path.lef"
gds  = "build/flow/tdl_path/$partition_views/tdl_path.gds"
lib  = { slow_1p08V_125C_aged = "build/flow/tdl_path/$partition_views/tdl_path_slow_1p08V_125C_aged.lib", typ_1p20V_25C = "build/flow/tdl_path/$partition_views/tdl_path_typ_1p20V_25C.lib", fast_1p32V_m40C = "build/flow/tdl_path/$partition_views/tdl_path_fast_1p32V_m40C.lib" }
