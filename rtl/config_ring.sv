module config_ring (
  input  logic             clk_ring,
  input  logic             clk_core,
  input  logic             clk_sample,
  input  logic             ring_rst_n,
  input  logic             core_chip_rst_n,
  input  logic             sample_chip_rst_n,

  input  logic             ring_shift,
  input  logic             ring_din,
  output logic             ring_dout,
  output logic             ring_alert,

  output logic             core_soft_reset,
  output logic             sample_soft_reset,

  output logic             cfg_h_scalar,
  output logic             cfg_v_scalar,
  output logic [7:0]       cfg_lambda,
  output logic [10:0]      cfg_code_table [8],
  output logic [6:0]       cfg_target,
  output logic [2:0]       cfg_avg_shift,

  input  logic             h_drop_pulse,
  input  logic             v_drop_pulse,
  input  logic             h_clip_pulse,
  input  logic             v_clip_pulse,
  input  logic [1:0]       pack_drop_pulse,
  input  logic             h_long_line_pulse,
  input  logic             v_long_line_pulse,
  input  logic             ready
);

  // configuration field reset values
  localparam logic [6:0]  TARGET_RESET    = 7'd72;
  localparam logic [2:0]  AVG_SHIFT_RESET = 3'd3;
  localparam logic [87:0] CODE_TABLE_RESET = {
    11'h207, 11'h206, 11'h205, 11'h204, 11'h203, 11'h202, 11'h201, 11'h200
  };
  localparam logic [107:0] CONFIG_RESET = {2'b00, TARGET_RESET, AVG_SHIFT_RESET, 8'd0, CODE_TABLE_RESET};

  // ring domain
  logic [159:0] ring;
  logic         shift_seen;
  logic         load;
  logic [107:0] config_shadow;
  logic         load_toggle;
  logic         clear_toggle;
  logic [19:0]  sample_hold;
  logic [11:0]  core_hold;
  logic [31:0]  status_hold;

  assign load = shift_seen & ~ring_shift;

  // status word as it appears in ring bits 159:128
  assign status_hold = {
    core_hold[11:4],
    sample_hold[17:10],
    sample_hold[9:2],
    sample_hold[19],
    sample_hold[18],
    core_hold[0],
    core_hold[1],
    core_hold[2],
    core_hold[3],
    sample_hold[1],
    sample_hold[0]
  };

  always_ff @(posedge clk_ring or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      ring <= {32'd0, 20'd0, CONFIG_RESET};
      shift_seen <= 1'b0;
    end else begin
      shift_seen <= ring_shift;
      if (ring_shift) begin
        ring <= {ring[158:0], ring_din};
      end else if (shift_seen) begin
        ring <= {status_hold, 17'd0, ring[110:0]};
      end
    end
  end

  assign ring_dout = ring[159];

  // shadow registers
  always_ff @(posedge clk_ring or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      config_shadow <= CONFIG_RESET;
      core_soft_reset <= 1'b0;
      sample_soft_reset <= 1'b0;
      load_toggle <= 1'b0;
      clear_toggle <= 1'b0;
    end else if (load) begin
      config_shadow <= ring[107:0];
      core_soft_reset <= ring[109];
      sample_soft_reset <= ring[110];
      load_toggle <= ~load_toggle;
      clear_toggle <= clear_toggle ^ ring[108];
    end
  end

  // core copy of the configuration
  logic         load_toggle_core;
  logic         load_seen_core;
  logic [107:0] config_core;

  synchronizer u_load_sync (
    .clk   (clk_core),
    .rst_n (core_chip_rst_n),
    .d     (load_toggle),
    .q     (load_toggle_core)
  );

  // the shadow changes only at a load, at least two ring cycles apart, and is copied
  // three to four core cycles after it, so it is stable while the copy takes it
  always_ff @(posedge clk_core or negedge core_chip_rst_n) begin
    if (!core_chip_rst_n) begin
      load_seen_core <= 1'b0;
      config_core <= CONFIG_RESET;
    end else begin
      load_seen_core <= load_toggle_core;
      if (load_toggle_core != load_seen_core) begin
        config_core <= config_shadow;
      end
    end
  end

  assign cfg_v_scalar  = config_core[107];
  assign cfg_h_scalar  = config_core[106];
  assign cfg_target    = config_core[105:99];
  assign cfg_avg_shift = config_core[98:96];
  assign cfg_lambda    = config_core[95:88];

  for (genvar j = 0; j < 8; j++) begin : g_code_table
    assign cfg_code_table[j] = config_core[11 * j +: 11];
  end

  // status clear in the core domain
  logic clear_toggle_core;
  logic clear_seen_core;
  logic clear_core;

  synchronizer u_clear_core_sync (
    .clk   (clk_core),
    .rst_n (core_chip_rst_n),
    .d     (clear_toggle),
    .q     (clear_toggle_core)
  );

  assign clear_core = clear_toggle_core ^ clear_seen_core;

  // core status
  logic [7:0] pack_drops;
  logic       pack_drop;
  logic       h_long_line;
  logic       v_long_line;
  logic [1:0] pack_drop_count;
  logic [8:0] pack_drops_sum;

  assign pack_drop_count = {1'b0, pack_drop_pulse[0]} + {1'b0, pack_drop_pulse[1]};
  assign pack_drops_sum = {1'b0, pack_drops} + {7'd0, pack_drop_count};

  always_ff @(posedge clk_core or negedge core_chip_rst_n) begin
    if (!core_chip_rst_n) begin
      clear_seen_core <= 1'b0;
      pack_drops <= 8'd0;
      pack_drop <= 1'b0;
      h_long_line <= 1'b0;
      v_long_line <= 1'b0;
    end else begin
      clear_seen_core <= clear_toggle_core;
      if (clear_core) begin
        pack_drops <= {6'd0, pack_drop_count};
        pack_drop <= |pack_drop_pulse;
        h_long_line <= h_long_line_pulse;
        v_long_line <= v_long_line_pulse;
      end else begin
        pack_drops <= pack_drops_sum[7:0] | {8{pack_drops_sum[8]}};
        pack_drop <= pack_drop | (|pack_drop_pulse);
        h_long_line <= h_long_line | h_long_line_pulse;
        v_long_line <= v_long_line | v_long_line_pulse;
      end
    end
  end

  // status clear in the sample domain
  logic clear_toggle_sample;
  logic clear_seen_sample;
  logic clear_sample;

  synchronizer u_clear_sample_sync (
    .clk   (clk_sample),
    .rst_n (sample_chip_rst_n),
    .d     (clear_toggle),
    .q     (clear_toggle_sample)
  );

  assign clear_sample = clear_toggle_sample ^ clear_seen_sample;

  // sample status
  logic [7:0] h_drops;
  logic [7:0] v_drops;
  logic       h_drop;
  logic       v_drop;
  logic       h_clip;
  logic       v_clip;

  always_ff @(posedge clk_sample or negedge sample_chip_rst_n) begin
    if (!sample_chip_rst_n) begin
      clear_seen_sample <= 1'b0;
      h_drops <= 8'd0;
      v_drops <= 8'd0;
      h_drop <= 1'b0;
      v_drop <= 1'b0;
      h_clip <= 1'b0;
      v_clip <= 1'b0;
    end else begin
      clear_seen_sample <= clear_toggle_sample;
      if (clear_sample) begin
        h_drops <= {7'd0, h_drop_pulse};
        v_drops <= {7'd0, v_drop_pulse};
        h_drop <= h_drop_pulse;
        v_drop <= v_drop_pulse;
        h_clip <= h_clip_pulse;
        v_clip <= v_clip_pulse;
      end else begin
        h_drops <= h_drops + {7'd0, h_drop_pulse & ~(&h_drops)};
        v_drops <= v_drops + {7'd0, v_drop_pulse & ~(&v_drops)};
        h_drop <= h_drop | h_drop_pulse;
        v_drop <= v_drop | v_drop_pulse;
        h_clip <= h_clip | h_clip_pulse;
        v_clip <= v_clip | v_clip_pulse;
      end
    end
  end

  // core status handshake
  logic        core_request;
  logic        core_ack;
  logic        core_ack_seen;
  logic        core_request_seen;
  logic [11:0] core_snapshot;

  synchronizer u_core_ack_sync (
    .clk   (clk_core),
    .rst_n (core_chip_rst_n),
    .d     (core_ack),
    .q     (core_ack_seen)
  );

  always_ff @(posedge clk_core or negedge core_chip_rst_n) begin
    if (!core_chip_rst_n) begin
      core_request <= 1'b0;
      core_snapshot <= 12'd0;
    end else if (core_ack_seen == core_request) begin
      core_request <= ~core_request;
      core_snapshot <= {pack_drops, pack_drop, h_long_line, v_long_line, ready};
    end
  end

  synchronizer u_core_request_sync (
    .clk   (clk_ring),
    .rst_n (ring_rst_n),
    .d     (core_request),
    .q     (core_request_seen)
  );

  always_ff @(posedge clk_ring or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      core_ack <= 1'b0;
      core_hold <= 12'd0;
    end else if (core_request_seen != core_ack) begin
      core_ack <= core_request_seen;
      core_hold <= core_snapshot;
    end
  end

  // sample status handshake
  logic        sample_request;
  logic        sample_ack;
  logic        sample_ack_seen;
  logic        sample_request_seen;
  logic [19:0] sample_snapshot;

  synchronizer u_sample_ack_sync (
    .clk   (clk_sample),
    .rst_n (sample_chip_rst_n),
    .d     (sample_ack),
    .q     (sample_ack_seen)
  );

  always_ff @(posedge clk_sample or negedge sample_chip_rst_n) begin
    if (!sample_chip_rst_n) begin
      sample_request <= 1'b0;
      sample_snapshot <= 20'd0;
    end else if (sample_ack_seen == sample_request) begin
      sample_request <= ~sample_request;
      sample_snapshot <= {v_clip, h_clip, v_drops, h_drops, v_drop, h_drop};
    end
  end

  synchronizer u_sample_request_sync (
    .clk   (clk_ring),
    .rst_n (ring_rst_n),
    .d     (sample_request),
    .q     (sample_request_seen)
  );

  always_ff @(posedge clk_ring or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      sample_ack <= 1'b0;
      sample_hold <= 20'd0;
    end else if (sample_request_seen != sample_ack) begin
      sample_ack <= sample_request_seen;
      sample_hold <= sample_snapshot;
    end
  end

  // alert from the held sticky bits
  always_ff @(posedge clk_ring or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      ring_alert <= 1'b0;
    end else begin
      ring_alert <= |{core_hold[3:1], sample_hold[1:0]};
    end
  end

endmodule
