// hand-written: a netlist whose SLVT share (50%) is over the limit, for scripts/slvt_share.py
module two_cells (input a, output y, output z);
  INVx1_ASAP7_75t_SL u_fast (.A(a), .Y(y));
  INVx1_ASAP7_75t_L u_base (.A(a), .Y(z));
endmodule
