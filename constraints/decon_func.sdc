set core_period 943
set out_period 1666.67
source [file join [file dirname [info script]] decon_common.tcl]

# Scan and test controls are static in functional operation.
set_case_analysis 0 [get_ports {scan_en test_mode}]

# Outside test the chain inputs are held low, and only a shift (scan_en high) would take them in.
set_case_analysis 0 [get_ports {scan_in[16:0]}]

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

# output stream on clk_out
set outside [at_mean_arrival clk_out]
set inputs [get_ports m_axis_tready]
set outputs [get_ports {m_axis_tdata[63:0] m_axis_tvalid m_axis_tlast}]
set_input_delay {*}$outside -max 750 $inputs
set_input_delay {*}$outside -min 0 $inputs
set_output_delay {*}$outside -max 750 $outputs
set_output_delay {*}$outside -min 0 $outputs

# scan chain outputs
set outputs [get_ports {scan_out[16:0]}]

# The chain outputs follow the last flop of each chain, but nothing samples them outside a shift, so
# here they are bounded like asynchronous outputs by one clk_core period. The shift mode times them.
set_max_delay -ignore_clock_latency $core_period -to $outputs
# Nothing samples the chain outputs in functional mode, so they have no hold relation.
set_false_path -hold -to $outputs
