module dgr_collect
  import dgr_pkg::*;
(
  input  logic                              clk,
  input  logic                              reset_n,

  // drains and read beats
  input  logic                              drain_start,
  output logic                              results_read,
  output logic                              read_request,
  output logic [WORD_INDEX_WIDTH-1:0]       read_word,
  input  logic                              read_grant,

  // tile results
  input  logic [15:0][RESULT_WIDTH-1:0]     tile_result,

  // output buffer
  input  logic                              buffer_full,
  output logic                              write_request,
  output logic [127:0]                      write_data,
  input  logic                              write_grant,

  output logic                              pass_done
);

  // Cycles from a granted read beat to its word in the gather register:
  // beat register, memory stage, centre and row registers, the tile's read
  // latency, then the row capture and gather registers.
  localparam int CAPTURE_DELAY = 4 + READ_LATENCY + 2;
  localparam int CHANNEL_WIDTH = $clog2(CHANNELS);
  localparam int WAIT_WIDTH = $clog2(RESULT_LATENCY);

  // read beats
  // One visibility is collected at a time, so the tile stays fixed from its
  // first read beat until its word is written.
  logic                     reading;
  logic [WAIT_WIDTH-1:0]    wait_count;
  logic [3:0]               tile;
  logic [CHANNEL_WIDTH-1:0] channel;
  logic [2:0]               beats;
  logic                     owned;
  logic                     last_tile;
  logic                     last_channel;

  assign last_tile = tile == 4'd15;
  assign last_channel = channel == CHANNEL_WIDTH'(CHANNELS - 1);
  assign results_read = !reading;
  assign read_request = reading && wait_count == '0 && (owned ? !beats[2] : !buffer_full);
  assign read_word = WORD_INDEX_WIDTH'({channel, beats[1:0]});

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      reading <= 1'b0;
      wait_count <= '0;
      tile <= '0;
      channel <= '0;
      beats <= '0;
      owned <= 1'b0;
    end else begin
      if (wait_count != '0) begin
        wait_count <= wait_count - 1'b1;
      end
      if (drain_start) begin
        reading <= 1'b1;
        wait_count <= WAIT_WIDTH'(RESULT_LATENCY - 1);
      end
      if (read_grant) begin
        owned <= 1'b1;
        beats <= beats + 3'd1;
        if (beats == 3'd3 && last_tile && last_channel) begin
          reading <= 1'b0;
        end
      end
      if (write_grant) begin
        owned <= 1'b0;
        beats <= '0;
        if (last_channel) begin
          channel <= '0;
          tile <= tile + 4'd1;
        end else begin
          channel <= channel + 1'b1;
        end
      end
    end
  end

  // capture
  logic [CAPTURE_DELAY-1:0]         capture;
  logic [7:0][RESULT_WIDTH-1:0]     row_capture;
  logic [RESULT_WIDTH-1:0]          gathered;
  logic [1:0]                       words;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      capture <= '0;
      words <= '0;
      write_request <= 1'b0;
    end else begin
      capture <= {capture[CAPTURE_DELAY-2:0], read_grant};
      if (capture[CAPTURE_DELAY-1]) begin
        words <= words + 2'd1;
        if (words == 2'd3) begin
          write_request <= 1'b1;
        end
      end
      if (write_grant) begin
        write_request <= 1'b0;
      end
    end
  end

  // per row and side, then one of eight
  for (genvar r = 0; r < 8; r++) begin : row
    always_ff @(posedge clk) begin
      row_capture[r] <= tile[0] ? tile_result[2 * r + 1] : tile_result[2 * r];
    end
  end

  always_ff @(posedge clk) begin
    gathered <= row_capture[tile[3:1]];
  end

  always_ff @(posedge clk) begin
    if (capture[CAPTURE_DELAY-1]) begin
      write_data <= {gathered, write_data[127:RESULT_WIDTH]};
    end
  end

  assign pass_done = write_grant && last_tile && last_channel;

endmodule
