// Histogram dump sequencer: reads and clears one chunk of 16 bins at a time into a chunk buffer.
module hist_dump (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             gates_open,
  input  logic             dump_request,

  // BANKS
  output logic [3:0]       read_valid,
  output logic [3:0][7:0]  read_addr,
  input  logic [3:0]       read_accept,
  input  logic [3:0]       return_valid,
  input  logic [3:0][7:0]  return_addr,
  input  logic [3:0][31:0] return_data,

  // CHUNK TO THE FORMATTER
  output logic             chunk_ready,
  output logic [5:0]       chunk_index,
  input  logic [4:0]       word_select,    // count[31:16] of bin n is word 2n, count[15:0] word 2n+1
  output logic [15:0]      word,
  input  logic             chunk_sent
);

  logic              active;
  logic              filling;
  logic [3:0][2:0]   issued;     // reads issued to each bank for this chunk, 0 to 4
  logic [4:0]        received;
  logic [2:0]        returns;
  logic [15:0][31:0] chunk;
  logic [15:0]       bin_select;    // one-hot bin of word_select
  logic              half_select;
  logic [31:0]       bin_count;

  // READ REQUESTS
  // Bank k holds bins 4a+k, so chunk c needs addresses 4c to 4c+3 from every bank.
  for (genvar k = 0; k < 4; k++) begin : g_read
    assign read_valid[k] = filling && !issued[k][2];
    assign read_addr[k]  = {chunk_index, issued[k][1:0]};
  end

  always_comb begin
    returns = 3'd0;
    for (int k = 0; k < 4; k++) begin
      returns = returns + {2'd0, return_valid[k]};
    end
  end

  // SEQUENCE
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active      <= 1'b0;
      filling     <= 1'b0;
      chunk_index <= 6'd0;
      issued      <= '0;
      received    <= 5'd0;
      chunk_ready <= 1'b0;
    end else begin
      for (int k = 0; k < 4; k++) begin
        if (read_valid[k] && read_accept[k]) begin
          issued[k] <= issued[k] + 3'd1;
        end
      end

      if (filling) begin
        received <= received + {2'd0, returns};
        if (received + {2'd0, returns} == 5'd16) begin
          filling     <= 1'b0;
          chunk_ready <= 1'b1;
        end
      end

      if (dump_request && !active) begin
        active      <= 1'b1;
        filling     <= 1'b1;
        chunk_index <= 6'd0;
        issued      <= '0;
        received    <= 5'd0;
      end

      if (chunk_sent) begin
        chunk_ready <= 1'b0;
        if (chunk_index == 6'd63) begin
          active <= 1'b0;
        end else begin
          chunk_index <= chunk_index + 6'd1;
          filling     <= 1'b1;
          issued      <= '0;
          received    <= 5'd0;
        end
      end
    end
  end

  // CHUNK BUFFER
  // Bank k returns bin 4a+k of the chunk at address a. Its four bins are held in two pairs, bins k and
  // k+4 behind one clock gate and bins k+8 and k+12 behind another, each opened by a return to its pair.
  for (genvar k = 0; k < 4; k++) begin : g_bank
    for (genvar h = 0; h < 2; h++) begin : g_pair
      logic             load;
      logic             pair_clock;
      logic [1:0][31:0] pair;

      assign load = return_valid[k] && return_addr[k][1] == 1'(h);

      clock_gate u_gate (
        .clk         (clk),
        .enable      (load),
        .test_enable (gates_open),
        .gated_clock (pair_clock)
      );

      always_ff @(posedge pair_clock or negedge rst_n) begin
        if (!rst_n) begin
          pair <= '0;
        end else if (load) begin
          pair[return_addr[k][0]] <= return_data[k];
        end
      end

      assign chunk[8 * h + k]     = pair[0];
      assign chunk[8 * h + 4 + k] = pair[1];
    end
  end

  // CHUNK WORD
  // word_select is decoded into a one-hot register first, so that each select flop drives 32 bits of
  // the chunk instead of 512. The formatter moves word_select once per clk_ro period and loads the word
  // four core cycles later, which leaves room for both registers.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bin_select  <= 16'd0;
      half_select <= 1'b0;
    end else begin
      bin_select  <= 16'd1 << word_select[4:1];
      half_select <= word_select[0];
    end
  end

  always_comb begin
    bin_count = 32'd0;
    for (int b = 0; b < 16; b++) begin
      bin_count = bin_count | (chunk[b] & {32{bin_select[b]}});
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      word <= 16'd0;
    end else begin
      word <= half_select ? bin_count[15:0] : bin_count[31:16];
    end
  end

endmodule
