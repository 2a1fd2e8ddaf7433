# blackthorn-decon, four-engine speed grade, flat block in asap7
kind = "block"
kit = "asap7"

# size: about 114,000 synthesised cells at first synthesis with ENGINES = 4 (the two-engine grade: about 97,000)
cells = 115000

[limits]
ir_drop_pct = 2.5

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# sram powers for ir analysis
[power]
macro_mw.fakeram7_256x32 = 1.2
macro_mw.fakeram_256x128 = 2.5
macro_mw.fakeram_256x64 = 1.8
macro_mw.fakeram7_64x28 = 0.6

# clocks by mode
[[timing.clock]]
name = ["clk_core"]
modes = ["func"]
period_ns = 0.943

[[timing.clock]]
name = ["clk_out"]
modes = ["func"]
period_ns = 1.66667

[[timing.clock]]
name = ["clk_core", "clk_out"]
modes = ["shift"]
period_ns = 10.0

[[timing.clock]]
name = ["clk_core"]
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = ["clk_out"]
uncertainty_ns = [0.008, 0.050]

# port budgets by interface and mode
[[timing.port]]
name = ["s_axis_*"]
modes = ["func"]
input_ns = [0.0, 0.425]
output_ns = [0.0, 0.425]

[[timing.port]]
name = ["status_*"]
modes = ["func"]
output_ns = [0.0, 0.425]
optional = true

[[timing.port]]
name = ["m_axis_*"]
modes = ["func"]
input_ns = [0.0, 0.75]
output_ns = [0.0, 0.75]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10.0

# throughput and accuracy from the workload run
# four engines: one tile every 256 cycles, one output pixel every 4 cycles
[[goal]]
figure = "bench_cycles_per_pixel"
max = 4.0

[[goal]]
figure = "bench_pixels_within_1lsb_pct"
min = 99.9

# outline at 54% starting utilization and 1.6:1: about 13,800 um2 of synthesised cells and 8,515 um2 of macros
# give a core of about 257.3 x 160.8 um and a die of about 261.6 x 165.1 um (43,200 um2); the bound allows 1% over that estimate
[[goal]]
figure = "die_area_um2"
max = 43650

[[goal]]
figure = "die_aspect"
value = "die_width_um / die_height_um"
min = 1.55
max = 1.65
