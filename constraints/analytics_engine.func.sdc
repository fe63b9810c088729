# ===========================================================================
# analytics_engine.func.sdc : engine top, functional mode
# ===========================================================================

# ---------------------------------------------------------------------------
# Clocks
# ---------------------------------------------------------------------------

# ctrl_clk is clk divided by two outside the engine, rising with every other
# clk edge, so both are created on their ports and timed together.
create_clock -name clk      -period 1000 [get_ports clk]
create_clock -name ctrl_clk -period 2000 [get_ports ctrl_clk]

set_clock_uncertainty -setup 30 [get_clocks {clk ctrl_clk}]
set_clock_uncertainty -hold   8 [get_clocks {clk ctrl_clk}]

# ---------------------------------------------------------------------------
# On-chip variation
# ---------------------------------------------------------------------------

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The register files have a typical view only, used at every corner
set typical_only [get_lib_cells */fakeregfile_128x64]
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

set buffer_port_inputs  [get_ports {m_axi_* rst_n} -filter "direction == input"]
set buffer_port_outputs [get_ports m_axi_* -filter "direction == output"]
set control_inputs      [get_ports {s_axil_* ctrl_rst_n} -filter "direction == input"]
set control_outputs     [get_ports {s_axil_* irq} -filter "direction == output"]

set slow_inputs  [concat $buffer_port_inputs $control_inputs]
set other_inputs [delete_from_list [all_inputs] $slow_inputs]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y $slow_inputs
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y $other_inputs
set_load 4 [all_outputs]

source /opt/signoff/sdc.tcl
set core    [at_mean_arrival clk]
set control [at_mean_arrival ctrl_clk]

# ---------------------------------------------------------------------------
# clk: buffer port, south edge
# ---------------------------------------------------------------------------

set_input_delay  {*}$core -max 400 $buffer_port_inputs
set_input_delay  {*}$core -min   0 $buffer_port_inputs
set_output_delay {*}$core -max 400 $buffer_port_outputs
set_output_delay {*}$core -min   0 $buffer_port_outputs

# ---------------------------------------------------------------------------
# ctrl_clk: control port and interrupt, west edge
# ---------------------------------------------------------------------------

set_input_delay  {*}$control -max 1000 $control_inputs
set_input_delay  {*}$control -min    0 $control_inputs
set_output_delay {*}$control -max 1000 $control_outputs
set_output_delay {*}$control -min    0 $control_outputs

# ---------------------------------------------------------------------------
# Scan, west edge
# ---------------------------------------------------------------------------

# Chains 0 to 47 run on clk and chains 48 to 50 on ctrl_clk; scan_en reaches both.
set control_scan_inputs  [get_ports {scan_in[48] scan_in[49] scan_in[50]}]
set control_scan_outputs [get_ports {scan_out[48] scan_out[49] scan_out[50]}]
set core_scan_inputs     [delete_from_list [get_ports scan_in*] $control_scan_inputs]
set core_scan_outputs    [delete_from_list [get_ports scan_out*] $control_scan_outputs]

set_input_delay  {*}$core    -max 400 [get_ports scan_en]
set_input_delay  {*}$core    -min   0 [get_ports scan_en]
set_input_delay  {*}$control -max 400 [get_ports scan_en] -add_delay
set_input_delay  {*}$control -min   0 [get_ports scan_en] -add_delay
set_input_delay  {*}$core    -max 400 $core_scan_inputs
set_input_delay  {*}$core    -min   0 $core_scan_inputs
set_input_delay  {*}$control -max 400 $control_scan_inputs
set_input_delay  {*}$control -min   0 $control_scan_inputs
set_output_delay {*}$core    -max 400 $core_scan_outputs
set_output_delay {*}$core    -min   0 $core_scan_outputs
set_output_delay {*}$control -max 400 $control_scan_outputs
set_output_delay {*}$control -min   0 $control_scan_outputs

# With scan_en at 0 no flop selects its scan input, so setup from the scan
# inputs is not a functional path. The chains run about 500 um from these
# west-edge ports into the far partitions, which no 1 ns cycle carries.
# Shift mode times them, and hold stays checked here.
set_false_path -setup -from [get_ports scan_in*]

# scan_out is read only by the tester in shift mode, which times it. The
# setup check is dropped here for the same distance; hold stays checked.
set_false_path -setup -to [get_ports scan_out*]
