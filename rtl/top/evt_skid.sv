// Four-entry skid buffer for one lane's event records.
module evt_skid (
  input  logic        clk,
  input  logic        rst_n,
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

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      entry     <= '0;
      write_ptr <= 2'd0;
      read_ptr  <= 2'd0;
      count     <= 3'd0;
    end else begin
      if (push) begin
        entry[write_ptr] <= push_data;
        write_ptr        <= write_ptr + 2'd1;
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

  assign head    = entry[read_ptr];
  assign empty   = count == 3'd0;
  assign several = count > 3'd1;

endmodule
