# ============================================================================
# shift.sdc : scan shift mode constraints, 100 MHz
# ============================================================================
# Units are ps and fF, as in the ASAP7 Liberty.

# ----------------------------------------------------------------------------
# Clock
# ----------------------------------------------------------------------------

create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold  8  [get_clocks clk]

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------

# scan_en is high while the chains shift, where every scan flop takes its
# scan input and every clock gate is forced open by its test enable, and low
# at the capture edge. It is not held by case analysis here: both values are
# timed at the shift clock, and scan_en itself gets its port budget below,
# from the pin through its buffer tree to every scan enable and clock-gate
# test enable, so that it settles between the last shift edge and the capture
# edge.

# ----------------------------------------------------------------------------
# Drivers and loads
# ----------------------------------------------------------------------------

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4  [all_outputs]
set_load 10 [get_ports weight_*]

# ----------------------------------------------------------------------------
# Derates
# ----------------------------------------------------------------------------

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The SRAM and register file macros have a typical view only, so they carry
# twice the derate of the standard cells.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram7_64x256]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeram7_64x256]
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeregfile_128x64]

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Scan chains and their enable, north edge
set scan_inputs  [get_ports {scan_en scan_in[*]}]
set scan_outputs [get_ports scan_out[*]]
set_input_delay  {*}$outside -min 0    $scan_inputs
set_input_delay  {*}$outside -max 4000 $scan_inputs
set_output_delay {*}$outside -min 0    $scan_outputs
set_output_delay {*}$outside -max 4000 $scan_outputs

# Functional ports
# These are idle while the chains shift and keep their budgets from func.
set pilot_inputs [get_ports {pilot_valid pilot_subband[*] pilot_data[*]}]
set_input_delay {*}$outside -min 0   $pilot_inputs
set_input_delay {*}$outside -max 364 $pilot_inputs

set weight_outputs [get_ports {weight_valid weight_beam[*] weight_subband[*] weight_data[*]}]
set_output_delay {*}$outside -min 0   $weight_outputs
set_output_delay {*}$outside -max 455 $weight_outputs

set config_inputs [get_ports {cfg_in_valid cfg_in_data[*] cfg_out_ready}]
set_input_delay {*}$outside -min 0   $config_inputs
set_input_delay {*}$outside -max 409 $config_inputs

set config_outputs [get_ports {cfg_in_ready cfg_out_valid cfg_out_data[*]}]
set_output_delay {*}$outside -min 0   $config_outputs
set_output_delay {*}$outside -max 409 $config_outputs

set beam_inputs [get_ports {beam_strobe beam_index[*]}]
set_input_delay {*}$outside -min 0   $beam_inputs
set_input_delay {*}$outside -max 409 $beam_inputs

# ----------------------------------------------------------------------------
# Reset
# ----------------------------------------------------------------------------

# rst_n is asserted asynchronously and enters only the first stage of
# reset_sync. It is bounded so that the wire from the southwest corner stays
# short, and it has no hold check because its edges are not related to clk.
set_max_delay -ignore_clock_latency 500 -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
