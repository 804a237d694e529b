// Eight-entry elastic buffer from the ADC clock into the core clock with Gray pointers.
module lane_efifo (
  input  logic        adc_clk_int,
  input  logic        rst_adc_n,
  input  logic        clk_core,
  input  logic        rst_core_n,
  input  logic        hold,           // ADC-domain reset register, clears the read side
  input  logic        word_valid,
  input  logic [12:0] word,
  output logic        read_valid,
  output logic [12:0] read_word,
  output logic        overflow        // one core cycle when the sticky flag rises
);

  logic [12:0] mem [8];
  logic [3:0]  wr_bin;
  logic [3:0]  wr_gray;
  logic [3:0]  rd_gray_sync;
  logic        full;
  logic        ovf_sticky;

  logic [3:0]  rd_bin;
  logic [3:0]  rd_gray;
  logic [3:0]  wr_gray_sync;
  logic        ovf_sync;
  logic        ovf_seen;

  logic [3:0]  wr_bin_next;
  logic [3:0]  rd_bin_next;

  // WRITE SIDE (ADC DOMAIN)
  assign full        = (wr_gray == {~rd_gray_sync[3:2], rd_gray_sync[1:0]});
  assign wr_bin_next = wr_bin + 4'd1;

  always_ff @(posedge adc_clk_int or negedge rst_adc_n) begin
    if (!rst_adc_n) begin
      for (int i = 0; i < 8; i++) begin
        mem[i] <= 13'd0;
      end
      wr_bin     <= 4'd0;
      wr_gray    <= 4'd0;
      ovf_sticky <= 1'b0;
    end else if (word_valid) begin
      if (full) begin
        ovf_sticky <= 1'b1;
      end else begin
        mem[wr_bin[2:0]] <= word;
        wr_bin           <= wr_bin_next;
        wr_gray          <= wr_bin_next ^ (wr_bin_next >> 1);
      end
    end
  end

  for (genvar k = 0; k < 4; k++) begin : g_rd_sync
    sync_2ff u_sync (
      .clk   (adc_clk_int),
      .rst_n (rst_adc_n),
      .d     (rd_gray[k]),
      .q     (rd_gray_sync[k])
    );
  end

  // READ SIDE (CORE DOMAIN)
  for (genvar k = 0; k < 4; k++) begin : g_wr_sync
    sync_2ff u_sync (
      .clk   (clk_core),
      .rst_n (rst_core_n),
      .d     (wr_gray[k]),
      .q     (wr_gray_sync[k])
    );
  end

  // The entry is read as soon as the synchronized write pointer shows it, so mem is stable by then.
  assign read_valid  = !hold && (rd_gray != wr_gray_sync);
  assign read_word   = mem[rd_bin[2:0]];
  assign rd_bin_next = rd_bin + 4'd1;

  // While the ADC domain is held, the write pointer sits at zero, so the read pointer is cleared to match.
  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      rd_bin  <= 4'd0;
      rd_gray <= 4'd0;
    end else if (hold) begin
      rd_bin  <= 4'd0;
      rd_gray <= 4'd0;
    end else if (read_valid) begin
      rd_bin  <= rd_bin_next;
      rd_gray <= rd_bin_next ^ (rd_bin_next >> 1);
    end
  end

  // OVERFLOW
  sync_2ff u_ovf_sync (
    .clk   (clk_core),
    .rst_n (rst_core_n),
    .d     (ovf_sticky),
    .q     (ovf_sync)
  );

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      ovf_seen <= 1'b0;
    end else begin
      ovf_seen <= ovf_sync;
    end
  end

  assign overflow = ovf_sync && !ovf_seen;

endmodule
