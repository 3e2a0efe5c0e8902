module dgr_sync (
  input  logic clk,
  input  logic async_in,
  output logic sync_out
);

  logic stage;

  always_ff @(posedge clk) begin
    stage <= async_in;
    sync_out <= stage;
  end

endmodule
