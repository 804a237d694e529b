// Command packet framing, checking and execution in the core clock.
module cmd_decode (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        gates_open,

  // NIBBLES
  input  logic        nibble_valid,
  input  logic        nibble_stb,
  input  logic [3:0]  nibble,

  // DESKEW
  input  logic [31:0] release_count,
  input  logic        resync,
  output logic        resync_request,  // RESYNC register write

  // LANE CONFIGURATION
  output logic [3:0]  cfg_valid,
  output logic [8:0]  cfg_addr,
  output logic [31:0] cfg_data,

  // TOP REGISTERS
  output logic [4:0]  hist_shift,
  output logic [3:0]  lane_mask,
  output logic [1:0]  evt_ctrl,

  // DUMP AND STATUS
  output logic        dump_request,
  output logic        top_status_request,
  input  logic [3:0]  lane_status_sent,
  output logic [15:0] dropped_packets,

  // T0
  output logic        t0_valid,
  output logic [31:0] t0_index,
  output logic [3:0]  t0_seq,
  output logic        t0_prev_valid,
  output logic [31:0] t0_prev_index,
  output logic [3:0]  t0_prev_seq
);

  localparam logic [3:0] TYPE_REG    = 4'h1;
  localparam logic [3:0] TYPE_TMPL   = 4'h2;
  localparam logic [3:0] TYPE_T0     = 4'h3;
  localparam logic [3:0] TYPE_DUMP   = 4'h4;
  localparam logic [3:0] TYPE_STATUS = 4'h5;

  localparam logic [3:0] TARGET_ALL = 4'hE;
  localparam logic [3:0] TARGET_TOP = 4'hF;

  localparam logic [8:0] ADDR_LANE_STATUS = 9'h00F;

  typedef enum logic [1:0] {
    IDLE,
    BODY,
    CHECKED,
    DRAIN
  } frame_state_t;

  frame_state_t state;

  logic [3:0]  packet_type;
  logic [3:0]  packet_length;
  logic [3:0]  position;         // nibble number within the packet
  logic [3:0]  check_sum;
  logic        check_ok;
  logic [43:0] payload;
  logic        length_known;
  logic [3:0]  length_expected;
  logic        drop;
  logic        commit;
  logic        packet_clock;
  logic        candidate_clock;

  logic [11:0] ten_wait;
  logic [11:0] ten_wait_q;
  logic [9:0]  wait_sevenths;
  logic [9:0]  wait_offset;      // floor(10*W/7) + 5
  logic [31:0] t0_candidate;

  logic [3:0]  target;
  logic [3:0]  reg_addr;
  logic [31:0] reg_data;
  logic [3:0]  target_lanes;

  logic        status_active;
  logic        status_wait;
  logic [1:0]  status_lane;

  // LENGTH BY TYPE
  always_comb begin
    length_known    = 1'b1;
    length_expected = 4'd0;
    case (packet_type)
      TYPE_REG:    length_expected = 4'd10;
      TYPE_TMPL:   length_expected = 4'd11;
      TYPE_T0:     length_expected = 4'd2;
      TYPE_DUMP:   length_expected = 4'd0;
      TYPE_STATUS: length_expected = 4'd0;
      default:     length_known    = 1'b0;
    endcase
  end

  // FRAMING
  // The framing registers and the T0 candidate move only with a nibble, so each group has a clock
  // gate opened by nibble_valid.
  clock_gate u_gate_packet (
    .clk         (clk),
    .enable      (nibble_valid),
    .test_enable (gates_open),
    .gated_clock (packet_clock)
  );

  clock_gate u_gate_candidate (
    .clk         (clk),
    .enable      (nibble_valid),
    .test_enable (gates_open),
    .gated_clock (candidate_clock)
  );

  always_ff @(posedge packet_clock or negedge rst_n) begin
    if (!rst_n) begin
      state         <= DRAIN;
      packet_type   <= 4'd0;
      packet_length <= 4'd0;
      position      <= 4'd0;
      check_sum     <= 4'd0;
      check_ok      <= 1'b0;
      payload       <= 44'd0;
    end else if (nibble_valid) begin
      case (state)
        IDLE: begin
          if (nibble_stb) begin
            state       <= BODY;
            packet_type <= nibble;
            check_sum   <= nibble;
            position    <= 4'd1;
            payload     <= 44'd0;
          end
        end

        BODY: begin
          position  <= position + 4'd1;
          check_sum <= check_sum ^ nibble;
          if (!nibble_stb) begin
            state <= IDLE;
          end else if (position == 4'd1) begin
            packet_length <= nibble;
            if (!length_known || nibble != length_expected) begin
              state <= DRAIN;
            end
          end else if ({1'b0, position} == {1'b0, packet_length} + 5'd2) begin
            state    <= CHECKED;
            check_ok <= check_sum == nibble;
          end else begin
            payload <= {payload[39:0], nibble};
          end
        end

        CHECKED: begin
          state <= frame_state_t'(nibble_stb ? DRAIN : IDLE);
        end

        default: begin
          if (!nibble_stb) begin
            state <= IDLE;
          end
        end
      endcase
    end
  end

  // T0 CANDIDATE
  // Taken at each packet's check nibble, under the condition that moves the framing to CHECKED.
  always_ff @(posedge candidate_clock or negedge rst_n) begin
    if (!rst_n) begin
      t0_candidate <= 32'd0;
    end else if (nibble_valid) begin
      if (state == BODY && nibble_stb && position != 4'd1 && {1'b0, position} == {1'b0, packet_length} + 5'd2) begin
        t0_candidate <= release_count - {22'd0, wait_offset};
      end
    end
  end

  // a packet is only known to be whole once cmd_stb is seen low after its check nibble
  assign commit = nibble_valid && state == CHECKED && !nibble_stb && check_ok;

  always_comb begin
    drop = 1'b0;
    if (nibble_valid) begin
      case (state)
        BODY:    drop = !nibble_stb || (position == 4'd1 && (!length_known || nibble != length_expected));
        CHECKED: drop = nibble_stb || !check_ok;
        default: drop = 1'b0;
      endcase
    end
  end

  // T0 WAIT CONVERSION
  // floor(10*W/7) as (10*W * 9363) >> 16, exact for every 8-bit W. W is complete one clk_ro period
  // before the check nibble, so the conversion takes two stages.
  assign ten_wait      = {1'b0, payload[7:0], 3'b000} + {3'b000, payload[7:0], 1'b0};
  assign wait_sevenths = 10'(({14'd0, ten_wait_q} * 26'd9363) >> 16);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ten_wait_q  <= 12'd0;
      wait_offset <= 10'd0;
    end else begin
      ten_wait_q  <= ten_wait;
      wait_offset <= wait_sevenths + 10'd5;
    end
  end

  // PAYLOAD FIELDS
  assign target   = payload[39:36];
  assign reg_addr = payload[35:32];
  assign reg_data = payload[31:0];

  always_comb begin
    target_lanes = 4'd0;
    if (target == TARGET_ALL) begin
      target_lanes = 4'hF;
    end else if (target[3:2] == 2'b00) begin
      target_lanes[target[1:0]] = 1'b1;
    end
  end

  // LANE WRITES AND STATUS SEQUENCE
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_valid          <= 4'd0;
      cfg_addr           <= 9'd0;
      cfg_data           <= 32'd0;
      status_active      <= 1'b0;
      status_wait        <= 1'b0;
      status_lane        <= 2'd0;
      top_status_request <= 1'b0;
    end else begin
      cfg_valid          <= 4'd0;
      top_status_request <= 1'b0;

      if (commit && packet_type == TYPE_REG) begin
        cfg_valid <= target_lanes;
        cfg_addr  <= {5'd0, reg_addr};
        cfg_data  <= reg_data;
      end else if (commit && packet_type == TYPE_TMPL) begin
        cfg_valid <= payload[43:40];
        cfg_addr  <= {1'b1, payload[39:32]};
        cfg_data  <= payload[31:0];
      end else if (status_active && !status_wait && !nibble_valid) begin
        // packet writes only happen with nibble_valid, so the sequence never collides with them
        cfg_valid              <= 4'd0;
        cfg_valid[status_lane] <= 1'b1;
        cfg_addr               <= ADDR_LANE_STATUS;
        cfg_data               <= 32'd0;
        status_wait            <= 1'b1;
      end

      if (commit && packet_type == TYPE_STATUS && !status_active) begin
        status_active <= 1'b1;
        status_wait   <= 1'b0;
        status_lane   <= 2'd0;
      end

      // the next lane is asked only after this lane's record has left, which fixes the order
      if (status_wait && lane_status_sent[status_lane]) begin
        status_wait <= 1'b0;
        status_lane <= status_lane + 2'd1;
        if (status_lane == 2'd3) begin
          status_active      <= 1'b0;
          top_status_request <= 1'b1;
        end
      end
    end
  end

  // TOP REGISTERS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hist_shift       <= 5'd0;
      lane_mask        <= 4'hF;
      evt_ctrl         <= 2'b11;
      resync_request   <= 1'b0;
      dump_request     <= 1'b0;
    end else begin
      resync_request <= 1'b0;
      dump_request   <= 1'b0;

      if (commit && packet_type == TYPE_REG && target == TARGET_TOP) begin
        case (reg_addr)
          4'h0:    hist_shift     <= reg_data[4:0];
          4'h1:    lane_mask      <= reg_data[3:0];
          4'h2:    resync_request <= 1'b1;
          4'h3:    evt_ctrl       <= reg_data[1:0];
          default: ;
        endcase
      end

      if (commit && packet_type == TYPE_DUMP) begin
        dump_request <= 1'b1;
      end
    end
  end

  // T0 MARKERS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      t0_valid      <= 1'b0;
      t0_index      <= 32'd0;
      t0_seq        <= 4'd0;
      t0_prev_valid <= 1'b0;
      t0_prev_index <= 32'd0;
      t0_prev_seq   <= 4'd0;
    end else if (resync) begin
      t0_valid      <= 1'b0;
      t0_prev_valid <= 1'b0;
    end else if (commit && packet_type == TYPE_T0) begin
      t0_valid      <= 1'b1;
      t0_index      <= t0_candidate;
      t0_seq        <= t0_seq + 4'd1;
      t0_prev_valid <= t0_valid;
      t0_prev_index <= t0_index;
      t0_prev_seq   <= t0_seq;
    end
  end

  // DROPPED PACKETS
  saturating_counter u_dropped (
    .clk   (clk),
    .rst_n (rst_n),
    .count (drop),
    .value (dropped_packets)
  );

endmodule
