# tdl_path: sign-off configuration of the Moose-TDL path partition

include = "signoff/tdl_path.limits.toml"
design  = "designs/tdl_path.json"

# Flow results
[files]
synth = "build/flow/tdl_path/1_synth.v"
odb   = "build/flow/tdl_path/9_final.odb"
gds   = "build/flow/tdl_path/9_final.gds"

# Modes
[[mode]]
name = "func"
sdc  = ["constraints/tdl_path.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/tdl_path.shift.sdc"]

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

# Kit SRAM, four banks
[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"
lib  = { slow_1p08V_125C_aged = "build/grade/RM_IHPSG13_2P_512x32_c2_bm_bist_slow_1p08V_125C_aged.lib", typ_1p20V_25C = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_typ_1p20V_25C.lib", fast_1p32V_m40C = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_fast_1p32V_m55C.lib" }

# With TAPS 1 the fraction is stored but no coefficient reads it (Moose-TDL
# Specification, section 4.4)
[[allow]]
what   = "unread_input"
names  = ["cfg_fraction"]
reason = "with TAPS 1 the filter has the single coefficient 256, so the fraction does not reach the output"

# Scan ports are stitched after synthesis
[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan chains are stitched after synthesis, and functional mode holds scan_en and test_mode low"

# Partition port budgets, derived from the top's registers at the partition pins
[[timing.port]]
name      = ["*"]
modes     = ["func", "shift"]
input_ns  = [0.2, 5.0]
output_ns = [0.0, 5.5]
driver    = "sg13g2_buf_4"
load_ff   = 20.0
