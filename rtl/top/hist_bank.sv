// One histogram bank: 256 bins in a two-port SRAM, one increment or dump read per cycle.
module hist_bank (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        gates_open,
  output logic        ready,           // the bins have been cleared since reset

  // INCREMENT
  input  logic        inc_valid,
  input  logic [7:0]  inc_addr,

  // DUMP READ AND CLEAR
  input  logic        dump_valid,
  input  logic [7:0]  dump_addr,
  output logic        dump_accept,
  output logic        dump_rvalid,
  output logic [7:0]  dump_raddr,
  output logic [31:0] dump_rdata
);

  logic        clearing;
  logic [7:0]  clear_addr;

  logic        read;
  logic [7:0]  read_addr;

  logic        s1_valid;
  logic        s1_inc;
  logic        s1_dump;
  logic [7:0]  s1_addr;

  logic        s2_valid;
  logic        s2_inc;
  logic        s2_dump;
  logic [7:0]  s2_addr;
  logic [31:0] s2_rdata;        // SRAM read data, no logic in front
  logic        s2_hit_last;
  logic        s2_hit_older;

  logic        last_valid;      // written at the end of the previous cycle
  logic [7:0]  last_addr;
  logic [31:0] last_data;
  logic [31:0] older_data;      // written two cycles ago

  logic [31:0] sram_rdata;
  logic [31:0] rdata_next;
  logic [31:0] last_next;
  logic [31:0] older_next;
  logic [31:0] count_next;
  logic        write;
  logic [7:0]  write_addr;
  logic [31:0] write_data;
  logic        dump_load;

  logic        s1_clock;
  logic        s2_clock;
  logic        last_clock;
  logic        dump_clock;

  // CLEAR AFTER RESET
  // The SRAM powers up with random contents, so every bin is written to zero before the bank takes work.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      clearing   <= 1'b1;
      clear_addr <= 8'd0;
    end else if (clearing) begin
      clear_addr <= clear_addr + 8'd1;
      if (clear_addr == 8'hFF) begin
        clearing <= 1'b0;
      end
    end
  end

  assign ready = !clearing;

  // STAGE 0: READ ON PORT B
  // A dump read waits for a cycle without an increment, or joins an increment of the same bin.
  // An increment reads in any case, so read leaves out the address compare of dump_accept and
  // stays shallow enough to open the stage 1 clock gate.
  assign dump_accept = dump_valid && !clearing && (!inc_valid || inc_addr == dump_addr);
  assign read        = inc_valid || (dump_valid && !clearing);
  assign read_addr   = inc_valid ? inc_addr : dump_addr;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s1_valid <= 1'b0;
      s1_inc   <= 1'b0;
      s1_dump  <= 1'b0;
    end else begin
      s1_valid <= read;
      s1_inc   <= inc_valid;
      s1_dump  <= dump_accept;
    end
  end

  // Address and data fields load only with an operation in their stage. In every other cycle the
  // stage's valid bit is low, and no forward select or output reads them.
  clock_gate u_gate_s1 (
    .clk         (clk),
    .enable      (read),
    .test_enable (gates_open),
    .gated_clock (s1_clock)
  );

  always_ff @(posedge s1_clock or negedge rst_n) begin
    if (!rst_n) begin
      s1_addr <= 8'd0;
    end else if (read) begin
      s1_addr <= read_addr;
    end
  end

  // STAGE 1: READ DATA INTO A FLOP
  // The forward selects are decided here from addresses, so stage 2 has only a mux and the add.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s2_valid     <= 1'b0;
      s2_inc       <= 1'b0;
      s2_dump      <= 1'b0;
      s2_rdata     <= 32'd0;
      s2_hit_last  <= 1'b0;
      s2_hit_older <= 1'b0;
    end else begin
      s2_valid     <= s1_valid;
      s2_inc       <= s1_inc;
      s2_dump      <= s1_dump;
      s2_rdata     <= sram_rdata;
      s2_hit_last  <= s2_valid && s2_addr == s1_addr;
      s2_hit_older <= last_valid && last_addr == s1_addr;
    end
  end

  clock_gate u_gate_s2 (
    .clk         (clk),
    .enable      (s1_valid),
    .test_enable (gates_open),
    .gated_clock (s2_clock)
  );

  always_ff @(posedge s2_clock or negedge rst_n) begin
    if (!rst_n) begin
      s2_addr <= 8'd0;
    end else if (s1_valid) begin
      s2_addr <= s1_addr;
    end
  end

  // STAGE 2: ADD ONE, FORWARD, WRITE ON PORT A
  // Both older operations on the bin are still in flight when this one read the SRAM: the last one
  // wrote after the read, the one before wrote on the read's own edge. Every candidate is incremented
  // straight from its flop and the forward select comes last, which keeps the carry chain off the select.
  // The carries come from a prefix AND in five levels instead of a ripple through 32 bits.
  function automatic logic [31:0] add_one(input logic [31:0] value, input logic enable);
    logic [31:0] ones;          // bits 0 to i of value are all one
    ones = value;
    for (int span = 1; span < 32; span = span * 2) begin
      for (int i = 31; i >= span; i--) begin
        ones[i] = ones[i] && ones[i - span];
      end
    end

    if (enable && !ones[31]) begin
      return value ^ {ones[30:0], 1'b1};
    end
    return value;
  endfunction

  assign rdata_next = add_one(s2_rdata, s2_inc);
  assign last_next  = add_one(last_data, s2_inc);
  assign older_next = add_one(older_data, s2_inc);

  always_comb begin
    if (s2_hit_last) begin
      count_next = last_next;
    end else if (s2_hit_older) begin
      count_next = older_next;
    end else begin
      count_next = rdata_next;
    end
  end

  assign write      = clearing || s2_valid;
  assign write_addr = clearing ? clear_addr : s2_addr;
  assign write_data = (clearing || s2_dump) ? 32'd0 : count_next;

  // The forwarding pair loads in every cycle, so that an older write is never forwarded stale.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      last_valid  <= 1'b0;
      last_data   <= 32'd0;
      older_data  <= 32'd0;
    end else begin
      last_valid  <= s2_valid;
      last_data   <= write_data;
      older_data  <= last_data;
    end
  end

  clock_gate u_gate_last (
    .clk         (clk),
    .enable      (s2_valid),
    .test_enable (gates_open),
    .gated_clock (last_clock)
  );

  always_ff @(posedge last_clock or negedge rst_n) begin
    if (!rst_n) begin
      last_addr <= 8'd0;
    end else if (s2_valid) begin
      last_addr <= s2_addr;
    end
  end

  // DUMP DATA
  assign dump_load = s2_valid && s2_dump;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dump_rvalid <= 1'b0;
    end else begin
      dump_rvalid <= dump_load;
    end
  end

  clock_gate u_gate_dump (
    .clk         (clk),
    .enable      (dump_load),
    .test_enable (gates_open),
    .gated_clock (dump_clock)
  );

  always_ff @(posedge dump_clock or negedge rst_n) begin
    if (!rst_n) begin
      dump_raddr <= 8'd0;
      dump_rdata <= 32'd0;
    end else if (dump_load) begin
      dump_raddr <= s2_addr;
      dump_rdata <= count_next;
    end
  end

  // SRAM
  sram_dp_256x32 u_sram (
    .clk        (clk),
    .write      (write),
    .write_addr (write_addr),
    .wdata      (write_data),
    .read       (read),
    .read_addr  (read_addr),
    .rdata      (sram_rdata)
  );

endmodule
