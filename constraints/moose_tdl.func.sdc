# ==============================================================================
# moose_tdl.func.sdc: top level, functional mode
# ==============================================================================

source /opt/signoff/sdc.tcl

# ------------------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------------------

create_clock -name clk  -period  8.51 [get_ports clk]
create_clock -name pclk -period 20.00 [get_ports pclk]

set_clock_uncertainty -setup 0.25 [all_clocks]
set_clock_uncertainty -hold  0.05 [all_clocks]

# ------------------------------------------------------------------------------
# Mode
# ------------------------------------------------------------------------------

# Functional mode: scan_en low selects the D input of every scan flip-flop.
set_case_analysis 0 [get_ports scan_en]

# Functional mode: test_mode low leaves the clock gates to their enables and
# takes every reset from its synchronizer.
set_case_analysis 0 [get_ports test_mode]

# ------------------------------------------------------------------------------
# Variation and electrical limits
# ------------------------------------------------------------------------------

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

set_max_transition             0.9 [current_design]
set_max_transition -clock_path 0.4 [all_clocks]

set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# ------------------------------------------------------------------------------
# Core clock: sample stream and tick
# ------------------------------------------------------------------------------

set core [at_mean_arrival clk]

set_input_delay  {*}$core -max 3.4 [get_ports in_*]
set_input_delay  {*}$core -min 0.0 [get_ports in_*]
set_input_delay  {*}$core -max 3.8 [get_ports tick]
set_input_delay  {*}$core -min 0.0 [get_ports tick]
set_output_delay {*}$core -max 4.3 [get_ports out_*]
set_output_delay {*}$core -min 0.0 [get_ports out_*]

# ------------------------------------------------------------------------------
# APB clock: bus
# ------------------------------------------------------------------------------

set bus [at_mean_arrival pclk]

set_input_delay  {*}$bus -max 9.0 [get_ports {paddr* psel penable pwrite pwdata*}]
set_input_delay  {*}$bus -min 0.0 [get_ports {paddr* psel penable pwrite pwdata*}]
set_output_delay {*}$bus -max 8.0 [get_ports {prdata* pready pslverr}]
set_output_delay {*}$bus -min 0.0 [get_ports {prdata* pready pslverr}]

# ------------------------------------------------------------------------------
# Test ports
# ------------------------------------------------------------------------------

# Chains 0 to 18 hold clk flip-flops and chain 19 the APB flip-flops. The
# chain ends carry no data in this mode, but their paths exist, so each keeps
# the budget of its own clock's interface.
set_input_delay  {*}$core -max 3.4 [get_ports {scan_in[0:18]}]
set_input_delay  {*}$core -min 0.0 [get_ports {scan_in[0:18]}]
set_output_delay {*}$core -max 4.3 [get_ports {scan_out[0:18]}]
set_output_delay {*}$core -min 0.0 [get_ports {scan_out[0:18]}]
set_input_delay  {*}$bus  -max 9.0 [get_ports {scan_in[19]}]
set_input_delay  {*}$bus  -min 0.0 [get_ports {scan_in[19]}]
set_output_delay {*}$bus  -max 8.0 [get_ports {scan_out[19]}]
set_output_delay {*}$bus  -min 0.0 [get_ports {scan_out[19]}]

# ------------------------------------------------------------------------------
# Resets
# ------------------------------------------------------------------------------

# rst_n is asynchronous and reaches only its synchronizer in this mode. Its
# wire is bounded to one core period instead of a clocked budget.
set_max_delay 8.51 -ignore_clock_latency -from [get_ports rst_n]

# rst_n: removal has no meaning for an asynchronous port, and the synchronizer
# takes care of the release.
set_false_path -hold -from [get_ports rst_n]

# presetn is asynchronous and reaches only its synchronizer in this mode. Its
# wire is bounded to one APB period.
set_max_delay 20.0 -ignore_clock_latency -from [get_ports presetn]

# presetn: no removal check, as for rst_n.
set_false_path -hold -from [get_ports presetn]

# ------------------------------------------------------------------------------
# Crossings between clk and pclk
# ------------------------------------------------------------------------------

# clk to pclk (acknowledge, core ready, late flag, parity flags, Gray-coded
# tick count): every path ends in a synchronizer. The bound of one core period without clock
# latency also keeps the Gray bits within one count of each other.
set_max_delay 8.51 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]

# clk to pclk: the clocks are asynchronous, so hold between them has no meaning.
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]

# pclk to clk (request, withdrawal, pending set, target): the request and the
# withdrawal are synchronized, and the pending set is held stable by the commit
# handshake while it is read. The bound keeps those paths to one core period.
set_max_delay 8.51 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]

# pclk to clk: hold has no meaning between asynchronous clocks.
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
