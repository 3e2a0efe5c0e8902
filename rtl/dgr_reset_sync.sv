module dgr_reset_sync (
  input  logic clk,
  input  logic reset_in_n,
  input  logic scan_mode,
  output logic reset_out_n
);

  // The kit's flops give only QN. The first stage is set by the reset and the
  // second cleared, so the pair needs a single inverter at the output.
  logic first_n;
  logic second_n;

  DFFASRHQNx1_ASAP7_75t_R u_first (
    .CLK(clk),
    .D(1'b0),
    .RESETN(1'b1),
    .SETN(reset_in_n),
    .QN(first_n)
  );

  DFFASRHQNx1_ASAP7_75t_R u_second (
    .CLK(clk),
    .D(first_n),
    .RESETN(reset_in_n),
    .SETN(1'b1),
    .QN(second_n)
  );

  // scan bypass
  assign reset_out_n = scan_mode ? reset_in_n : !second_n;

endmodule
