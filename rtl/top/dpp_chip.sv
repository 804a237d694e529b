// Buckie-DPP chip: four lane partitions, command decoder, deskew control, histogrammer, readout and pad ring.
module dpp_chip (
  // NORTH
  input  logic        clk_core,
  input  logic        rst_n,
  input  logic        scan_mode,
  input  logic        scan_en,
  input  logic [4:0]  scan_in,

  // SOUTH
  output logic [4:0]  scan_out,

  // WEST
  input  logic        adc0_clk,
  input  logic [5:0]  adc0_d,
  input  logic        adc0_fr,
  input  logic        adc1_clk,
  input  logic [5:0]  adc1_d,
  input  logic        adc1_fr,
  input  logic        adc2_clk,
  input  logic [5:0]  adc2_d,
  input  logic        adc2_fr,
  input  logic        adc3_clk,
  input  logic [5:0]  adc3_d,
  input  logic        adc3_fr,

  // EAST
  output logic        ro_clk,
  output logic [15:0] ro_d,
  output logic        ro_valid,
  input  logic [3:0]  cmd_d,
  input  logic        cmd_stb
);

  // PAD NETS
  logic             clk_core_int;
  logic             rst_n_int;
  logic             scan_mode_int;
  logic             scan_en_int;
  logic [4:0]       scan_in_int;
  logic [4:0]       scan_out_int;
  logic             adc0_clk_int;
  logic [5:0]       adc0_d_int;
  logic             adc0_fr_int;
  logic             adc1_clk_int;
  logic [5:0]       adc1_d_int;
  logic             adc1_fr_int;
  logic             adc2_clk_int;
  logic [5:0]       adc2_d_int;
  logic             adc2_fr_int;
  logic             adc3_clk_int;
  logic [5:0]       adc3_d_int;
  logic             adc3_fr_int;
  logic             ro_clk_int;
  logic [15:0]      ro_d_int;
  logic             ro_valid_int;
  logic [3:0]       cmd_d_int;
  logic             cmd_stb_int;

  // PORT NETS
  // The pad pin is an inout, which only a net can meet, so every port passes through a net.
  wire              clk_core_pad;
  wire              rst_n_pad;
  wire              scan_mode_pad;
  wire              scan_en_pad;
  wire  [4:0]       scan_in_pad;
  wire  [4:0]       scan_out_pad;
  wire              adc0_clk_pad;
  wire  [5:0]       adc0_d_pad;
  wire              adc0_fr_pad;
  wire              adc1_clk_pad;
  wire  [5:0]       adc1_d_pad;
  wire              adc1_fr_pad;
  wire              adc2_clk_pad;
  wire  [5:0]       adc2_d_pad;
  wire              adc2_fr_pad;
  wire              adc3_clk_pad;
  wire  [5:0]       adc3_d_pad;
  wire              adc3_fr_pad;
  wire              ro_clk_pad;
  wire  [15:0]      ro_d_pad;
  wire              ro_valid_pad;
  wire  [3:0]       cmd_d_pad;
  wire              cmd_stb_pad;

  assign clk_core_pad  = clk_core;
  assign rst_n_pad     = rst_n;
  assign scan_mode_pad = scan_mode;
  assign scan_en_pad   = scan_en;
  assign scan_in_pad   = scan_in;
  assign scan_out      = scan_out_pad;
  assign adc0_clk_pad  = adc0_clk;
  assign adc0_d_pad    = adc0_d;
  assign adc0_fr_pad   = adc0_fr;
  assign adc1_clk_pad  = adc1_clk;
  assign adc1_d_pad    = adc1_d;
  assign adc1_fr_pad   = adc1_fr;
  assign adc2_clk_pad  = adc2_clk;
  assign adc2_d_pad    = adc2_d;
  assign adc2_fr_pad   = adc2_fr;
  assign adc3_clk_pad  = adc3_clk;
  assign adc3_d_pad    = adc3_d;
  assign adc3_fr_pad   = adc3_fr;
  assign ro_clk        = ro_clk_pad;
  assign ro_d          = ro_d_pad;
  assign ro_valid      = ro_valid_pad;
  assign cmd_d_pad     = cmd_d;
  assign cmd_stb_pad   = cmd_stb;

  // CLOCKS AND RESETS
  logic             clk_ro;
  logic             rst_core_n;
  logic             gates_open;
  logic             rst_ro_n;
  logic             ro_enable;

  // LANE BUSES
  logic [3:0]       lane_stb;
  logic [3:0]       lane_stb_fr;
  logic [3:0]       lane_pop_fr;
  logic [3:0]       lane_err;
  logic [3:0]       unused_dsk_ready;     // the lane status record carries it
  logic [3:0]       lane_rel;
  logic [3:0]       lane_resync;
  logic [3:0]       lane_evt_valid;
  logic [3:0][63:0] lane_evt_data;
  logic [3:0]       lane_evt_ready;
  logic [3:0]       cfg_valid;
  logic [8:0]       cfg_addr;
  logic [31:0]      cfg_data;

  // COMMANDS
  logic             nibble_valid;
  logic             nibble_stb;
  logic [3:0]       nibble;
  logic [4:0]       hist_shift;
  logic [3:0]       lane_mask;
  logic [1:0]       evt_ctrl;
  logic             resync_request;
  logic             dump_request;
  logic             top_status_request;
  logic [3:0]       lane_status_sent;
  logic [15:0]      dropped_packets;
  logic             t0_valid;
  logic [31:0]      t0_index;
  logic [3:0]       t0_seq;
  logic             t0_prev_valid;
  logic [31:0]      t0_prev_index;
  logic [3:0]       t0_prev_seq;

  // DESKEW
  logic             resync;
  logic [31:0]      release_count;
  logic [15:0]      deskew_errors;
  logic [15:0]      resyncs;

  // EVENTS AND HISTOGRAM
  logic [3:0]       hist_ready;
  logic [3:0]       hist_inc;
  logic [7:0]       hist_addr;
  logic [15:0]      range_misses;
  logic             rec_valid;
  logic             rec_status;
  logic [1:0]       rec_lane;
  logic [61:0]      rec_data;
  logic             rec_take;
  logic [3:0]       dump_valid;
  logic [3:0][7:0]  dump_addr;
  logic [3:0]       dump_accept;
  logic [3:0]       dump_rvalid;
  logic [3:0][7:0]  dump_raddr;
  logic [3:0][31:0] dump_rdata;

  // NORTH PADS
  sg13g2_IOPadIn u_pad_clk_core (.pad (clk_core_pad), .p2c (clk_core_int));
  sg13g2_IOPadIn u_pad_rst_n (.pad (rst_n_pad), .p2c (rst_n_int));
  sg13g2_IOPadIn u_pad_scan_mode (.pad (scan_mode_pad), .p2c (scan_mode_int));
  sg13g2_IOPadIn u_pad_scan_en (.pad (scan_en_pad), .p2c (scan_en_int));
  sg13g2_IOPadIn u_pad_scan_in_0 (.pad (scan_in_pad[0]), .p2c (scan_in_int[0]));
  sg13g2_IOPadIn u_pad_scan_in_1 (.pad (scan_in_pad[1]), .p2c (scan_in_int[1]));
  sg13g2_IOPadIn u_pad_scan_in_2 (.pad (scan_in_pad[2]), .p2c (scan_in_int[2]));
  sg13g2_IOPadIn u_pad_scan_in_3 (.pad (scan_in_pad[3]), .p2c (scan_in_int[3]));
  (* keep *) sg13g2_IOPadIn u_pad_scan_in_4 (.pad (scan_in_pad[4]), .p2c (scan_in_int[4]));

  (* keep *)
  sg13g2_IOPadVdd u_pad_vdd_n0 ();
  (* keep *)
  sg13g2_IOPadVss u_pad_vss_n0 ();
  (* keep *)
  sg13g2_IOPadIOVdd u_pad_iovdd_n0 ();
  (* keep *)
  sg13g2_IOPadIOVss u_pad_iovss_n0 ();

  // SOUTH PADS
  sg13g2_IOPadOut4mA u_pad_scan_out_0 (.pad (scan_out_pad[0]), .c2p (scan_out_int[0]));
  sg13g2_IOPadOut4mA u_pad_scan_out_1 (.pad (scan_out_pad[1]), .c2p (scan_out_int[1]));
  sg13g2_IOPadOut4mA u_pad_scan_out_2 (.pad (scan_out_pad[2]), .c2p (scan_out_int[2]));
  sg13g2_IOPadOut4mA u_pad_scan_out_3 (.pad (scan_out_pad[3]), .c2p (scan_out_int[3]));
  sg13g2_IOPadOut4mA u_pad_scan_out_4 (.pad (scan_out_pad[4]), .c2p (scan_out_int[4]));

  (* keep *)
  sg13g2_IOPadVdd u_pad_vdd_s0 ();
  (* keep *)
  sg13g2_IOPadVss u_pad_vss_s0 ();
  (* keep *)
  sg13g2_IOPadIOVdd u_pad_iovdd_s0 ();
  (* keep *)
  sg13g2_IOPadIOVss u_pad_iovss_s0 ();


  // WEST PADS
  sg13g2_IOPadIn u_pad_adc0_clk (.pad (adc0_clk_pad), .p2c (adc0_clk_int));
  sg13g2_IOPadIn u_pad_adc0_d_0 (.pad (adc0_d_pad[0]), .p2c (adc0_d_int[0]));
  sg13g2_IOPadIn u_pad_adc0_d_1 (.pad (adc0_d_pad[1]), .p2c (adc0_d_int[1]));
  sg13g2_IOPadIn u_pad_adc0_d_2 (.pad (adc0_d_pad[2]), .p2c (adc0_d_int[2]));
  sg13g2_IOPadIn u_pad_adc0_d_3 (.pad (adc0_d_pad[3]), .p2c (adc0_d_int[3]));
  sg13g2_IOPadIn u_pad_adc0_d_4 (.pad (adc0_d_pad[4]), .p2c (adc0_d_int[4]));
  sg13g2_IOPadIn u_pad_adc0_d_5 (.pad (adc0_d_pad[5]), .p2c (adc0_d_int[5]));
  sg13g2_IOPadIn u_pad_adc0_fr (.pad (adc0_fr_pad), .p2c (adc0_fr_int));
  (* keep *)
  sg13g2_IOPadIOVdd u_pad_iovdd_w0 ();
  (* keep *)
  sg13g2_IOPadIOVss u_pad_iovss_w0 ();

  sg13g2_IOPadIn u_pad_adc1_clk (.pad (adc1_clk_pad), .p2c (adc1_clk_int));
  sg13g2_IOPadIn u_pad_adc1_d_0 (.pad (adc1_d_pad[0]), .p2c (adc1_d_int[0]));
  sg13g2_IOPadIn u_pad_adc1_d_1 (.pad (adc1_d_pad[1]), .p2c (adc1_d_int[1]));
  sg13g2_IOPadIn u_pad_adc1_d_2 (.pad (adc1_d_pad[2]), .p2c (adc1_d_int[2]));
  sg13g2_IOPadIn u_pad_adc1_d_3 (.pad (adc1_d_pad[3]), .p2c (adc1_d_int[3]));
  sg13g2_IOPadIn u_pad_adc1_d_4 (.pad (adc1_d_pad[4]), .p2c (adc1_d_int[4]));
  sg13g2_IOPadIn u_pad_adc1_d_5 (.pad (adc1_d_pad[5]), .p2c (adc1_d_int[5]));
  sg13g2_IOPadIn u_pad_adc1_fr (.pad (adc1_fr_pad), .p2c (adc1_fr_int));
  (* keep *)
  sg13g2_IOPadIOVdd u_pad_iovdd_w1 ();
  (* keep *)
  sg13g2_IOPadIOVss u_pad_iovss_w1 ();

  sg13g2_IOPadIn u_pad_adc2_clk (.pad (adc2_clk_pad), .p2c (adc2_clk_int));
  sg13g2_IOPadIn u_pad_adc2_d_0 (.pad (adc2_d_pad[0]), .p2c (adc2_d_int[0]));
  sg13g2_IOPadIn u_pad_adc2_d_1 (.pad (adc2_d_pad[1]), .p2c (adc2_d_int[1]));
  sg13g2_IOPadIn u_pad_adc2_d_2 (.pad (adc2_d_pad[2]), .p2c (adc2_d_int[2]));
  sg13g2_IOPadIn u_pad_adc2_d_3 (.pad (adc2_d_pad[3]), .p2c (adc2_d_int[3]));
  sg13g2_IOPadIn u_pad_adc2_d_4 (.pad (adc2_d_pad[4]), .p2c (adc2_d_int[4]));
  sg13g2_IOPadIn u_pad_adc2_d_5 (.pad (adc2_d_pad[5]), .p2c (adc2_d_int[5]));
  sg13g2_IOPadIn u_pad_adc2_fr (.pad (adc2_fr_pad), .p2c (adc2_fr_int));
  (* keep *)
  sg13g2_IOPadIOVdd u_pad_iovdd_w2 ();
  (* keep *)
  sg13g2_IOPadIOVss u_pad_iovss_w2 ();

  sg13g2_IOPadIn u_pad_adc3_clk (.pad (adc3_clk_pad), .p2c (adc3_clk_int));
  sg13g2_IOPadIn u_pad_adc3_d_0 (.pad (adc3_d_pad[0]), .p2c (adc3_d_int[0]));
  sg13g2_IOPadIn u_pad_adc3_d_1 (.pad (adc3_d_pad[1]), .p2c (adc3_d_int[1]));
  sg13g2_IOPadIn u_pad_adc3_d_2 (.pad (adc3_d_pad[2]), .p2c (adc3_d_int[2]));
  sg13g2_IOPadIn u_pad_adc3_d_3 (.pad (adc3_d_pad[3]), .p2c (adc3_d_int[3]));
  sg13g2_IOPadIn u_pad_adc3_d_4 (.pad (adc3_d_pad[4]), .p2c (adc3_d_int[4]));
  sg13g2_IOPadIn u_pad_adc3_d_5 (.pad (adc3_d_pad[5]), .p2c (adc3_d_int[5]));
  sg13g2_IOPadIn u_pad_adc3_fr (.pad (adc3_fr_pad), .p2c (adc3_fr_int));
  (* keep *)
  sg13g2_IOPadIOVdd u_pad_iovdd_w3 ();
  (* keep *)
  sg13g2_IOPadIOVss u_pad_iovss_w3 ();

  (* keep *)
  sg13g2_IOPadVdd u_pad_vdd_w0 ();
  (* keep *)
  sg13g2_IOPadVss u_pad_vss_w0 ();
  (* keep *)
  sg13g2_IOPadVdd u_pad_vdd_w1 ();
  (* keep *)
  sg13g2_IOPadVss u_pad_vss_w1 ();

  // EAST PADS
  sg13g2_IOPadOut16mA u_pad_ro_clk (.pad (ro_clk_pad), .c2p (ro_clk_int));
  sg13g2_IOPadOut16mA u_pad_ro_d_0 (.pad (ro_d_pad[0]), .c2p (ro_d_int[0]));
  sg13g2_IOPadOut16mA u_pad_ro_d_1 (.pad (ro_d_pad[1]), .c2p (ro_d_int[1]));
  sg13g2_IOPadOut16mA u_pad_ro_d_2 (.pad (ro_d_pad[2]), .c2p (ro_d_int[2]));
  sg13g2_IOPadOut16mA u_pad_ro_d_3 (.pad (ro_d_pad[3]), .c2p (ro_d_int[3]));
  sg13g2_IOPadOut16mA u_pad_ro_d_4 (.pad (ro_d_pad[4]), .c2p (ro_d_int[4]));
  sg13g2_IOPadOut16mA u_pad_ro_d_5 (.pad (ro_d_pad[5]), .c2p (ro_d_int[5]));
  sg13g2_IOPadOut16mA u_pad_ro_d_6 (.pad (ro_d_pad[6]), .c2p (ro_d_int[6]));
  sg13g2_IOPadOut16mA u_pad_ro_d_7 (.pad (ro_d_pad[7]), .c2p (ro_d_int[7]));
  sg13g2_IOPadOut16mA u_pad_ro_d_8 (.pad (ro_d_pad[8]), .c2p (ro_d_int[8]));
  sg13g2_IOPadOut16mA u_pad_ro_d_9 (.pad (ro_d_pad[9]), .c2p (ro_d_int[9]));
  sg13g2_IOPadOut16mA u_pad_ro_d_10 (.pad (ro_d_pad[10]), .c2p (ro_d_int[10]));
  sg13g2_IOPadOut16mA u_pad_ro_d_11 (.pad (ro_d_pad[11]), .c2p (ro_d_int[11]));
  sg13g2_IOPadOut16mA u_pad_ro_d_12 (.pad (ro_d_pad[12]), .c2p (ro_d_int[12]));
  sg13g2_IOPadOut16mA u_pad_ro_d_13 (.pad (ro_d_pad[13]), .c2p (ro_d_int[13]));
  sg13g2_IOPadOut16mA u_pad_ro_d_14 (.pad (ro_d_pad[14]), .c2p (ro_d_int[14]));
  sg13g2_IOPadOut16mA u_pad_ro_d_15 (.pad (ro_d_pad[15]), .c2p (ro_d_int[15]));
  sg13g2_IOPadOut16mA u_pad_ro_valid (.pad (ro_valid_pad), .c2p (ro_valid_int));
  sg13g2_IOPadIn u_pad_cmd_d_0 (.pad (cmd_d_pad[0]), .p2c (cmd_d_int[0]));
  sg13g2_IOPadIn u_pad_cmd_d_1 (.pad (cmd_d_pad[1]), .p2c (cmd_d_int[1]));
  sg13g2_IOPadIn u_pad_cmd_d_2 (.pad (cmd_d_pad[2]), .p2c (cmd_d_int[2]));
  sg13g2_IOPadIn u_pad_cmd_d_3 (.pad (cmd_d_pad[3]), .p2c (cmd_d_int[3]));
  sg13g2_IOPadIn u_pad_cmd_stb (.pad (cmd_stb_pad), .p2c (cmd_stb_int));

  (* keep *)
  sg13g2_IOPadVdd u_pad_vdd_e0 ();
  (* keep *)
  sg13g2_IOPadVss u_pad_vss_e0 ();
  (* keep *)
  sg13g2_IOPadVdd u_pad_vdd_e1 ();
  (* keep *)
  sg13g2_IOPadVss u_pad_vss_e1 ();
  (* keep *)
  sg13g2_IOPadIOVdd u_pad_iovdd_e0 ();
  (* keep *)
  sg13g2_IOPadIOVss u_pad_iovss_e0 ();
  (* keep *)
  sg13g2_IOPadIOVdd u_pad_iovdd_e1 ();
  (* keep *)
  sg13g2_IOPadIOVss u_pad_iovss_e1 ();
  (* keep *)
  sg13g2_IOPadIOVdd u_pad_iovdd_e2 ();
  (* keep *)
  sg13g2_IOPadIOVss u_pad_iovss_e2 ();

  // CLOCKS AND RESETS
  clk_rst u_clk_rst (
    .clk_core   (clk_core_int),
    .rst_n      (rst_n_int),
    .scan_mode  (scan_mode_int),
    .clk_ro     (clk_ro),
    .rst_core_n (rst_core_n),
    .rst_ro_n   (rst_ro_n),
    .ro_enable  (ro_enable)
  );

  // The clock gates are held open during the core reset as well as in scan shift. A reset that is
  // low from time zero has no edge in two-state simulation, so a gated flop would otherwise be reset
  // only at a clock edge that its closed gate never passes.
  assign gates_open = scan_en_int || !rst_core_n;

  // the forwarded clock is clk_ro itself, defined as clk_ro_fwd at the pad
  assign ro_clk_int = clk_ro;

  // LANES
  dpp_lane u_lane0 (
    .clk_core   (clk_core_int),
    .rst_n      (rst_n_int),
    .adc_clk    (adc0_clk_int),
    .adc_d      (adc0_d_int),
    .adc_fr     (adc0_fr_int),
    .dsk_stb    (lane_stb[0]),
    .dsk_stb_fr (lane_stb_fr[0]),
    .dsk_pop_fr (lane_pop_fr[0]),
    .dsk_err    (lane_err[0]),
    .dsk_ready  (unused_dsk_ready[0]),
    .dsk_rel    (lane_rel[0]),
    .dsk_resync (lane_resync[0]),
    .evt_valid  (lane_evt_valid[0]),
    .evt_data   (lane_evt_data[0]),
    .evt_ready  (lane_evt_ready[0]),
    .cfg_valid  (cfg_valid[0]),
    .cfg_addr   (cfg_addr),
    .cfg_data   (cfg_data),
    .scan_mode  (scan_mode_int),
    .scan_en    (scan_en_int),
    .scan_in    (scan_in_int[0]),
    .scan_out   (scan_out_int[0])
  );

  dpp_lane u_lane1 (
    .clk_core   (clk_core_int),
    .rst_n      (rst_n_int),
    .adc_clk    (adc1_clk_int),
    .adc_d      (adc1_d_int),
    .adc_fr     (adc1_fr_int),
    .dsk_stb    (lane_stb[1]),
    .dsk_stb_fr (lane_stb_fr[1]),
    .dsk_pop_fr (lane_pop_fr[1]),
    .dsk_err    (lane_err[1]),
    .dsk_ready  (unused_dsk_ready[1]),
    .dsk_rel    (lane_rel[1]),
    .dsk_resync (lane_resync[1]),
    .evt_valid  (lane_evt_valid[1]),
    .evt_data   (lane_evt_data[1]),
    .evt_ready  (lane_evt_ready[1]),
    .cfg_valid  (cfg_valid[1]),
    .cfg_addr   (cfg_addr),
    .cfg_data   (cfg_data),
    .scan_mode  (scan_mode_int),
    .scan_en    (scan_en_int),
    .scan_in    (scan_in_int[1]),
    .scan_out   (scan_out_int[1])
  );

  dpp_lane u_lane2 (
    .clk_core   (clk_core_int),
    .rst_n      (rst_n_int),
    .adc_clk    (adc2_clk_int),
    .adc_d      (adc2_d_int),
    .adc_fr     (adc2_fr_int),
    .dsk_stb    (lane_stb[2]),
    .dsk_stb_fr (lane_stb_fr[2]),
    .dsk_pop_fr (lane_pop_fr[2]),
    .dsk_err    (lane_err[2]),
    .dsk_ready  (unused_dsk_ready[2]),
    .dsk_rel    (lane_rel[2]),
    .dsk_resync (lane_resync[2]),
    .evt_valid  (lane_evt_valid[2]),
    .evt_data   (lane_evt_data[2]),
    .evt_ready  (lane_evt_ready[2]),
    .cfg_valid  (cfg_valid[2]),
    .cfg_addr   (cfg_addr),
    .cfg_data   (cfg_data),
    .scan_mode  (scan_mode_int),
    .scan_en    (scan_en_int),
    .scan_in    (scan_in_int[2]),
    .scan_out   (scan_out_int[2])
  );

  dpp_lane u_lane3 (
    .clk_core   (clk_core_int),
    .rst_n      (rst_n_int),
    .adc_clk    (adc3_clk_int),
    .adc_d      (adc3_d_int),
    .adc_fr     (adc3_fr_int),
    .dsk_stb    (lane_stb[3]),
    .dsk_stb_fr (lane_stb_fr[3]),
    .dsk_pop_fr (lane_pop_fr[3]),
    .dsk_err    (lane_err[3]),
    .dsk_ready  (unused_dsk_ready[3]),
    .dsk_rel    (lane_rel[3]),
    .dsk_resync (lane_resync[3]),
    .evt_valid  (lane_evt_valid[3]),
    .evt_data   (lane_evt_data[3]),
    .evt_ready  (lane_evt_ready[3]),
    .cfg_valid  (cfg_valid[3]),
    .cfg_addr   (cfg_addr),
    .cfg_data   (cfg_data),
    .scan_mode  (scan_mode_int),
    .scan_en    (scan_en_int),
    .scan_in    (scan_in_int[3]),
    .scan_out   (scan_out_int[3])
  );

  // SCAN
  // Chain 4 is stitched through the top's own flops by the flow, which replaces this tie.
  assign scan_out_int[4] = 1'b0;

  // COMMANDS
  cmd_rx u_cmd_rx (
    .clk_ro       (clk_ro),
    .rst_ro_n     (rst_ro_n),
    .clk_core     (clk_core_int),
    .rst_core_n   (rst_core_n),
    .ro_enable    (ro_enable),
    .cmd_d        (cmd_d_int),
    .cmd_stb      (cmd_stb_int),
    .nibble_valid (nibble_valid),
    .nibble_stb   (nibble_stb),
    .nibble       (nibble)
  );

  cmd_decode u_cmd_decode (
    .clk                (clk_core_int),
    .rst_n              (rst_core_n),
    .gates_open         (gates_open),
    .nibble_valid       (nibble_valid),
    .nibble_stb         (nibble_stb),
    .nibble             (nibble),
    .release_count      (release_count),
    .resync             (resync),
    .resync_request     (resync_request),
    .cfg_valid          (cfg_valid),
    .cfg_addr           (cfg_addr),
    .cfg_data           (cfg_data),
    .hist_shift         (hist_shift),
    .lane_mask          (lane_mask),
    .evt_ctrl           (evt_ctrl),
    .dump_request       (dump_request),
    .top_status_request (top_status_request),
    .lane_status_sent   (lane_status_sent),
    .dropped_packets    (dropped_packets),
    .t0_valid           (t0_valid),
    .t0_index           (t0_index),
    .t0_seq             (t0_seq),
    .t0_prev_valid      (t0_prev_valid),
    .t0_prev_index      (t0_prev_index),
    .t0_prev_seq        (t0_prev_seq)
  );

  // DESKEW
  dsk_control u_dsk_control (
    .clk            (clk_core_int),
    .rst_n          (rst_core_n),
    .lane_stb       (lane_stb),
    .lane_stb_fr    (lane_stb_fr),
    .lane_pop_fr    (lane_pop_fr),
    .lane_err       (lane_err),
    .lane_rel       (lane_rel),
    .lane_resync    (lane_resync),
    .lane_mask      (lane_mask),
    .resync_request (resync_request),
    .resync         (resync),
    .release_count  (release_count),
    .deskew_errors  (deskew_errors),
    .resyncs        (resyncs)
  );

  // EVENTS
  evt_merge u_evt_merge (
    .clk            (clk_core_int),
    .rst_n          (rst_core_n),
    .gates_open     (gates_open),
    .lane_evt_valid (lane_evt_valid),
    .lane_evt_data  (lane_evt_data),
    .lane_evt_ready (lane_evt_ready),
    .evt_ctrl       (evt_ctrl),
    .hist_shift     (hist_shift),
    .t0_valid       (t0_valid),
    .t0_index       (t0_index),
    .t0_seq         (t0_seq),
    .t0_prev_valid  (t0_prev_valid),
    .t0_prev_index  (t0_prev_index),
    .t0_prev_seq    (t0_prev_seq),
    .hist_ready     (&hist_ready),
    .hist_inc       (hist_inc),
    .hist_addr      (hist_addr),
    .range_misses   (range_misses),
    .rec_valid      (rec_valid),
    .rec_status     (rec_status),
    .rec_lane       (rec_lane),
    .rec_data       (rec_data),
    .rec_take       (rec_take)
  );

  // HISTOGRAM BANKS
  hist_bank u_hist0 (
    .clk         (clk_core_int),
    .rst_n       (rst_core_n),
    .gates_open  (gates_open),
    .ready       (hist_ready[0]),
    .inc_valid   (hist_inc[0]),
    .inc_addr    (hist_addr),
    .dump_valid  (dump_valid[0]),
    .dump_addr   (dump_addr[0]),
    .dump_accept (dump_accept[0]),
    .dump_rvalid (dump_rvalid[0]),
    .dump_raddr  (dump_raddr[0]),
    .dump_rdata  (dump_rdata[0])
  );

  hist_bank u_hist1 (
    .clk         (clk_core_int),
    .rst_n       (rst_core_n),
    .gates_open  (gates_open),
    .ready       (hist_ready[1]),
    .inc_valid   (hist_inc[1]),
    .inc_addr    (hist_addr),
    .dump_valid  (dump_valid[1]),
    .dump_addr   (dump_addr[1]),
    .dump_accept (dump_accept[1]),
    .dump_rvalid (dump_rvalid[1]),
    .dump_raddr  (dump_raddr[1]),
    .dump_rdata  (dump_rdata[1])
  );

  hist_bank u_hist2 (
    .clk         (clk_core_int),
    .rst_n       (rst_core_n),
    .gates_open  (gates_open),
    .ready       (hist_ready[2]),
    .inc_valid   (hist_inc[2]),
    .inc_addr    (hist_addr),
    .dump_valid  (dump_valid[2]),
    .dump_addr   (dump_addr[2]),
    .dump_accept (dump_accept[2]),
    .dump_rvalid (dump_rvalid[2]),
    .dump_raddr  (dump_raddr[2]),
    .dump_rdata  (dump_rdata[2])
  );

  hist_bank u_hist3 (
    .clk         (clk_core_int),
    .rst_n       (rst_core_n),
    .gates_open  (gates_open),
    .ready       (hist_ready[3]),
    .inc_valid   (hist_inc[3]),
    .inc_addr    (hist_addr),
    .dump_valid  (dump_valid[3]),
    .dump_addr   (dump_addr[3]),
    .dump_accept (dump_accept[3]),
    .dump_rvalid (dump_rvalid[3]),
    .dump_raddr  (dump_raddr[3]),
    .dump_rdata  (dump_rdata[3])
  );

  // READOUT
  ro_format u_ro_format (
    .clk                (clk_core_int),
    .rst_n              (rst_core_n),
    .gates_open         (gates_open),
    .ro_enable          (ro_enable),
    .rec_valid          (rec_valid),
    .rec_status         (rec_status),
    .rec_lane           (rec_lane),
    .rec_data           (rec_data),
    .rec_take           (rec_take),
    .lane_status_sent   (lane_status_sent),
    .top_status_request (top_status_request),
    .dropped_packets    (dropped_packets),
    .deskew_errors      (deskew_errors),
    .resyncs            (resyncs),
    .range_misses       (range_misses),
    .dump_request       (dump_request),
    .dump_valid         (dump_valid),
    .dump_addr          (dump_addr),
    .dump_accept        (dump_accept),
    .dump_rvalid        (dump_rvalid),
    .dump_raddr         (dump_raddr),
    .dump_rdata         (dump_rdata),
    .ro_d               (ro_d_int),
    .ro_valid           (ro_valid_int)
  );

endmodule
