# ===========================================================================
# analytics_pe.func.sdc : processing element, functional mode
# ===========================================================================

# ---------------------------------------------------------------------------
# Clock
# ---------------------------------------------------------------------------

create_clock -name clk -period 1000 [get_ports clk]

set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold   8 [get_clocks clk]

# ---------------------------------------------------------------------------
# On-chip variation
# ---------------------------------------------------------------------------

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The memories have a typical view only, used at every corner
set typical_only [get_lib_cells {*/fakeram_256x64 */fakeram7_64x256}]
set_timing_derate -early 0.90 -cell_delay $typical_only
set_timing_derate -late  1.10 -cell_delay $typical_only

# ---------------------------------------------------------------------------
# Mode
# ---------------------------------------------------------------------------

# Scan shift is off in functional operation. The scan inputs of the flops
# stay timed, so the chains get their hold repair in this mode.
set_case_analysis 0 [get_ports scan_en]

# ---------------------------------------------------------------------------
# Port drive and load
# ---------------------------------------------------------------------------

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# ---------------------------------------------------------------------------
# Port budgets, from the mean clock arrival at the registers
# ---------------------------------------------------------------------------

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Reset, registered at the top
set_input_delay  {*}$outside -max 550 [get_ports rst_n]
set_input_delay  {*}$outside -min  20 [get_ports rst_n]

# Task interface, from the dispatcher
set_input_delay  {*}$outside -max 550 [get_ports task_* -filter "direction == input"]
set_input_delay  {*}$outside -min  20 [get_ports task_* -filter "direction == input"]
set_output_delay {*}$outside -max 550 [get_ports task_* -filter "direction == output"]
set_output_delay {*}$outside -min   0 [get_ports task_* -filter "direction == output"]
set_output_delay {*}$outside -max 550 [get_ports done_*]
set_output_delay {*}$outside -min   0 [get_ports done_*]

# Read requests, to the read engine
set_output_delay {*}$outside -max 550 [get_ports rdreq_* -filter "direction == output"]
set_output_delay {*}$outside -min   0 [get_ports rdreq_* -filter "direction == output"]
set_input_delay  {*}$outside -max 550 [get_ports rdreq_* -filter "direction == input"]
set_input_delay  {*}$outside -min  20 [get_ports rdreq_* -filter "direction == input"]

# Read data, from the distribution register at the centre of the top
set_input_delay  {*}$outside -max 550 [get_ports rddata_*]
set_input_delay  {*}$outside -min  20 [get_ports rddata_*]

# Results, to the write engine
set_output_delay {*}$outside -max 550 [get_ports wrreq_* -filter "direction == output"]
set_output_delay {*}$outside -min   0 [get_ports wrreq_* -filter "direction == output"]
set_input_delay  {*}$outside -max 550 [get_ports wrreq_* -filter "direction == input"]
set_input_delay  {*}$outside -min  20 [get_ports wrreq_* -filter "direction == input"]

# Scan
set_input_delay  {*}$outside -max 550 [get_ports {scan_en scan_in*}]
set_input_delay  {*}$outside -min  20 [get_ports {scan_en scan_in*}]
set_output_delay {*}$outside -max 550 [get_ports scan_out*]
set_output_delay {*}$outside -min   0 [get_ports scan_out*]
