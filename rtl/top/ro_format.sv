// Readout formatter: whole records as 16-bit words, one word per clk_ro period.
module ro_format (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             gates_open,
  input  logic             ro_enable,

  // RECORDS FROM THE MERGER
  input  logic             rec_valid,
  input  logic             rec_status,
  input  logic [1:0]       rec_lane,
  input  logic [61:0]      rec_data,
  output logic             rec_take,
  output logic [3:0]       lane_status_sent,

  // TOP STATUS
  input  logic             top_status_request,
  input  logic [15:0]      dropped_packets,
  input  logic [15:0]      deskew_errors,
  input  logic [15:0]      resyncs,
  input  logic [15:0]      range_misses,

  // HISTOGRAM DUMP
  input  logic             dump_request,
  output logic [3:0]       dump_valid,
  output logic [3:0][7:0]  dump_addr,
  input  logic [3:0]       dump_accept,
  input  logic [3:0]       dump_rvalid,
  input  logic [3:0][7:0]  dump_raddr,
  input  logic [3:0][31:0] dump_rdata,

  // PINS
  output logic [15:0]      ro_d,
  output logic             ro_valid
);

  localparam logic [3:0] KIND_EVENT  = 4'h1;
  localparam logic [3:0] KIND_CHUNK  = 4'h2;
  localparam logic [3:0] KIND_LANE   = 4'h3;
  localparam logic [3:0] KIND_TOP    = 4'h4;

  logic        busy;
  logic        sending_chunk;
  logic        last_was_chunk;
  logic        top_pending;
  logic [79:0] body;              // words after the header, first in the top bits
  logic [79:0] body_next;
  logic [39:0] body_high;
  logic [39:0] body_low;
  logic        body_high_clock;
  logic        body_low_clock;
  logic [2:0]  body_left;
  logic [4:0]  chunk_word;
  logic        chunk_last;        // chunk_word is the chunk's last word

  logic        chunk_ready;
  logic [5:0]  chunk_index;
  logic [15:0] chunk_data;
  logic        chunk_sent;

  logic        record_ready;
  logic        start_chunk;
  logic        start_top;
  logic        start_record;

  logic [5:0]  event_flags;
  logic [3:0]  event_seq;
  logic [15:0] event_amplitude;
  logic [31:0] event_tof;

  // DUMP SEQUENCER
  hist_dump u_dump (
    .clk          (clk),
    .rst_n        (rst_n),
    .gates_open    (gates_open),
    .dump_request (dump_request),
    .read_valid   (dump_valid),
    .read_addr    (dump_addr),
    .read_accept  (dump_accept),
    .return_valid (dump_rvalid),
    .return_addr  (dump_raddr),
    .return_data  (dump_rdata),
    .chunk_ready  (chunk_ready),
    .chunk_index  (chunk_index),
    .word_select  (chunk_word),
    .word         (chunk_data),
    .chunk_sent   (chunk_sent)
  );

  // SOURCE CHOICE
  // Chunks and other records take turns when both wait.
  assign record_ready = top_pending || rec_valid;
  assign start_chunk  = ro_enable && !busy && chunk_ready && !(record_ready && last_was_chunk);
  assign start_top    = ro_enable && !busy && !start_chunk && top_pending;
  assign start_record = ro_enable && !busy && !start_chunk && !top_pending && rec_valid;

  assign rec_take = start_record;

  // LAST CHUNK WORD
  // The sequence registers move only with ro_enable, so the flag is ready in the cycle after them and
  // chunk_sent reaches the dump sequencer from two flops.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      chunk_last <= 1'b0;
    end else begin
      chunk_last <= busy && sending_chunk && chunk_word == 5'd31;
    end
  end

  assign chunk_sent = ro_enable && chunk_last;

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      lane_status_sent[k] = start_record && rec_status && rec_lane == 2'(k);
    end
  end

  assign event_flags     = rec_data[57:52];
  assign event_seq       = rec_data[51:48];
  assign event_amplitude = rec_data[47:32];
  assign event_tof       = rec_data[31:0];

  // TOP STATUS REQUEST
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      top_pending <= 1'b0;
    end else if (top_status_request) begin
      top_pending <= 1'b1;
    end else if (start_top) begin
      top_pending <= 1'b0;
    end
  end

  // WORD SEQUENCE AND OUTPUT REGISTERS
  // Loaded only with ro_enable, so ro_d and ro_valid change one core period after clk_ro rises.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ro_d           <= 16'd0;
      ro_valid       <= 1'b0;
      busy           <= 1'b0;
      sending_chunk  <= 1'b0;
      last_was_chunk <= 1'b0;
      body_left      <= 3'd0;
      chunk_word     <= 5'd0;
    end else if (ro_enable) begin
      ro_valid <= 1'b1;

      if (busy && sending_chunk) begin
        ro_d       <= chunk_data;
        chunk_word <= chunk_word + 5'd1;
        if (chunk_last) begin
          busy          <= 1'b0;
          sending_chunk <= 1'b0;
        end
      end else if (busy) begin
        ro_d      <= body[79:64];
        body_left <= body_left - 3'd1;
        if (body_left == 3'd1) begin
          busy <= 1'b0;
        end
      end else if (start_chunk) begin
        ro_d           <= {KIND_CHUNK, 2'b00, chunk_index, 4'h0};
        busy           <= 1'b1;
        sending_chunk  <= 1'b1;
        chunk_word     <= 5'd0;
        last_was_chunk <= 1'b1;
      end else if (start_top) begin
        ro_d           <= {KIND_TOP, 12'h000};
        body_left      <= 3'd4;
        busy           <= 1'b1;
        last_was_chunk <= 1'b0;
      end else if (start_record && rec_status) begin
        ro_d           <= {KIND_LANE, 2'b00, rec_lane, 8'h00};
        body_left      <= 3'd5;
        busy           <= 1'b1;
        last_was_chunk <= 1'b0;
      end else if (start_record) begin
        ro_d           <= {KIND_EVENT, rec_lane, event_flags, event_seq};
        body_left      <= 3'd3;
        busy           <= 1'b1;
        last_was_chunk <= 1'b0;
      end else begin
        ro_d     <= 16'd0;
        ro_valid <= 1'b0;
      end
    end
  end

  // RECORD BODY
  // The body takes the branches of the word sequence above and holds in the others.
  always_comb begin
    body_next = body;
    if (busy) begin
      if (!sending_chunk) begin
        body_next = {body[63:0], 16'd0};
      end
    end else if (start_top) begin
      body_next = {dropped_packets, deskew_errors, resyncs, range_misses, 16'd0};
    end else if (start_record && rec_status) begin
      body_next = {rec_data[61:46], rec_data[45:30], rec_data[29:14], 6'd0, rec_data[13:4], 13'd0, rec_data[2:0]};
    end else if (start_record) begin
      body_next = {event_amplitude, event_tof, 32'd0};
    end
  end

  // Each half of the body has its own clock gate, opened by ro_enable like the word sequence.
  clock_gate u_gate_body_high (
    .clk         (clk),
    .enable      (ro_enable),
    .test_enable (gates_open),
    .gated_clock (body_high_clock)
  );

  clock_gate u_gate_body_low (
    .clk         (clk),
    .enable      (ro_enable),
    .test_enable (gates_open),
    .gated_clock (body_low_clock)
  );

  always_ff @(posedge body_high_clock or negedge rst_n) begin
    if (!rst_n) begin
      body_high <= 40'd0;
    end else if (ro_enable) begin
      body_high <= body_next[79:40];
    end
  end

  always_ff @(posedge body_low_clock or negedge rst_n) begin
    if (!rst_n) begin
      body_low <= 40'd0;
    end else if (ro_enable) begin
      body_low <= body_next[39:0];
    end
  end

  assign body = {body_high, body_low};

endmodule
