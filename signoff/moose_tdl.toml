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

# Kit SRAM of every path partition
[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"
lib  = { slow_1p08V_125C_aged = "build/grade/RM_IHPSG13_2P_512x32_c2_bm_bist_slow_1p08V_125C_aged.lib", typ_1p20V_25C = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_typ_1p20V_25C.lib", fast_1p32V_m40C = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_fast_1p32V_m55C.lib" }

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
