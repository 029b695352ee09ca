module baq_chip #(
  parameter int TRELLIS_STATES = 4
) (
  input  wire        clk_core,
  input  wire        clk_sample,
  input  wire        clk_ring,
  input  wire        rst_n,
  input  wire        scan_en,
  input  wire        test_mode,
  input  wire        h_valid,
  input  wire [7:0]  h_i,
  input  wire [7:0]  h_q,
  input  wire        v_valid,
  input  wire [7:0]  v_i,
  input  wire [7:0]  v_q,
  output wire        clk_out,
  output wire        out_valid,
  output wire [15:0] out_data,
  input  wire        ring_shift,
  input  wire        ring_din,
  output wire        ring_dout,
  output wire        ring_alert
);

  logic        clk_core_in;
  logic        clk_sample_in;
  logic        clk_ring_in;
  logic        rst_n_in;
  logic        scan_en_in;
  logic        test_mode_in;
  logic        h_valid_in;
  logic [7:0]  h_i_in;
  logic [7:0]  h_q_in;
  logic        v_valid_in;
  logic [7:0]  v_i_in;
  logic [7:0]  v_q_in;
  logic        ring_shift_in;
  logic        ring_din_in;
  logic        clk_out_drive;
  logic        out_valid_drive;
  logic [15:0] out_data_drive;
  logic        ring_dout_drive;
  logic        ring_alert_drive;

  // input pads
  sg13g2_IOPadIn pad_clk_core (.pad(clk_core), .p2c(clk_core_in));
  sg13g2_IOPadIn pad_clk_sample (.pad(clk_sample), .p2c(clk_sample_in));
  sg13g2_IOPadIn pad_clk_ring (.pad(clk_ring), .p2c(clk_ring_in));
  sg13g2_IOPadIn pad_rst_n (.pad(rst_n), .p2c(rst_n_in));
  sg13g2_IOPadIn pad_scan_en (.pad(scan_en), .p2c(scan_en_in));
  sg13g2_IOPadIn pad_test_mode (.pad(test_mode), .p2c(test_mode_in));
  sg13g2_IOPadIn pad_h_valid (.pad(h_valid), .p2c(h_valid_in));
  sg13g2_IOPadIn pad_h_i_0 (.pad(h_i[0]), .p2c(h_i_in[0]));
  sg13g2_IOPadIn pad_h_i_1 (.pad(h_i[1]), .p2c(h_i_in[1]));
  sg13g2_IOPadIn pad_h_i_2 (.pad(h_i[2]), .p2c(h_i_in[2]));
  sg13g2_IOPadIn pad_h_i_3 (.pad(h_i[3]), .p2c(h_i_in[3]));
  sg13g2_IOPadIn pad_h_i_4 (.pad(h_i[4]), .p2c(h_i_in[4]));
  sg13g2_IOPadIn pad_h_i_5 (.pad(h_i[5]), .p2c(h_i_in[5]));
  sg13g2_IOPadIn pad_h_i_6 (.pad(h_i[6]), .p2c(h_i_in[6]));
  sg13g2_IOPadIn pad_h_i_7 (.pad(h_i[7]), .p2c(h_i_in[7]));
  sg13g2_IOPadIn pad_h_q_0 (.pad(h_q[0]), .p2c(h_q_in[0]));
  sg13g2_IOPadIn pad_h_q_1 (.pad(h_q[1]), .p2c(h_q_in[1]));
  sg13g2_IOPadIn pad_h_q_2 (.pad(h_q[2]), .p2c(h_q_in[2]));
  sg13g2_IOPadIn pad_h_q_3 (.pad(h_q[3]), .p2c(h_q_in[3]));
  sg13g2_IOPadIn pad_h_q_4 (.pad(h_q[4]), .p2c(h_q_in[4]));
  sg13g2_IOPadIn pad_h_q_5 (.pad(h_q[5]), .p2c(h_q_in[5]));
  sg13g2_IOPadIn pad_h_q_6 (.pad(h_q[6]), .p2c(h_q_in[6]));
  sg13g2_IOPadIn pad_h_q_7 (.pad(h_q[7]), .p2c(h_q_in[7]));
  sg13g2_IOPadIn pad_v_valid (.pad(v_valid), .p2c(v_valid_in));
  sg13g2_IOPadIn pad_v_i_0 (.pad(v_i[0]), .p2c(v_i_in[0]));
  sg13g2_IOPadIn pad_v_i_1 (.pad(v_i[1]), .p2c(v_i_in[1]));
  sg13g2_IOPadIn pad_v_i_2 (.pad(v_i[2]), .p2c(v_i_in[2]));
  sg13g2_IOPadIn pad_v_i_3 (.pad(v_i[3]), .p2c(v_i_in[3]));
  sg13g2_IOPadIn pad_v_i_4 (.pad(v_i[4]), .p2c(v_i_in[4]));
  sg13g2_IOPadIn pad_v_i_5 (.pad(v_i[5]), .p2c(v_i_in[5]));
  sg13g2_IOPadIn pad_v_i_6 (.pad(v_i[6]), .p2c(v_i_in[6]));
  sg13g2_IOPadIn pad_v_i_7 (.pad(v_i[7]), .p2c(v_i_in[7]));
  sg13g2_IOPadIn pad_v_q_0 (.pad(v_q[0]), .p2c(v_q_in[0]));
  sg13g2_IOPadIn pad_v_q_1 (.pad(v_q[1]), .p2c(v_q_in[1]));
  sg13g2_IOPadIn pad_v_q_2 (.pad(v_q[2]), .p2c(v_q_in[2]));
  sg13g2_IOPadIn pad_v_q_3 (.pad(v_q[3]), .p2c(v_q_in[3]));
  sg13g2_IOPadIn pad_v_q_4 (.pad(v_q[4]), .p2c(v_q_in[4]));
  sg13g2_IOPadIn pad_v_q_5 (.pad(v_q[5]), .p2c(v_q_in[5]));
  sg13g2_IOPadIn pad_v_q_6 (.pad(v_q[6]), .p2c(v_q_in[6]));
  sg13g2_IOPadIn pad_v_q_7 (.pad(v_q[7]), .p2c(v_q_in[7]));
  sg13g2_IOPadIn pad_ring_shift (.pad(ring_shift), .p2c(ring_shift_in));
  sg13g2_IOPadIn pad_ring_din (.pad(ring_din), .p2c(ring_din_in));

  // output pads
  sg13g2_IOPadOut30mA pad_clk_out (.pad(clk_out), .c2p(clk_out_drive));
  sg13g2_IOPadOut30mA pad_out_valid (.pad(out_valid), .c2p(out_valid_drive));
  sg13g2_IOPadOut30mA pad_out_data_0 (.pad(out_data[0]), .c2p(out_data_drive[0]));
  sg13g2_IOPadOut30mA pad_out_data_1 (.pad(out_data[1]), .c2p(out_data_drive[1]));
  sg13g2_IOPadOut30mA pad_out_data_2 (.pad(out_data[2]), .c2p(out_data_drive[2]));
  sg13g2_IOPadOut30mA pad_out_data_3 (.pad(out_data[3]), .c2p(out_data_drive[3]));
  sg13g2_IOPadOut30mA pad_out_data_4 (.pad(out_data[4]), .c2p(out_data_drive[4]));
  sg13g2_IOPadOut30mA pad_out_data_5 (.pad(out_data[5]), .c2p(out_data_drive[5]));
  sg13g2_IOPadOut30mA pad_out_data_6 (.pad(out_data[6]), .c2p(out_data_drive[6]));
  sg13g2_IOPadOut30mA pad_out_data_7 (.pad(out_data[7]), .c2p(out_data_drive[7]));
  sg13g2_IOPadOut30mA pad_out_data_8 (.pad(out_data[8]), .c2p(out_data_drive[8]));
  sg13g2_IOPadOut30mA pad_out_data_9 (.pad(out_data[9]), .c2p(out_data_drive[9]));
  sg13g2_IOPadOut30mA pad_out_data_10 (.pad(out_data[10]), .c2p(out_data_drive[10]));
  sg13g2_IOPadOut30mA pad_out_data_11 (.pad(out_data[11]), .c2p(out_data_drive[11]));
  sg13g2_IOPadOut30mA pad_out_data_12 (.pad(out_data[12]), .c2p(out_data_drive[12]));
  sg13g2_IOPadOut30mA pad_out_data_13 (.pad(out_data[13]), .c2p(out_data_drive[13]));
  sg13g2_IOPadOut30mA pad_out_data_14 (.pad(out_data[14]), .c2p(out_data_drive[14]));
  sg13g2_IOPadOut30mA pad_out_data_15 (.pad(out_data[15]), .c2p(out_data_drive[15]));
  sg13g2_IOPadOut16mA pad_ring_dout (.pad(ring_dout), .c2p(ring_dout_drive));
  sg13g2_IOPadOut16mA pad_ring_alert (.pad(ring_alert), .c2p(ring_alert_drive));

  // supply pads
  // kept by attribute, because no signal reaches them before the flow joins the supply nets
  (* keep *) sg13g2_IOPadVdd pad_vdd_w0 ();
  (* keep *) sg13g2_IOPadVss pad_vss_w0 ();
  (* keep *) sg13g2_IOPadIOVdd pad_iovdd_w0 ();
  (* keep *) sg13g2_IOPadIOVss pad_iovss_w0 ();
  (* keep *) sg13g2_IOPadVdd pad_vdd_n0 ();
  (* keep *) sg13g2_IOPadVss pad_vss_n0 ();
  (* keep *) sg13g2_IOPadVdd pad_vdd_n1 ();
  (* keep *) sg13g2_IOPadVss pad_vss_n1 ();
  (* keep *) sg13g2_IOPadIOVdd pad_iovdd_e0 ();
  (* keep *) sg13g2_IOPadIOVss pad_iovss_e0 ();
  (* keep *) sg13g2_IOPadVdd pad_vdd_e0 ();
  (* keep *) sg13g2_IOPadVss pad_vss_e0 ();
  (* keep *) sg13g2_IOPadVdd pad_vdd_s0 ();
  (* keep *) sg13g2_IOPadVss pad_vss_s0 ();
  (* keep *) sg13g2_IOPadIOVdd pad_iovdd_s0 ();
  (* keep *) sg13g2_IOPadIOVss pad_iovss_s0 ();
  (* keep *) sg13g2_IOPadIOVdd pad_iovdd_s1 ();
  (* keep *) sg13g2_IOPadIOVss pad_iovss_s1 ();
  (* keep *) sg13g2_IOPadVdd pad_vdd_s1 ();
  (* keep *) sg13g2_IOPadVss pad_vss_s1 ();
  (* keep *) sg13g2_IOPadIOVdd pad_iovdd_s2 ();
  (* keep *) sg13g2_IOPadIOVss pad_iovss_s2 ();

  // clocks
  logic core_clock;
  logic sample_clock;
  logic ring_clock;

  assign core_clock = clk_core_in;

  clock_mux u_clk_sample_mux (
    .clk_func (clk_sample_in),
    .clk_test (clk_core_in),
    .select   (test_mode_in),
    .clk      (sample_clock)
  );

  clock_mux u_clk_ring_mux (
    .clk_func (clk_ring_in),
    .clk_test (clk_core_in),
    .select   (test_mode_in),
    .clk      (ring_clock)
  );

  clock_forward u_clk_out_forward (
    .clk   (sample_clock),
    .clk_n (clk_out_drive)
  );

  // chip resets
  logic core_chip_rst_n;
  logic sample_chip_rst_n;
  logic ring_rst_n;

  reset_synchronizer u_core_reset_sync (
    .clk         (core_clock),
    .rst_n_async (rst_n_in),
    .test_mode   (test_mode_in),
    .rst_n_sync  (core_chip_rst_n)
  );

  reset_synchronizer u_sample_reset_sync (
    .clk         (sample_clock),
    .rst_n_async (rst_n_in),
    .test_mode   (test_mode_in),
    .rst_n_sync  (sample_chip_rst_n)
  );

  reset_synchronizer u_ring_reset_sync (
    .clk         (ring_clock),
    .rst_n_async (rst_n_in),
    .test_mode   (test_mode_in),
    .rst_n_sync  (ring_rst_n)
  );

  // domain resets with the soft reset bits
  // Only rst_n asserts a reset asynchronously. The soft reset bits and each domain's reset as the other
  // domain sees it pass through data synchronizers, so the stream resets assert and release on edges of
  // their own clocks.
  logic core_soft_reset;
  logic sample_soft_reset;
  logic core_soft_reset_sync;
  logic sample_soft_reset_sync;
  logic core_domain_rst_n;
  logic sample_domain_rst_n;

  synchronizer u_core_soft_reset_sync (
    .clk   (core_clock),
    .rst_n (core_chip_rst_n),
    .d     (core_soft_reset),
    .q     (core_soft_reset_sync)
  );

  synchronizer u_sample_soft_reset_sync (
    .clk   (sample_clock),
    .rst_n (sample_chip_rst_n),
    .d     (sample_soft_reset),
    .q     (sample_soft_reset_sync)
  );

  stream_reset u_core_domain_reset (
    .clk       (core_clock),
    .rst_n     (core_chip_rst_n),
    .hold      (core_soft_reset_sync),
    .test_mode (test_mode_in),
    .rst_n_out (core_domain_rst_n)
  );

  stream_reset u_sample_domain_reset (
    .clk       (sample_clock),
    .rst_n     (sample_chip_rst_n),
    .hold      (sample_soft_reset_sync),
    .test_mode (test_mode_in),
    .rst_n_out (sample_domain_rst_n)
  );

  // stream resets
  // each domain's stream logic also stays in reset until the other domain has left its own
  // reset, so neither side of the input buffers or the packer buffer runs alone
  logic sample_domain_rst_n_core;
  logic core_domain_rst_n_sample;
  logic core_stream_rst_n;
  logic sample_stream_rst_n;

  synchronizer u_sample_domain_reset_sync (
    .clk   (core_clock),
    .rst_n (core_chip_rst_n),
    .d     (sample_domain_rst_n),
    .q     (sample_domain_rst_n_core)
  );

  synchronizer u_core_domain_reset_sync (
    .clk   (sample_clock),
    .rst_n (sample_chip_rst_n),
    .d     (core_domain_rst_n),
    .q     (core_domain_rst_n_sample)
  );

  stream_reset u_core_stream_reset (
    .clk       (core_clock),
    .rst_n     (core_chip_rst_n),
    .hold      (core_soft_reset_sync | ~sample_domain_rst_n_core),
    .test_mode (test_mode_in),
    .rst_n_out (core_stream_rst_n)
  );

  stream_reset u_sample_stream_reset (
    .clk       (sample_clock),
    .rst_n     (sample_chip_rst_n),
    .hold      (sample_soft_reset_sync | ~core_domain_rst_n_sample),
    .test_mode (test_mode_in),
    .rst_n_out (sample_stream_rst_n)
  );

  // configuration
  logic        cfg_h_scalar;
  logic        cfg_v_scalar;
  logic [7:0]  cfg_lambda;
  logic [10:0] cfg_code_table [8];
  logic [6:0]  cfg_target;
  logic [2:0]  cfg_avg_shift;

  // lane outputs, index 0 for H and 1 for V, streams 2 * lane + component
  logic [1:0][9:0] hdr_line;
  logic [1:0][9:0] hdr_block;
  logic [1:0][6:0] hdr_count_m1;
  logic [1:0]      hdr_scalar;
  logic [1:0][5:0] hdr_gain;
  logic [1:0][5:0] hdr_codebook;
  logic [1:0]      tb_start;
  logic [1:0]      tb_done;
  logic [3:0][8:0] tb_length;
  logic [3:0]      tb_fixed;
  logic [3:0]      code_valid;
  logic [3:0][7:0] code_bits;
  logic [3:0][3:0] code_len;
  logic [3:0][2:0] start_state;
  logic [1:0]      drop_pulse;
  logic [1:0]      clip_pulse;
  logic [1:0]      long_line_pulse;
  logic [1:0]      sweep_done;

  // lanes
  baq_lane #(
    .LANE           (1'b0),
    .TRELLIS_STATES (TRELLIS_STATES)
  ) u_lane_h (
    .clk_core            (core_clock),
    .clk_sample          (sample_clock),
    .scan_en             (scan_en_in),
    .core_chip_rst_n     (core_chip_rst_n),
    .core_stream_rst_n   (core_stream_rst_n),
    .sample_chip_rst_n   (sample_chip_rst_n),
    .sample_stream_rst_n (sample_stream_rst_n),
    .in_valid            (h_valid_in),
    .in_i                (h_i_in),
    .in_q                (h_q_in),
    .cfg_scalar          (cfg_h_scalar),
    .cfg_lambda          (cfg_lambda),
    .cfg_code_table      (cfg_code_table),
    .cfg_target          (cfg_target),
    .cfg_avg_shift       (cfg_avg_shift),
    .hdr_line            (hdr_line[0]),
    .hdr_block           (hdr_block[0]),
    .hdr_count_m1        (hdr_count_m1[0]),
    .hdr_scalar          (hdr_scalar[0]),
    .hdr_gain            (hdr_gain[0]),
    .hdr_codebook        (hdr_codebook[0]),
    .i_tb_start          (tb_start[0]),
    .q_tb_start          (),
    .i_tb_length         (tb_length[0]),
    .q_tb_length         (tb_length[1]),
    .i_tb_fixed          (tb_fixed[0]),
    .q_tb_fixed          (tb_fixed[1]),
    .i_code_valid        (code_valid[0]),
    .q_code_valid        (code_valid[1]),
    .i_code_bits         (code_bits[0]),
    .q_code_bits         (code_bits[1]),
    .i_code_len          (code_len[0]),
    .q_code_len          (code_len[1]),
    .i_tb_done           (tb_done[0]),
    .q_tb_done           (),
    .i_start_state       (start_state[0]),
    .q_start_state       (start_state[1]),
    .drop_pulse          (drop_pulse[0]),
    .clip_pulse          (clip_pulse[0]),
    .long_line_pulse     (long_line_pulse[0]),
    .sweep_done          (sweep_done[0])
  );

  baq_lane #(
    .LANE           (1'b1),
    .TRELLIS_STATES (TRELLIS_STATES)
  ) u_lane_v (
    .clk_core            (core_clock),
    .clk_sample          (sample_clock),
    .scan_en             (scan_en_in),
    .core_chip_rst_n     (core_chip_rst_n),
    .core_stream_rst_n   (core_stream_rst_n),
    .sample_chip_rst_n   (sample_chip_rst_n),
    .sample_stream_rst_n (sample_stream_rst_n),
    .in_valid            (v_valid_in),
    .in_i                (v_i_in),
    .in_q                (v_q_in),
    .cfg_scalar          (cfg_v_scalar),
    .cfg_lambda          (cfg_lambda),
    .cfg_code_table      (cfg_code_table),
    .cfg_target          (cfg_target),
    .cfg_avg_shift       (cfg_avg_shift),
    .hdr_line            (hdr_line[1]),
    .hdr_block           (hdr_block[1]),
    .hdr_count_m1        (hdr_count_m1[1]),
    .hdr_scalar          (hdr_scalar[1]),
    .hdr_gain            (hdr_gain[1]),
    .hdr_codebook        (hdr_codebook[1]),
    .i_tb_start          (tb_start[1]),
    .q_tb_start          (),
    .i_tb_length         (tb_length[2]),
    .q_tb_length         (tb_length[3]),
    .i_tb_fixed          (tb_fixed[2]),
    .q_tb_fixed          (tb_fixed[3]),
    .i_code_valid        (code_valid[2]),
    .q_code_valid        (code_valid[3]),
    .i_code_bits         (code_bits[2]),
    .q_code_bits         (code_bits[3]),
    .i_code_len          (code_len[2]),
    .q_code_len          (code_len[3]),
    .i_tb_done           (tb_done[1]),
    .q_tb_done           (),
    .i_start_state       (start_state[2]),
    .q_start_state       (start_state[3]),
    .drop_pulse          (drop_pulse[1]),
    .clip_pulse          (clip_pulse[1]),
    .long_line_pulse     (long_line_pulse[1]),
    .sweep_done          (sweep_done[1])
  );

  // packer and output port
  logic [1:0]  pack_drop_pulse;
  logic        read_enable;
  logic [8:0]  read_address;
  logic [31:0] read_data;
  logic [4:0]  read_slot_gray;
  logic [4:0]  write_slot_gray;
  logic [15:0] record_data;

  packer u_packer (
    .clk_core        (core_clock),
    .clk_sample      (sample_clock),
    .chip_rst_n      (core_chip_rst_n),
    .rst_n           (core_stream_rst_n),
    .hdr_line        (hdr_line),
    .hdr_block       (hdr_block),
    .hdr_count_m1    (hdr_count_m1),
    .hdr_scalar      (hdr_scalar),
    .hdr_gain        (hdr_gain),
    .hdr_codebook    (hdr_codebook),
    .tb_start        (tb_start),
    .tb_done         (tb_done),
    .tb_length       (tb_length),
    .tb_fixed        (tb_fixed),
    .code_valid      (code_valid),
    .code_bits       (code_bits),
    .code_len        (code_len),
    .start_state     (start_state),
    .drop_pulse      (pack_drop_pulse),
    .read_enable     (read_enable),
    .read_address    (read_address),
    .read_data       (read_data),
    .read_slot_gray  (read_slot_gray),
    .write_slot_gray (write_slot_gray)
  );

  output_port u_output_port (
    .clk             (sample_clock),
    .chip_rst_n      (sample_chip_rst_n),
    .rst_n           (sample_stream_rst_n),
    .write_slot_gray (write_slot_gray),
    .read_slot_gray  (read_slot_gray),
    .read_enable     (read_enable),
    .read_address    (read_address),
    .read_data       (read_data),
    .out_valid       (out_valid_drive),
    .out_data        (record_data)
  );

  // scan chain tails
  logic [3:0] scan_out;

  (* keep *) sg13g2_tielo u_scan_out_tie_0 (.L_LO(scan_out[0]));
  (* keep *) sg13g2_tielo u_scan_out_tie_1 (.L_LO(scan_out[1]));
  (* keep *) sg13g2_tielo u_scan_out_tie_2 (.L_LO(scan_out[2]));
  (* keep *) sg13g2_tielo u_scan_out_tie_3 (.L_LO(scan_out[3]));

  // kit multiplexers, so that synthesis keeps the tie cells' path to the pads for the chain tails
  assign out_data_drive[15:4] = record_data[15:4];

  sg13g2_mux2_2 u_scan_out_mux_0 (.A0(record_data[0]), .A1(scan_out[0]), .S(test_mode_in), .X(out_data_drive[0]));
  sg13g2_mux2_2 u_scan_out_mux_1 (.A0(record_data[1]), .A1(scan_out[1]), .S(test_mode_in), .X(out_data_drive[1]));
  sg13g2_mux2_2 u_scan_out_mux_2 (.A0(record_data[2]), .A1(scan_out[2]), .S(test_mode_in), .X(out_data_drive[2]));
  sg13g2_mux2_2 u_scan_out_mux_3 (.A0(record_data[3]), .A1(scan_out[3]), .S(test_mode_in), .X(out_data_drive[3]));

  // configuration ring
  config_ring u_config_ring (
    .clk_ring          (ring_clock),
    .clk_core          (core_clock),
    .clk_sample        (sample_clock),
    .ring_rst_n        (ring_rst_n),
    .core_chip_rst_n   (core_chip_rst_n),
    .sample_chip_rst_n (sample_chip_rst_n),
    .ring_shift        (ring_shift_in),
    .ring_din          (ring_din_in),
    .ring_dout         (ring_dout_drive),
    .ring_alert        (ring_alert_drive),
    .core_soft_reset   (core_soft_reset),
    .sample_soft_reset (sample_soft_reset),
    .cfg_h_scalar      (cfg_h_scalar),
    .cfg_v_scalar      (cfg_v_scalar),
    .cfg_lambda        (cfg_lambda),
    .cfg_code_table    (cfg_code_table),
    .cfg_target        (cfg_target),
    .cfg_avg_shift     (cfg_avg_shift),
    .h_drop_pulse      (drop_pulse[0]),
    .v_drop_pulse      (drop_pulse[1]),
    .h_clip_pulse      (clip_pulse[0]),
    .v_clip_pulse      (clip_pulse[1]),
    .pack_drop_pulse   (pack_drop_pulse),
    .h_long_line_pulse (long_line_pulse[0]),
    .v_long_line_pulse (long_line_pulse[1]),
    .ready             (&sweep_done)
  );

endmodule
