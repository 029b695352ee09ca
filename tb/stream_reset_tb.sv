`timescale 1ns/1ps

module stream_reset_tb;

  localparam real CORE_HALF_NS   = 4.165;
  localparam real SAMPLE_HALF_NS = 5.0;
  localparam real RING_HALF_NS   = 20.05;
  localparam real RESET_NS       = 200.0;
  localparam real SWEEP_NS       = 6000.0;
  localparam real SETTLE_NS      = 10000.0;
  localparam real WATCHDOG_NS    = 400000.0;
  localparam int  LINE_LENGTH    = 1280;
  localparam int  ROUNDS         = 2;
  localparam int  REPORT_LIMIT   = 10;

  localparam logic [87:0] CODE_TABLE = {
    11'h207, 11'h206, 11'h205, 11'h204, 11'h203, 11'h202, 11'h201, 11'h200
  };

  logic        clk_core   = 1'b0;
  logic        clk_sample = 1'b0;
  logic        clk_ring   = 1'b0;
  logic        rst_n      = 1'b1;
  logic        h_valid    = 1'b0;
  logic [7:0]  h_i        = 8'h00;
  logic [7:0]  h_q        = 8'h00;
  logic        v_valid    = 1'b0;
  logic [7:0]  v_i        = 8'h00;
  logic [7:0]  v_q        = 8'h00;
  logic        ring_shift = 1'b0;
  logic        ring_din   = 1'b0;
  wire         clk_out;
  wire         out_valid;
  wire  [15:0] out_data;
  wire         ring_dout;
  wire         ring_alert;

  baq_chip dut (
    .clk_core   (clk_core),
    .clk_sample (clk_sample),
    .clk_ring   (clk_ring),
    .rst_n      (rst_n),
    .scan_en    (1'b0),
    .test_mode  (1'b0),
    .h_valid    (h_valid),
    .h_i        (h_i),
    .h_q        (h_q),
    .v_valid    (v_valid),
    .v_i        (v_i),
    .v_q        (v_q),
    .clk_out    (clk_out),
    .out_valid  (out_valid),
    .out_data   (out_data),
    .ring_shift (ring_shift),
    .ring_din   (ring_din),
    .ring_dout  (ring_dout),
    .ring_alert (ring_alert)
  );

  // clocks
  // clk_ring runs at 40.1 ns, so its edges drift against clk_sample as well as clk_core and the
  // soft reset loads meet both domains at different phases
  initial begin
    #1.3;
    forever #CORE_HALF_NS clk_core = ~clk_core;
  end

  initial begin
    #2.9;
    forever #SAMPLE_HALF_NS clk_sample = ~clk_sample;
  end

  initial begin
    #5.7;
    forever #RING_HALF_NS clk_ring = ~clk_ring;
  end

  // edge times
  realtime core_edge_ns   = -1.0;
  realtime sample_edge_ns = -1.0;

  always @(posedge clk_core) core_edge_ns = $realtime;
  always @(posedge clk_sample) sample_edge_ns = $realtime;

  // stream reset monitors
  // rst_n asserts every reset asynchronously, so changes while it is low are not judged
  bit    checking = 1'b0;
  int    faults = 0;
  int    core_falls = 0;
  int    core_rises = 0;
  int    sample_falls = 0;
  int    sample_rises = 0;
  string phase = "after power-up";

  function automatic void judge(string name, logic level, realtime edge_ns, string clock);
    if ($realtime == edge_ns) return;
    faults++;
    if (faults <= REPORT_LIMIT)
      $display("%s %s at %0.3f ns, %0.3f ns after the last %s edge (%s)", name, level ? "rose" : "fell",
               $realtime, $realtime - edge_ns, clock, phase);
  endfunction

  always @(dut.core_stream_rst_n)
    if (checking && rst_n === 1'b1) begin
      if (dut.core_stream_rst_n) core_rises++;
      else core_falls++;
      judge("core_stream_rst_n", dut.core_stream_rst_n, core_edge_ns, "clk_core");
    end

  always @(dut.sample_stream_rst_n)
    if (checking && rst_n === 1'b1) begin
      if (dut.sample_stream_rst_n) sample_rises++;
      else sample_falls++;
      judge("sample_stream_rst_n", dut.sample_stream_rst_n, sample_edge_ns, "clk_sample");
    end

  // beats on the output, to show that records were leaving
  int beats = 0;

  always @(posedge clk_out)
    if (checking && out_valid === 1'b1) beats++;

  // lines
  // both lanes send full-length lines with one idle cycle between them, driven 3 ns after the edge
  bit traffic = 1'b0;

  initial begin : lanes
    int position;
    position = 0;
    forever begin
      @(posedge clk_sample);
      #3.0;
      if (traffic && position < LINE_LENGTH) begin
        {h_valid, v_valid} = 2'b11;
        {h_i, h_q, v_i, v_q} = $urandom;
        position++;
      end else begin
        {h_valid, v_valid} = 2'b00;
        {h_i, h_q, v_i, v_q} = '0;
        position = 0;
      end
    end
  end

  // ring access
  // ring_shift and ring_din change on the falling edge, and the load is the rising edge after the last shift
  function automatic logic [159:0] ring_word(bit sample_soft_reset, bit core_soft_reset);
    return {49'd0, sample_soft_reset, core_soft_reset, 1'b0, 2'b11, 7'd72, 3'd0, 8'd0, CODE_TABLE};
  endfunction

  task automatic ring_load(logic [159:0] word, string name);
    @(negedge clk_ring);
    for (int position = 159; position >= 0; position--) begin
      ring_shift = 1'b1;
      ring_din = word[position];
      @(negedge clk_ring);
    end
    ring_shift = 1'b0;
    ring_din = 1'b0;
    phase = name;
    @(posedge clk_ring);
  endtask

  // stimulus
  initial begin : stimulus
    #0.5 rst_n = 1'b0;
    #RESET_NS rst_n = 1'b1;
    checking = 1'b1;
    #RESET_NS;
    ring_load(ring_word(1'b0, 1'b0), "after the configuration load");
    #SWEEP_NS;
    traffic = 1'b1;

    // each soft reset, loaded under traffic
    for (int round = 0; round < ROUNDS; round++) begin
      #SETTLE_NS;
      ring_load(ring_word(1'b0, 1'b1), $sformatf("after the load of core_soft_reset 1, round %0d", round));
      ring_load(ring_word(1'b0, 1'b0), $sformatf("after the load of core_soft_reset 0, round %0d", round));
      #SETTLE_NS;
      ring_load(ring_word(1'b1, 1'b0), $sformatf("after the load of sample_soft_reset 1, round %0d", round));
      ring_load(ring_word(1'b0, 1'b0), $sformatf("after the load of sample_soft_reset 0, round %0d", round));
    end

    // chip reset in mid-line, whose release is judged
    #SETTLE_NS;
    phase = "after the chip reset";
    @(posedge clk_sample);
    #3.0 rst_n = 1'b0;
    #RESET_NS rst_n = 1'b1;
    #SWEEP_NS;
    traffic = 1'b0;
    #SETTLE_NS;

    // every soft reset and both chip reset releases must have moved each stream reset
    if (core_falls < 2 * ROUNDS || sample_falls < 2 * ROUNDS || core_rises < 2 * ROUNDS + 2
        || sample_rises < 2 * ROUNDS + 2 || beats == 0) begin
      $display("FAIL stream-reset: too little activity, core_stream_rst_n %0d falls %0d rises, sample_stream_rst_n %0d falls %0d rises, %0d beats",
               core_falls, core_rises, sample_falls, sample_rises, beats);
      $fatal(1, "stream resets not exercised");
    end
    if (faults > 0) begin
      $display("FAIL stream-reset: %0d changes off their own clock's rising edge", faults);
      $fatal(1, "stream reset off its clock edge");
    end
    $display("PASS stream-reset: core_stream_rst_n %0d falls %0d rises at clk_core edges, sample_stream_rst_n %0d falls %0d rises at clk_sample edges, %0d beats",
             core_falls, core_rises, sample_falls, sample_rises, beats);
    $finish;
  end

  initial begin
    #WATCHDOG_NS;
    $display("FAIL stream-reset: watchdog at %0.0f ns", $realtime);
    $fatal(1, "watchdog");
  end

endmodule
