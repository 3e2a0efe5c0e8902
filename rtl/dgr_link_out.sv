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

  localparam int DEPTH = 3;

  logic [7:0]                  write_pointer;
  logic [7:0]                  read_pointer;
  logic [8:0]                  stored;
  logic                        fetching;
  logic [1:0]                  held;
  logic [DEPTH-1:0][127:0]     word;

  // fetch ahead
  // The fetch decision uses registered state only, so out_ready reaches
  // nothing but the output registers' selects. Three output registers let a
  // consumer that takes every cycle get a word every cycle.
  logic       take;
  logic       fetch;
  logic [1:0] remaining;

  assign take = held != 2'd0 && out_ready;
  assign fetch = stored != 9'd0 && 3'(held) + 3'(fetching) < 3'(DEPTH);
  assign write_grant = write_request && !fetch;
  assign buffer_full = stored[8];

  assign buffer_enable = fetch || write_grant;
  assign buffer_write = !fetch;
  assign buffer_address = fetch ? read_pointer : write_pointer;
  assign buffer_write_data = write_data;

  assign remaining = held - 2'(take);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      stored <= '0;
      fetching <= 1'b0;
      held <= '0;
    end else begin
      if (write_grant) begin
        write_pointer <= write_pointer + 8'd1;
      end
      if (fetch) begin
        read_pointer <= read_pointer + 8'd1;
      end
      stored <= stored + 9'(write_grant) - 9'(fetch);
      fetching <= fetch;
      held <= remaining + 2'(fetching);
    end
  end

  // output registers, word 0 on the link
  for (genvar index = 0; index < DEPTH; index++) begin : output_word
    logic [127:0] shifted;

    if (index < DEPTH - 1) begin : shift
      assign shifted = take ? word[index + 1] : word[index];
    end else begin : last
      assign shifted = word[index];
    end

    always_ff @(posedge clk) begin
      if (fetching && remaining == 2'(index)) begin
        word[index] <= buffer_read_data;
      end else begin
        word[index] <= shifted;
      end
    end
  end

  assign out_valid = held != 2'd0 && reset_n;
  assign out_data = word[0];

endmodule
