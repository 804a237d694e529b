// Four-entry skid buffer for one lane's event records.
module evt_skid (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        gates_open,
  input  logic        push,
  input  logic [63:0] push_data,
  input  logic        pop,
  output logic [63:0] head,
  output logic        empty,
  output logic        several          // two records or more
);

  logic [3:0][63:0] entry;
  logic [1:0]       write_ptr;
  logic [1:0]       read_ptr;
  logic [2:0]       count;

  // POINTERS AND COUNT
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_ptr <= 2'd0;
      read_ptr  <= 2'd0;
      count     <= 3'd0;
    end else begin
      if (push) begin
        write_ptr <= write_ptr + 2'd1;
      end

      if (pop) begin
        read_ptr <= read_ptr + 2'd1;
      end

      if (push && !pop) begin
        count <= count + 3'd1;
      end else if (pop && !push) begin
        count <= count - 3'd1;
      end
    end
  end

  // ENTRIES
  // Each entry has its own clock gate, opened by a push into that entry.
  for (genvar j = 0; j < 4; j++) begin : g_entry
    logic        load;
    logic        entry_clock;
    logic [63:0] record;

    assign load = push && write_ptr == 2'(j);

    clock_gate u_gate (
      .clk         (clk),
      .enable      (load),
      .test_enable (gates_open),
      .gated_clock (entry_clock)
    );

    always_ff @(posedge entry_clock or negedge rst_n) begin
      if (!rst_n) begin
        record <= 64'd0;
      end else if (load) begin
        record <= push_data;
      end
    end

    assign entry[j] = record;
  end

  assign head    = entry[read_ptr];
  assign empty   = count == 3'd0;
  assign several = count > 3'd1;

endmodule
