// Pulse trigger that opens or loses a window and tags each sample with its window position.
module lane_trigger (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        pop,
  input  logic [12:0] y,
  input  logic [31:0] sample_index,
  input  logic        resync,
  input  logic        trig_en,
  input  logic        tmpl_valid,
  input  logic [12:0] trig_thr,
  input  logic [7:0]  pretrig,
  input  logic [7:0]  sep_min,
  input  logic        buffer_ready,   // an active buffer exists
  input  logic [8:0]  fresh_count,
  output logic        freeze,
  output logic        lost,
  output logic        window_open,
  output logic        tag_member,     // next-stage sample belongs to an open window
  output logic        tag_first,
  output logic        tag_last,
  output logic [7:0]  tag_pos,
  output logic [7:0]  open_pre,       // window parameters taken at the trigger
  output logic [12:0] open_thr,
  output logic [8:0]  open_split,     // first position of the second-peak range
  output logic [31:0] open_index     // index of the trigger sample
);

  logic       running;                // a window, opened or lost, is in progress
  logic       opened;
  logic       held;                   // last window ended above threshold
  logic       after_lost;             // no free sample since a lost window ended
  logic [7:0] position;               // position of the next sample

  logic signed [12:0] y_signed;
  logic signed [12:0] thr_signed;
  logic [7:0]         pre;
  logic [7:0]         separation;
  logic               above;
  logic               armed;
  logic               fire;
  logic               can_open;
  logic               open;
  logic               member;
  logic [7:0]         position_now;
  logic               last;

  // TRIGGER DECISION
  assign y_signed   = y;
  assign thr_signed = trig_thr;
  assign pre        = (pretrig > 8'd128) ? 8'd128 : pretrig;
  assign separation = (sep_min == 8'd0) ? 8'd1 : sep_min;

  assign above        = y_signed > thr_signed;
  assign can_open     = buffer_ready && (fresh_count >= {1'b0, pre});

  // A window that ends above threshold holds the trigger until a free sample falls to it, so the baseline can
  // follow a lasting level. Only the sample after a lost window may still open one at once.
  assign armed        = !held || (after_lost && can_open);
  assign fire         = pop && trig_en && tmpl_valid && !running && above && armed;
  assign open         = fire && can_open;
  assign lost         = fire && !can_open;
  assign freeze       = running || fire;
  assign member       = (pop && running && opened) || open;
  assign position_now = running ? position : pre;
  assign last         = running && (position == 8'd255);
  assign window_open  = running && opened;

  // WINDOW PROGRESS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      running  <= 1'b0;
      opened   <= 1'b0;
      position <= 8'd0;
    end else if (resync) begin
      running <= 1'b0;
      opened  <= 1'b0;
    end else if (pop) begin
      if (running) begin
        position <= position + 8'd1;
        if (last) begin
          running <= 1'b0;
          opened  <= 1'b0;
        end
      end else if (fire) begin
        running  <= 1'b1;
        opened   <= can_open;
        position <= pre + 8'd1;
      end
    end
  end

  // TRIGGER HOLD
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      held       <= 1'b0;
      after_lost <= 1'b0;
    end else if (resync) begin
      held       <= 1'b0;
      after_lost <= 1'b0;
    end else if (pop) begin
      if (running) begin
        if (last) begin
          held       <= above;
          after_lost <= !opened;
        end
      end else begin
        after_lost <= 1'b0;
        if (!above) begin
          held <= 1'b0;
        end
      end
    end
  end

  // WINDOW PARAMETERS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      open_pre   <= 8'd0;
      open_thr   <= 13'd0;
      open_split <= 9'd0;
      open_index <= 32'd0;
    end else if (open) begin
      open_pre   <= pre;
      open_thr   <= trig_thr;
      open_split <= {1'b0, pre} + {1'b0, separation};
      open_index <= sample_index;
    end
  end

  // SAMPLE TAGS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tag_member <= 1'b0;
      tag_first  <= 1'b0;
      tag_last   <= 1'b0;
      tag_pos    <= 8'd0;
    end else begin
      tag_member <= member;
      tag_first  <= open;
      tag_last   <= member && last;
      tag_pos    <= position_now;
    end
  end

endmodule
