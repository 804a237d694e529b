// Four-record event queue in front of the registered evt_valid and evt_ready loop.
module lane_event (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        gates_open,     // scan shift or core reset
  input  logic        res_valid,
  input  logic [63:0] res_data,
  output logic        res_ready,
  input  logic        status_request,
  input  logic [63:0] status_record,
  output logic        evt_valid,
  output logic [63:0] evt_data,
  input  logic        evt_ready
);

  logic [63:0] queue [4];
  logic [1:0]  wr_ptr;
  logic [1:0]  rd_ptr;
  logic [2:0]  count;
  logic [2:0]  count_next;
  logic        ready_q;
  logic [7:0]  status_waiting;     // status records not yet queued

  logic        push_result;
  logic        push_status;
  logic        push;
  logic        send;

  // QUEUE
  // A fitter result has priority, and a waiting status record takes the next cycle with room.
  assign push_result = res_valid && res_ready;
  assign push_status = (status_waiting != 8'd0) && !res_valid && res_ready;
  assign push        = push_result || push_status;
  assign send        = ready_q && (count != 3'd0);
  assign count_next  = count + {2'd0, push} - {2'd0, send};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wr_ptr    <= 2'd0;
      rd_ptr    <= 2'd0;
      count     <= 3'd0;
      res_ready <= 1'b1;
    end else begin
      if (push) begin
        wr_ptr <= wr_ptr + 2'd1;
      end
      if (send) begin
        rd_ptr <= rd_ptr + 2'd1;
      end
      count     <= count_next;
      res_ready <= (count_next != 3'd4);
    end
  end

  // ENTRIES
  for (genvar i = 0; i < 4; i++) begin : g_entry
    logic        load;
    logic        entry_clock;
    logic [63:0] record;

    assign load = push && (wr_ptr == 2'(i));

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
        record <= push_result ? res_data : status_record;
      end
    end

    assign queue[i] = record;
  end

  // STATUS WAIT COUNT
  // A request at the count's limit is ignored.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      status_waiting <= 8'd0;
    end else if (status_request && !push_status) begin
      if (status_waiting != 8'd255) begin
        status_waiting <= status_waiting + 8'd1;
      end
    end else if (push_status && !status_request) begin
      status_waiting <= status_waiting - 8'd1;
    end
  end

  // PORT REGISTERS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ready_q   <= 1'b0;
      evt_valid <= 1'b0;
      evt_data  <= 64'd0;
    end else begin
      ready_q   <= evt_ready;
      evt_valid <= send;
      if (send) begin
        evt_data <= queue[rd_ptr];
      end
    end
  end

endmodule
