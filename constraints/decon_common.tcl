# clocks
create_clock -name clk_core -period $core_period [get_ports clk_core]
create_clock -name clk_out -period $out_period [get_ports clk_out]
set_clock_uncertainty -setup 28 [get_clocks clk_core]
set_clock_uncertainty -setup 50 [get_clocks clk_out]
set_clock_uncertainty -hold 8 [get_clocks {clk_core clk_out}]

# propagated once the tree is built
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM macros have only a typical Liberty view, so their delays carry 10% each way instead of 5%.
foreach macro {fakeram7_256x32 fakeram_256x128 fakeram_256x64 fakeram7_64x28} {
  set_timing_derate -early 0.90 -cell_delay [get_lib_cells */$macro]
  set_timing_derate -late 1.10 -cell_delay [get_lib_cells */$macro]
}

# port drive and load
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]

# output fifo crossing
set write_gray [get_pins u_out_fifo.write_pointer_gray*/CLK]
set write_sync [get_pins u_out_fifo.u_sync_write_pointer.*_meta*/D]
set read_gray [get_pins u_out_fifo.read_pointer_gray*/CLK]
set read_sync [get_pins u_out_fifo.u_sync_read_pointer.*_meta*/D]
set fifo_words [get_pins u_out_fifo.memory*/CLK]

# The write pointer can step on every clk_core edge, so its Gray code must reach the clk_out
# synchronizer within one clk_core period, or two steps could be sampled at once.
set_max_delay -ignore_clock_latency $core_period -from $write_gray -to $write_sync
# The synchronizer takes the pointer asynchronously, so the crossing has no hold relation.
set_false_path -hold -from $write_gray -to $write_sync

# The read pointer steps at most once a clk_out period, but takes the write pointer's tighter bound
# so that one rule covers both Gray buses.
set_max_delay -ignore_clock_latency $core_period -from $read_gray -to $read_sync
# The synchronizer takes the pointer asynchronously, so the crossing has no hold relation.
set_false_path -hold -from $read_gray -to $read_sync

# A word is loaded in clk_out (into the output register and the block count) at least two clk_out
# periods after the write pointer that covers it changes, so one clk_core period keeps it settled.
set_max_delay -ignore_clock_latency $core_period -from $fifo_words -to [get_clocks clk_out]
# A word does not change while it can be read, so the crossing has no hold relation.
set_false_path -hold -from $fifo_words -to [get_clocks clk_out]

# asynchronous resets
set resets [get_ports {rst_core_n rst_out_n}]

# Each raw reset enters its own and the other domain through a reset synchronizer (and through the
# synchronizer's bypass in test mode), so it is an asynchronous input bounded by one clk_core period.
set_max_delay -ignore_clock_latency $core_period -from $resets
# Assertion and release are resynchronized in every domain, so the raw reset has no hold relation.
set_false_path -hold -from $resets
