// Four fixes mapped onto one spare group, between scan flops of the
// design's kind, for make spare-fixes (specification, Release 1.3)
module spare_fixes (input clk, input rst_n, input se, input si, input a, input b, input c, input d, output q1, output q3, output q4, output q5, output sram_d);
  wire l1, l2, l3, l4, l5, l6, l7;
  // launching flops
  SDFHx1_ASAP7_75t_R f_a (.CLK(clk), .D(a), .SE(se), .SI(si), .QN(l1));
  SDFHx1_ASAP7_75t_R f_b (.CLK(clk), .D(b), .SE(se), .SI(si), .QN(l2));
  SDFHx1_ASAP7_75t_R f_c (.CLK(clk), .D(c), .SE(se), .SI(si), .QN(l3));
  SDFHx1_ASAP7_75t_R f_d (.CLK(clk), .D(d), .SE(se), .SI(si), .QN(l4));
  // the compute reset from its pipeline register, for timing (its polarity
  // is not modelled)
  wire r;
  SDFHx1_ASAP7_75t_R f_r (.CLK(clk), .D(rst_n), .SE(se), .SI(si), .QN(r));
  // fix 1: changed decode, d' = l1 & ~l2
  wire f1a, f1b, f1c;
  INVx2_ASAP7_75t_R  x1_inv (.A(l2), .Y(f1a));
  NAND2x1_ASAP7_75t_R x1_nand (.A(l1), .B(f1a), .Y(f1b));
  INVx2_ASAP7_75t_R  x1_inv2 (.A(f1b), .Y(f1c));
  SDFHx1_ASAP7_75t_R e1 (.CLK(clk), .D(f1c), .SE(se), .SI(si), .QN(q1));
  // fix 2: masked enable into an SRAM input, en' = l3 & ~l4, then hold buffers
  wire f2a, f2b, f2c, f2d;
  INVx2_ASAP7_75t_R  x2_inv (.A(l3), .Y(f2a));
  NOR2x1_ASAP7_75t_R x2_nor (.A(f2a), .B(l4), .Y(f2b));
  HB4xp67_ASAP7_75t_R x2_hb4 (.A(f2b), .Y(f2c));
  HB2xp67_ASAP7_75t_R x2_hb2 (.A(f2c), .Y(f2d));
  SDFHx1_ASAP7_75t_R e2 (.CLK(clk), .D(f2d), .SE(se), .SI(si), .QN(sram_d));
  // fix 3: changed mux select, s' = l1 ^ l4 selects l2 or l3
  wire f3a, f3b, f3c;
  XOR2x2_ASAP7_75t_R x3_xor (.A(l1), .B(l4), .Y(f3a));
  INVx2_ASAP7_75t_R  x3_inv (.A(f3a), .Y(f3b));
  AO22x1_ASAP7_75t_R x3_ao (.A1(f3a), .A2(l2), .B1(f3b), .B2(l3), .Y(f3c));
  SDFHx1_ASAP7_75t_R e3 (.CLK(clk), .D(f3c), .SE(se), .SI(si), .QN(q3));
  // fix 4: new sticky status bit, held in QN: set by a & b | c, cleared
  // by the compute reset, next QN = (QN | s) & rst_n; read into a read bit
  // as sel & QN | old
  wire hi, f4s, f4d, f4q, f4r;
  TIEHIx1_ASAP7_75t_R x4_hi (.H(hi));
  AO22x1_ASAP7_75t_R x4_set (.A1(l1), .A2(l2), .B1(l3), .B2(hi), .Y(f4s));
  OAI21x1_ASAP7_75t_R x4_hold (.A1(f4q), .A2(f4s), .B(r), .Y(f4d));
  SDFHx1_ASAP7_75t_R x4_ff (.CLK(clk), .D(f4d), .SE(se), .SI(si), .QN(f4q));
  AO22x1_ASAP7_75t_R x4_read (.A1(l4), .A2(f4q), .B1(l2), .B2(hi), .Y(f4r));
  SDFHx1_ASAP7_75t_R e4 (.CLK(clk), .D(f4r), .SE(se), .SI(si), .QN(q4));
  // long ECO wire: strong buffer
  BUFx6f_ASAP7_75t_R x5_buf (.A(l4), .Y(l5));
  SDFHx1_ASAP7_75t_R e5 (.CLK(clk), .D(l5), .SE(se), .SI(si), .QN(q5));
endmodule
