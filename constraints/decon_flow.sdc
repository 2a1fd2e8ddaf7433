set core_period 943
set out_period 1666.67
source [file join [file dirname [info script]] decon_common.tcl]

# scan_en and test_mode stay free here so that one SDC serves the repair for both modes. Holding scan_en
# high as shift does would stop the clock at every clock gate in OpenSTA, and holding both low as func
# does would hide the scan enable and reset bypass paths. Both are static within a mode, so they are
# bounded like asynchronous inputs: scan_en by one clk_core period, since it must settle at the scan
# enables between the last shift edge and capture; test_mode, which changes only while no clock runs,
# by one shift period.
set_max_delay -ignore_clock_latency $core_period -from [get_ports scan_en]
set_max_delay -ignore_clock_latency 10000 -from [get_ports test_mode]
# A static control changes only between modes, so it has no hold relation.
set_false_path -hold -from [get_ports {scan_en test_mode}]

# port budgets
source /opt/signoff/sdc.tcl

# input stream and status on clk_core
set outside [at_mean_arrival clk_core]
set inputs [get_ports {s_axis_tdata[63:0] s_axis_tvalid s_axis_tlast}]
set outputs [get_ports {s_axis_tready status_error}]
set_input_delay {*}$outside -max 425 $inputs
set_input_delay {*}$outside -min 0 $inputs
set_output_delay {*}$outside -max 425 $outputs
set_output_delay {*}$outside -min 0 $outputs

# The chain ports keep the shift minimum of 0 ps, so the hold repair sees the shift checks at the ports.
# Their maximum is the whole functional period, which is tighter than the 7 ns that shift leaves them.
set inputs [get_ports {scan_in[15:0]}]
set outputs [get_ports {scan_out[15:0]}]
set_input_delay {*}$outside -max 0 $inputs
set_input_delay {*}$outside -min 0 $inputs
set_output_delay {*}$outside -max 0 $outputs
set_output_delay {*}$outside -min 0 $outputs

# output stream on clk_out
set outside [at_mean_arrival clk_out]
set inputs [get_ports m_axis_tready]
set outputs [get_ports {m_axis_tdata[63:0] m_axis_tvalid m_axis_tlast}]
set_input_delay {*}$outside -max 750 $inputs
set_input_delay {*}$outside -min 0 $inputs
set_output_delay {*}$outside -max 750 $outputs
set_output_delay {*}$outside -min 0 $outputs

# chain 16 on clk_out, as the clk_core chains
set inputs [get_ports {scan_in[16]}]
set outputs [get_ports {scan_out[16]}]
set_input_delay {*}$outside -max 0 $inputs
set_input_delay {*}$outside -min 0 $inputs
set_output_delay {*}$outside -max 0 $outputs
set_output_delay {*}$outside -min 0 $outputs
