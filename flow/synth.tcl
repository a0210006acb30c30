# ==============================================================================
# synth.tcl : Yosys synthesis onto the SG13G2 cells
# ==============================================================================

yosys -import

set top      $::env(DESIGN_NAME)
set out      $::env(OUT)
set reports  $out/reports
set std_lib  $::env(STD_LIB_SLOW)
file mkdir $reports

set dont_use {}
foreach cell $::env(DONT_USE_CELLS) {
  lappend dont_use -dont_use $cell
}

# ------------------------------------------------------------------------------
# Read
# ------------------------------------------------------------------------------

# The SRAM view is read at every level, because every level parses the
# wrapper that instantiates it.
read_liberty -lib $std_lib
read_liberty -lib $::env(SRAM_LIB_SLOW)

# A hardened partition is read for its ports only and linked to its own views
set blackboxes {}
foreach module $::env(SYNTH_BLACKBOXES) {
  lappend blackboxes --blackboxed-module $module
}

read_slang -j $::env(THREADS) --keep-hierarchy {*}$blackboxes --top $top \
  {*}[lsort [glob $::env(RTL_DIR)/*.sv]]
hierarchy -check -top $top

# ------------------------------------------------------------------------------
# Generic synthesis, hierarchy kept
# ------------------------------------------------------------------------------

synth -top $top {*}$::env(SYNTH_ARGS) -run :fine
synth -top $top {*}$::env(SYNTH_ARGS) -run fine:check

# Register names follow the RTL: one wire per bit, then each flop takes the
# name of the wire that it drives.
splitnets
opt_clean -purge
yosys rename -wire

# ------------------------------------------------------------------------------
# Mapping
# ------------------------------------------------------------------------------

dfflibmap -liberty $std_lib {*}$dont_use
opt

set constr $out/abc.constr
set file [open $constr w]
puts $file "set_driving_cell $::env(ABC_DRIVER_CELL)"
puts $file "set_load $::env(ABC_LOAD_FF)"
close $file

# The delay-driven mapping script (map -B with buffering and sizing) gave
# faster logic than the default script on this kit; its buffers are removed
# at the floorplan.
abc -script "+strash;dch;map,-B,0.9;topo;stime,-c;buffer,-c;upsize,-c;dnsize,-c" \
  -liberty $std_lib {*}$dont_use -constr $constr -D $::env(CLOCK_PERIOD_PS)

setundef -zero
splitnets
opt_clean -purge

# Both splitnets add their wires in the order of their heap addresses, which
# changes from run to run, and the enumeration below numbers wires in module
# order. Every module is sorted by name first, so that the netlist repeats.
sort

# One tie cell of each kind per module; the floorplan splits them to the
# fanout limit.
hilomap -singleton \
  -hicell sg13g2_tiehi L_HI \
  -locell sg13g2_tielo L_LO
insbuf -buf sg13g2_buf_1 A X

# ------------------------------------------------------------------------------
# Reports and netlist
# ------------------------------------------------------------------------------

tee -o $reports/1_synth_units.rpt stat -top $top -liberty $std_lib

# Generated cell names become public before flattening, so that every cell
# keeps the name of its unit (u_fir._123_) in the flat netlist.
yosys rename -enumerate -pattern _%_ *
flatten
opt_clean -purge

# OpenROAD reads no parameters on a macro instance
foreach module $::env(SYNTH_BLACKBOXES) {
  set dump [tee -q -s result.string dump t:$module]
  foreach {line name} [regexp -all -inline -line {^\s*parameter \\(\S+)} $dump] {
    setparam -unset $name t:$module
  }
}
tee -o $reports/1_synth_stat.rpt stat -liberty $std_lib
tee -o $reports/1_synth_check.rpt check -assert -mapped

write_verilog -noattr -noexpr -nohex -nodec $out/1_synth.v
