module dgr_link_out (
  input  logic         clk,
  input  logic         reset_n,

  // link
  output logic         out_valid,
  input  logic         out_ready,
  output logic [127:0] out_data,

  // collector
  input  logic         write_request,
  input  logic [127:0] write_data,
  output logic         write_grant,
  output logic         buffer_full,

  // output buffer
  output logic         buffer_enable,
  output logic         buffer_write,
  output logic [7:0]   buffer_address,
  output logic [127:0] buffer_write_data,
  input  logic [127:0] buffer_read_data
);

  logic [7:0]   write_pointer;
  logic [7:0]   read_pointer;
  logic [8:0]   stored;
  logic         fetching;
  logic         head_valid;
  logic [127:0] head_data;
  logic         spare_valid;
  logic [127:0] spare_data;

  // fetch ahead
  // Head, spare and the word in flight never exceed two, so a consumer that
  // takes every cycle gets a word every cycle.
  logic take;
  logic fetch;
  logic room;

  assign take = head_valid && out_ready;
  assign room = take || !(head_valid && (spare_valid || fetching));
  assign fetch = stored != 9'd0 && room;
  assign write_grant = write_request && !fetch;
  assign buffer_full = stored[8];

  assign buffer_enable = fetch || write_grant;
  assign buffer_write = !fetch;
  assign buffer_address = fetch ? read_pointer : write_pointer;
  assign buffer_write_data = write_data;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      stored <= '0;
      fetching <= 1'b0;
      head_valid <= 1'b0;
      spare_valid <= 1'b0;
    end else begin
      if (write_grant) begin
        write_pointer <= write_pointer + 8'd1;
      end
      if (fetch) begin
        read_pointer <= read_pointer + 8'd1;
      end
      stored <= stored + 9'(write_grant) - 9'(fetch);
      fetching <= fetch;
      if (!head_valid || take) begin
        head_valid <= spare_valid || fetching;
        spare_valid <= spare_valid && fetching;
      end else if (fetching) begin
        spare_valid <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!head_valid || take) begin
      if (spare_valid) begin
        head_data <= spare_data;
      end else begin
        head_data <= buffer_read_data;
      end
    end
    if (fetching && (spare_valid || (head_valid && !take))) begin
      spare_data <= buffer_read_data;
    end
  end

  assign out_valid = head_valid && reset_n;
  assign out_data = head_data;

endmodule
