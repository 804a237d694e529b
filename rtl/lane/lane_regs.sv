// Lane registers, template load control and status counters.
module lane_regs (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        gates_open,     // scan shift or core reset
  input  logic        cfg_valid,
  input  logic [8:0]  cfg_addr,
  input  logic [31:0] cfg_data,

  // LANE STATE
  input  logic        window_open,
  input  logic        window_busy,
  input  logic        fitter_busy,
  input  logic        fit_idle,
  input  logic        lost,
  input  logic        fit_done,
  input  logic [9:0]  fit_max_cycles,
  input  logic        dsk_ready,

  // REGISTERS
  output logic        trig_en,
  output logic        adc_reset,
  output logic [3:0]  bl_shift,
  output logic [12:0] trig_thr,
  output logic [7:0]  pretrig,
  output logic [31:0] resid_thr,
  output logic [4:0]  tshift,
  output logic [7:0]  sep_min,
  output logic [15:0] dt_scale,

  // TEMPLATE
  output logic        tmpl_valid,
  output logic        tmpl_we,
  output logic [7:0]  tmpl_addr,
  output logic [31:0] tmpl_wdata,

  // STATUS
  output logic        status_request,
  output logic [63:0] status_record
);

  localparam logic [3:0] ADDR_CTRL      = 4'h0;
  localparam logic [3:0] ADDR_TRIG_THR  = 4'h1;
  localparam logic [3:0] ADDR_PRETRIG   = 4'h2;
  localparam logic [3:0] ADDR_RESID_THR = 4'h3;
  localparam logic [3:0] ADDR_TSHIFT    = 4'h4;
  localparam logic [3:0] ADDR_SEP_MIN   = 4'h5;
  localparam logic [3:0] ADDR_DT_SCALE  = 4'h6;
  localparam logic [3:0] ADDR_STATUS    = 4'hF;

  logic        cfg_valid_q;
  logic [8:0]  cfg_addr_q;
  logic [31:0] cfg_data_q;

  logic        idle;
  logic        reg_write;
  logic        tmpl_write;
  logic [7:0]  word_index;
  logic        loading;
  logic [7:0]  expected;              // next word of an unbroken load

  logic        trig_thr_write;
  logic        pretrig_write;
  logic        resid_thr_write;
  logic        sep_min_write;
  logic        dt_scale_write;
  logic        trig_thr_clock;
  logic        pretrig_clock;
  logic        resid_thr_clock;
  logic        sep_min_clock;
  logic        dt_scale_clock;

  logic [15:0] lost_count;
  logic [15:0] dropped_count;
  logic [15:0] fitted_count;

  // PORT REGISTERS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_valid_q <= 1'b0;
      cfg_addr_q  <= 9'd0;
      cfg_data_q  <= 32'd0;
    end else begin
      cfg_valid_q <= cfg_valid;
      cfg_addr_q  <= cfg_addr;
      cfg_data_q  <= cfg_data;
    end
  end

  assign reg_write  = cfg_valid_q && !cfg_addr_q[8];
  assign tmpl_write = cfg_valid_q && cfg_addr_q[8];
  assign word_index = cfg_addr_q[7:0];
  assign idle       = !trig_en && !window_open && !window_busy && !fitter_busy && fit_idle;

  // CONTROL REGISTERS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      trig_en        <= 1'b0;
      adc_reset      <= 1'b0;
      bl_shift       <= 4'd4;
      tshift         <= 5'd16;
      status_request <= 1'b0;
    end else begin
      status_request <= reg_write && (cfg_addr_q[3:0] == ADDR_STATUS);
      if (reg_write) begin
        case (cfg_addr_q[3:0])
          ADDR_CTRL: begin
            trig_en   <= cfg_data_q[0];
            adc_reset <= cfg_data_q[1];
            bl_shift  <= cfg_data_q[7:4];
          end
          ADDR_TSHIFT: tshift <= cfg_data_q[4:0];
          default: ;
        endcase
      end
    end
  end

  // GATED CONTROL REGISTERS
  // The control and TSHIFT registers are too narrow to pay for a clock gate and stay above.
  assign trig_thr_write  = reg_write && (cfg_addr_q[3:0] == ADDR_TRIG_THR);
  assign pretrig_write   = reg_write && (cfg_addr_q[3:0] == ADDR_PRETRIG);
  assign resid_thr_write = reg_write && (cfg_addr_q[3:0] == ADDR_RESID_THR);
  assign sep_min_write   = reg_write && (cfg_addr_q[3:0] == ADDR_SEP_MIN);
  assign dt_scale_write  = reg_write && (cfg_addr_q[3:0] == ADDR_DT_SCALE);

  clock_gate u_gate_trig_thr (
    .clk         (clk),
    .enable      (trig_thr_write),
    .test_enable (gates_open),
    .gated_clock (trig_thr_clock)
  );

  always_ff @(posedge trig_thr_clock or negedge rst_n) begin
    if (!rst_n) begin
      trig_thr <= 13'd100;
    end else if (trig_thr_write) begin
      trig_thr <= cfg_data_q[12:0];
    end
  end

  clock_gate u_gate_pretrig (
    .clk         (clk),
    .enable      (pretrig_write),
    .test_enable (gates_open),
    .gated_clock (pretrig_clock)
  );

  always_ff @(posedge pretrig_clock or negedge rst_n) begin
    if (!rst_n) begin
      pretrig <= 8'd16;
    end else if (pretrig_write) begin
      pretrig <= cfg_data_q[7:0];
    end
  end

  clock_gate u_gate_resid_thr (
    .clk         (clk),
    .enable      (resid_thr_write),
    .test_enable (gates_open),
    .gated_clock (resid_thr_clock)
  );

  always_ff @(posedge resid_thr_clock or negedge rst_n) begin
    if (!rst_n) begin
      resid_thr <= 32'hFFFF_FFFF;
    end else if (resid_thr_write) begin
      resid_thr <= cfg_data_q;
    end
  end

  clock_gate u_gate_sep_min (
    .clk         (clk),
    .enable      (sep_min_write),
    .test_enable (gates_open),
    .gated_clock (sep_min_clock)
  );

  always_ff @(posedge sep_min_clock or negedge rst_n) begin
    if (!rst_n) begin
      sep_min <= 8'd16;
    end else if (sep_min_write) begin
      sep_min <= cfg_data_q[7:0];
    end
  end

  clock_gate u_gate_dt_scale (
    .clk         (clk),
    .enable      (dt_scale_write),
    .test_enable (gates_open),
    .gated_clock (dt_scale_clock)
  );

  always_ff @(posedge dt_scale_clock or negedge rst_n) begin
    if (!rst_n) begin
      dt_scale <= 16'd256;
    end else if (dt_scale_write) begin
      dt_scale <= cfg_data_q[15:0];
    end
  end

  // TEMPLATE LOAD
  // Word 0 starts a load, word 255 ends it only as the next word of an unbroken sequence.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tmpl_we    <= 1'b0;
      tmpl_addr  <= 8'd0;
      tmpl_wdata <= 32'd0;
      tmpl_valid <= 1'b0;
      loading    <= 1'b0;
      expected   <= 8'd0;
    end else begin
      tmpl_we <= tmpl_write && idle;
      if (tmpl_write && idle) begin
        tmpl_addr  <= word_index;
        tmpl_wdata <= cfg_data_q;
        if (word_index == 8'd0) begin
          tmpl_valid <= 1'b0;
          loading    <= 1'b1;
          expected   <= 8'd1;
        end else if (loading && (word_index == expected)) begin
          expected <= expected + 8'd1;
          if (word_index == 8'd255) begin
            tmpl_valid <= 1'b1;
            loading    <= 1'b0;
          end
        end else begin
          tmpl_valid <= 1'b0;
          loading    <= 1'b0;
        end
      end
    end
  end

  // STATUS COUNTERS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lost_count    <= 16'd0;
      dropped_count <= 16'd0;
      fitted_count  <= 16'd0;
    end else begin
      if (lost && (lost_count != 16'hFFFF)) begin
        lost_count <= lost_count + 16'd1;
      end
      if (tmpl_write && !idle && (dropped_count != 16'hFFFF)) begin
        dropped_count <= dropped_count + 16'd1;
      end
      if (fit_done && (fitted_count != 16'hFFFF)) begin
        fitted_count <= fitted_count + 16'd1;
      end
    end
  end

  assign status_record = {2'b01, lost_count, dropped_count, fitted_count, fit_max_cycles,
                          1'b0, idle, dsk_ready, tmpl_valid};

endmodule
