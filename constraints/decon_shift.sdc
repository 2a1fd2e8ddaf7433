set core_period 10000
set out_period 10000
source [file join [file dirname [info script]] decon_common.tcl]

# Shift holds scan_en high for the whole load and unload. Sign-off still times the registers behind
# the clock gates, so only the flow SDC has to leave scan_en free.
set_case_analysis 1 [get_ports scan_en]
# Test mode bypasses the reset synchronizers for the whole test.
set_case_analysis 1 [get_ports test_mode]

# tester budgets
source /opt/signoff/sdc.tcl

# input stream, status and chains 0 to 15 on clk_core
set outside [at_mean_arrival clk_core]
set inputs [get_ports {s_axis_tdata[63:0] s_axis_tvalid s_axis_tlast scan_in[15:0]}]
set outputs [get_ports {s_axis_tready status_error scan_out[15:0]}]
set_input_delay {*}$outside -max 3000 $inputs
set_input_delay {*}$outside -min 0 $inputs
set_output_delay {*}$outside -max 3000 $outputs
set_output_delay {*}$outside -min 0 $outputs

# output stream and chain 16 on clk_out
set outside [at_mean_arrival clk_out]
set inputs [get_ports {m_axis_tready scan_in[16]}]
set outputs [get_ports {m_axis_tdata[63:0] m_axis_tvalid m_axis_tlast scan_out[16]}]
set_input_delay {*}$outside -max 3000 $inputs
set_input_delay {*}$outside -min 0 $inputs
set_output_delay {*}$outside -max 3000 $outputs
set_output_delay {*}$outside -min 0 $outputs
