include = ["signoff/decon_e4.limits.toml", "signoff/decon_e4.bumps.toml"]
design = "designs/decon_e4.json"
patience = 4

[vars]
flow = "build/flow/e4"
stage = "final"

[files]
synth = "$flow/synth.v"
odb = "$flow/$stage.odb"
gds = "$flow/$stage.gds"

[[mode]]
name = "func"
sdc = ["constraints/decon_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/decon_shift.sdc"]

# the kit's model of the 64x28 is an empty stub and the others OR each write into the old word
[[macro]]
name = "fakeram7_256x32"
model = ["rtl/macros/fakeram7_256x32.sv"]

[[macro]]
name = "fakeram_256x128"
model = ["rtl/macros/fakeram_256x128.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["rtl/macros/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_64x28"
model = ["rtl/macros/fakeram7_64x28.sv"]

[[crossing]]
scheme = "synchroniser"
from = ["u_out_fifo.write_pointer_gray[*]_reg", "u_out_fifo.read_pointer_gray[*]_reg"]
reason = "Gray-coded FIFO pointers, each taken by a two-flop synchroniser in the other domain"

[[crossing]]
scheme = "qualified"
from = ["u_out_fifo.memory[*][*]_reg"]
reason = "FIFO words, read in clk_out only at addresses that the synchronised write pointer shows written"

[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_out_n"]
modes = ["func"]
reason = "each raw reset enters its own and the other domain through a two-flop reset synchroniser"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and chains stitched after placement; scan and test controls are 0 in functional operation"

[[allow]]
what = "constant_output"
names = ["m_axis_tdata[12]", "m_axis_tdata[13]", "m_axis_tdata[14]", "m_axis_tdata[15]", "m_axis_tdata[28]", "m_axis_tdata[29]", "m_axis_tdata[30]", "m_axis_tdata[31]", "m_axis_tdata[44]", "m_axis_tdata[45]", "m_axis_tdata[46]", "m_axis_tdata[47]", "m_axis_tdata[60]", "m_axis_tdata[61]", "m_axis_tdata[62]", "m_axis_tdata[63]"]
reason = "output pixels are 12-bit and the interface fixes bits 15:12 of every lane at zero"

# Yosys turns the Newton step's slope and offset lookups into constant tables and merges the seed
# index register into their read ports, so these six registers stand after the tables in the
# netlist. decon's netlist has the same move and pairs without the entry; the grade's does not once
# repair has touched the tables' outputs (run R030).
[[retimed]]
registers = ["u_filter.mantissa[9]", "u_filter.mantissa[10]", "u_filter.mantissa[11]", "u_filter.mantissa[12]", "u_filter.mantissa[13]", "u_filter.mantissa[14]"]
reason = "synthesis merges the seed index of the Newton step's slope and offset tables into the tables' read ports, so the six registers stand after the tables in the netlist"

# The grade ties in_scale of its forward row and inverse column engines and in_share of its inverse
# row engine at 1, so synthesis removes the registers that take those flags once per block, which
# have a constant input and no reset, and keeps the selects that they drive at the tied value
# (run R047). decon's shared engines take both values and keep these registers.
[[retimed]]
registers = ["g_four.u_fft_fwd_row.g_block_scale.block_scale", "g_four.u_fft_fwd_row.applied_scale", "g_four.u_fft_inv_col.g_block_scale.block_scale", "g_four.u_fft_inv_row.g_share.share_entry", "g_four.u_fft_inv_row.g_share.share_block"]
reason = "synthesis replaces the grade's per-block scale and share flag registers, whose input is tied at 1 and which have no reset, by that constant"
