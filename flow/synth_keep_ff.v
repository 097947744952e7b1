// =============================================================================
// synth_keep_ff.v   Techmap rule that keeps a register through synthesis
// =============================================================================
// synth_desc.tcl applies it to the registers that hold stride bit 0. Mapped
// to the library's flip-flop before synthesis, a register is no longer one
// that synthesis can replace by a constant.
module \$_DFF_P_ (input D, input C, output Q);
  wire qn;
  DFFHQNx1_ASAP7_75t_L _TECHMAP_REPLACE_ (.CLK(C), .D(D), .QN(qn));
  assign Q = ~qn;
endmodule
