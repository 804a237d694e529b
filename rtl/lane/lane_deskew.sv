// Deskew buffer that aligns the lane on the frame flag and pops one sample per release.
module lane_deskew (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        dsk_rel,
  input  logic        dsk_resync,
  input  logic        hold,           // ADC domain held in reset
  input  logic        in_valid,
  input  logic [12:0] in_word,        // {frame, sample}
  input  logic        fifo_overflow,
  output logic        dsk_stb,
  output logic        dsk_stb_fr,
  output logic        dsk_pop_fr,
  output logic        dsk_err,
  output logic        dsk_ready,
  output logic        resync,         // registered resync, one cycle
  output logic        pop,            // a sample leaves the head this cycle
  output logic [11:0] head,
  output logic [31:0] sample_index    // index of the sample at the head
);

  logic        release_q;
  logic [12:0] buffer [8];
  logic [2:0]  wr_ptr;
  logic [2:0]  rd_ptr;
  logic [3:0]  count;
  logic [2:0]  quiet;                 // drop cycles left after a resync
  logic        found;
  logic        hold_q;

  logic        drop;
  logic        accept;
  logic        write;
  logic        write_overflow;
  logic        underflow;
  logic        hold_end;

  // PORT REGISTERS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      release_q <= 1'b0;
      resync    <= 1'b0;
      hold_q    <= 1'b0;
    end else begin
      release_q <= dsk_rel;
      resync    <= dsk_resync;
      hold_q    <= hold;
    end
  end

  // WRITE FILTER
  // After a resync the lane drops samples for eight cycles, then until one carries the frame flag.
  assign drop           = resync || (quiet != 3'd0);
  assign accept         = in_valid && !drop && (found || in_word[12]);
  assign write_overflow = accept && (count == 4'd8) && !pop;
  assign write          = accept && !write_overflow;

  // RELEASE
  assign pop          = release_q && !resync && (count != 4'd0);
  assign underflow    = release_q && !resync && (count == 4'd0);
  assign head         = buffer[rd_ptr][11:0];
  assign hold_end     = hold_q && !hold;

  // BUFFER
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int i = 0; i < 8; i++) begin
        buffer[i] <= 13'd0;
      end
      wr_ptr <= 3'd0;
      rd_ptr <= 3'd0;
      count  <= 4'd0;
    end else if (resync) begin
      wr_ptr <= 3'd0;
      rd_ptr <= 3'd0;
      count  <= 4'd0;
    end else begin
      if (write) begin
        buffer[wr_ptr] <= in_word;
        wr_ptr         <= wr_ptr + 3'd1;
      end
      if (pop) begin
        rd_ptr <= rd_ptr + 3'd1;
      end
      count <= count + {3'd0, write} - {3'd0, pop};
    end
  end

  // FRAME SEARCH
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      quiet     <= 3'd0;
      found     <= 1'b0;
      dsk_ready <= 1'b0;
    end else if (resync) begin
      quiet     <= 3'd7;
      found     <= 1'b0;
      dsk_ready <= 1'b0;
    end else if (hold) begin
      found     <= 1'b0;
      dsk_ready <= 1'b0;
    end else begin
      if (quiet != 3'd0) begin
        quiet <= quiet - 3'd1;
      end
      if (accept) begin
        found     <= 1'b1;
        dsk_ready <= 1'b1;
      end
    end
  end

  // RELEASE COUNT
  // Every release advances the count, even into an empty buffer, so that all lanes agree.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sample_index <= 32'd0;
    end else if (release_q) begin
      sample_index <= sample_index + 32'd1;
    end
  end

  // STATUS PORTS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dsk_stb    <= 1'b0;
      dsk_stb_fr <= 1'b0;
      dsk_pop_fr <= 1'b0;
      dsk_err    <= 1'b0;
    end else begin
      dsk_stb    <= write;
      dsk_stb_fr <= write && in_word[12];
      dsk_pop_fr <= pop && buffer[rd_ptr][12];
      dsk_err    <= fifo_overflow || write_overflow || underflow || hold_end;
    end
  end

endmodule
