// Deskew release control: lane credits, release slots, resync and the top's copy of the release count.
module dsk_control (
  input  logic        clk,
  input  logic        rst_n,

  // LANE PORTS
  input  logic [3:0]  lane_stb,
  input  logic [3:0]  lane_stb_fr,
  input  logic [3:0]  lane_pop_fr,
  input  logic [3:0]  lane_err,
  output logic [3:0]  lane_rel,
  output logic [3:0]  lane_resync,

  // CONTROL
  input  logic [3:0]  lane_mask,
  input  logic        resync_request,
  output logic        resync,            // one cycle when a resync starts
  output logic [31:0] release_count,     // advances in the same cycle as the lanes' own counts

  // COUNTERS
  output logic [15:0] deskew_errors,
  output logic [15:0] resyncs
);

  localparam logic [3:0] CREDIT_LIMIT = 4'd8;   // deskew buffer depth
  localparam logic [3:0] IGNORE_CYCLES = 4'd8;
  localparam logic [3:0] PATTERN_LAST = 4'd13;  // 14 core cycles hold 5 lane cycles

  logic [3:0]       stb_in;
  logic [3:0]       stb_fr_in;
  logic [3:0]       pop_fr_in;
  logic [3:0]       err_in;

  logic [3:0]       ignore_count;
  logic             ignoring;
  logic [3:0]       stb_seen;
  logic [3:0]       stb_fr_seen;
  logic [3:0]       pop_fr_seen;
  logic [3:0]       err_seen;

  logic [3:0][3:0]  credit;
  logic [3:0]       has_credit;
  logic [3:0]       at_limit;
  logic [3:0]       empty;
  logic             learning;
  logic [3:0]       frame_seen;
  logic [3:0]       frame_now;
  logic [3:0]       slot_phase;
  logic             slot;

  logic             release_now;
  logic             release_go;
  logic             slot_missed;
  logic             watchdog;
  logic             pop_mismatch;
  logic             lane_error;
  logic             deskew_error;
  logic             resync_now;

  logic             mid_height_rel;      // placed at the die's mid-height
  logic             mid_height_resync;   // placed at the die's mid-height
  logic             rel_tally;

  // LANE INPUT REGISTERS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stb_in    <= 4'd0;
      stb_fr_in <= 4'd0;
      pop_fr_in <= 4'd0;
      err_in    <= 4'd0;
    end else begin
      stb_in    <= lane_stb;
      stb_fr_in <= lane_stb_fr;
      pop_fr_in <= lane_pop_fr;
      err_in    <= lane_err;
    end
  end

  // IGNORE WINDOW
  // Strobes and errors still in flight from before the resync are dropped for eight cycles.
  assign ignoring    = ignore_count != 4'd0;
  assign stb_seen    = ignoring ? 4'd0 : stb_in;
  assign stb_fr_seen = ignoring ? 4'd0 : stb_fr_in & stb_in;
  assign pop_fr_seen = ignoring ? 4'd0 : pop_fr_in;
  assign err_seen    = ignoring ? 4'd0 : err_in;

  // CREDIT STATE
  // A strobe that arrives in the slot's own cycle counts as a credit for that slot.
  always_comb begin
    for (int k = 0; k < 4; k++) begin
      has_credit[k] = credit[k] != 4'd0 || stb_seen[k];
      at_limit[k]   = credit[k] >= CREDIT_LIMIT;
      empty[k]      = credit[k] == 4'd0;
    end
  end

  assign frame_now = frame_seen | stb_fr_seen;

  // RELEASE SLOTS
  always_comb begin
    case (slot_phase)
      4'd0, 4'd3, 4'd6, 4'd8, 4'd11: slot = 1'b1;
      default:                       slot = 1'b0;
    endcase
  end

  assign release_now = !learning && slot && (has_credit | ~lane_mask) == 4'hF;
  assign slot_missed = !learning && slot && !release_now && (has_credit & lane_mask) != 4'd0;

  // ERRORS
  assign watchdog     = (at_limit & lane_mask) != 4'd0 && (empty & lane_mask) != 4'd0;
  assign pop_mismatch = (pop_fr_seen & lane_mask) != 4'd0 && (pop_fr_seen & lane_mask) != lane_mask;
  assign lane_error   = (err_seen & lane_mask) != 4'd0;
  assign deskew_error = lane_error || pop_mismatch || slot_missed || watchdog;
  assign resync_now   = deskew_error || resync_request;

  // a slot that meets a resync releases nothing, so the lanes never see both in one cycle
  assign release_go = release_now && !resync_now;

  // CREDITS, ORIGIN AND SLOT PATTERN
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      credit       <= '0;
      learning     <= 1'b1;
      frame_seen   <= 4'd0;
      slot_phase   <= 4'd0;
      ignore_count <= 4'd0;
    end else if (resync_now) begin
      credit       <= '0;
      learning     <= 1'b1;
      frame_seen   <= 4'd0;
      slot_phase   <= 4'd0;
      ignore_count <= IGNORE_CYCLES;
    end else begin
      if (ignoring) begin
        ignore_count <= ignore_count - 4'd1;
      end

      // without a resync release_go equals release_now, so the late resync decision stays off the credit update
      for (int k = 0; k < 4; k++) begin
        if (stb_seen[k] && !release_now && credit[k] != 4'hF) begin
          credit[k] <= credit[k] + 4'd1;
        end else if (!stb_seen[k] && release_now && credit[k] != 4'd0) begin
          credit[k] <= credit[k] - 4'd1;
        end
      end

      // origin: one cycle after the last unmasked lane's frame-flagged sample arrived
      if (learning) begin
        frame_seen <= frame_now;
        if ((frame_now | ~lane_mask) == 4'hF) begin
          learning   <= 1'b0;
          slot_phase <= 4'd0;
        end
      end else begin
        slot_phase <= slot_phase == PATTERN_LAST ? 4'd0 : slot_phase + 4'd1;
      end
    end
  end

  // RELEASE AND RESYNC TO THE LANES
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mid_height_rel    <= 1'b0;
      mid_height_resync <= 1'b0;
      lane_rel          <= 4'd0;
      lane_resync       <= 4'd0;
      resync            <= 1'b0;
    end else begin
      mid_height_rel    <= release_go;
      mid_height_resync <= resync_now;
      lane_rel          <= {4{mid_height_rel}};
      lane_resync       <= {4{mid_height_resync}};
      resync            <= resync_now;
    end
  end

  // RELEASE COUNT
  // rel_tally stands for the lane's input register, so the count moves when the lanes' counts move.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rel_tally     <= 1'b0;
      release_count <= 32'd0;
    end else begin
      rel_tally <= lane_rel[0];
      if (rel_tally) begin
        release_count <= release_count + 32'd1;
      end
    end
  end

  // COUNTERS
  saturating_counter u_deskew_errors (
    .clk   (clk),
    .rst_n (rst_n),
    .count (deskew_error),
    .value (deskew_errors)
  );

  saturating_counter u_resyncs (
    .clk   (clk),
    .rst_n (rst_n),
    .count (resync_now),
    .value (resyncs)
  );

endmodule
