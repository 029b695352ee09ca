`timescale 1ns/1ps

module baq_chip_tb;

  localparam int IDLE_CYCLES    = 4000;
  localparam int CUT_WINDOW     = 1000;
  localparam int WATCHDOG_SLACK = 20000;
  localparam int ALERT_WINDOW   = 50;
  localparam int CLEAR_WINDOW   = 100;
  localparam int SOFT_SETTLE    = 16;

  localparam int LANE_H = 0;
  localparam int LANE_V = 1;

  localparam int KIND_EXACT    = 0;
  localparam int KIND_PREFIX   = 1;
  localparam int KIND_OPTIONAL = 2;

  // pads
  logic        clk_core   = 1'b0;
  logic        clk_sample = 1'b0;
  logic        clk_ring   = 1'b0;
  logic        rst_n      = 1'b1;
  logic        scan_en    = 1'b0;
  logic        test_mode  = 1'b0;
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
    .scan_en    (scan_en),
    .test_mode  (test_mode),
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

  // run state
  bit    failed = 1'b0;
  bit    parsed = 1'b0;
  string test_name = "";
  string case_path = "";

  real   core_period_ns   = 8.33;
  real   sample_period_ns = 10.0;
  real   ring_period_ns   = 40.0;
  real   input_delay_ns   = 3.0;

  int    end_cycle = -1;
  int    expected_cuts = -1;
  bit    figure_lane_msps = 1'b0;

  // stimulus
  int           reset_at[$];
  int           reset_length[$];

  int           ring_at[$];
  logic [159:0] ring_in[$];
  logic [159:0] ring_expected[$];
  logic [159:0] ring_mask[$];

  int           line_at[2][$];
  int           line_length[2][$];
  int           line_offset[2][$];
  logic [15:0]  line_samples[2][$];
  int           line_cursor[2] = '{0, 0};

  // expectation
  int           seg_kind[$];
  int           seg_name[$];
  int           seg_index[int];

  logic [31:0]  expected_words[$];
  int           expected_lane[$];
  int           expected_seg[$];
  int           expected_start[$];
  int           expected_size[$];
  int           alt_start[$];
  int           alt_size[$];
  int           last_rec[2] = '{-1, -1};

  int           lane_expected[2][$];
  int           lane_seg_first[2][$];
  int           lane_seg_size[2][$];

  // received records
  logic [31:0]  received_words[$];
  int           received_start[$];
  int           received_size[$];
  int           lane_received[2][$];
  int           cut_records = 0;

  // time keeping
  int           sample_cycle = -1;
  int           ring_cycle = 0;
  int           last_reset_cycle = 0;
  int           last_chip_reset_cycle = 0;
  int           idle_after_end = 0;
  bit           ring_done = 1'b0;

  bit           soft_reset_on = 1'b0;
  int           soft_reset_from = 0;

  int           alert_change_cycle[$];
  bit           alert_change_value[$];
  int           last_clear_ring_cycle = -1000000;
  int           last_reset_ring_cycle = 0;

  function automatic void fail(string message);
    if (!failed) $display("BENCH FAIL %s", message);
    failed = 1'b1;
    $finish;
  endfunction

  function automatic string lane_name(int lane);
    return (lane == LANE_H) ? "h" : "v";
  endfunction

  // case file parsing
  typedef string token_list[$];

  function automatic token_list split(string text);
    token_list tokens;
    int        start = -1;
    byte       c;
    for (int k = 0; k <= text.len(); k++) begin
      c = (k < text.len()) ? text.getc(k) : 8'h20;
      if (c == 8'h20 || c == 8'h0a || c == 8'h0d || c == 8'h09) begin
        if (start >= 0) tokens.push_back(text.substr(start, k - 1));
        start = -1;
      end else if (start < 0) begin
        start = k;
      end
    end
    return tokens;
  endfunction

  function automatic bit is_decimal(string token);
    if (token.len() == 0 || token.len() > 9) return 1'b0;
    for (int k = 0; k < token.len(); k++)
      if (token.getc(k) < "0" || token.getc(k) > "9") return 1'b0;
    return 1'b1;
  endfunction

  function automatic bit is_hex(string token, int digits);
    byte c;
    if (token.len() != digits) return 1'b0;
    for (int k = 0; k < token.len(); k++) begin
      c = token.getc(k);
      if (!((c >= "0" && c <= "9") || (c >= "a" && c <= "f"))) return 1'b0;
    end
    return 1'b1;
  endfunction

  function automatic logic [159:0] hex160(string token);
    logic [159:0] value = '0;
    byte          c;
    for (int k = 0; k < 40; k++) begin
      c = token.getc(k);
      value = {value[155:0], (c <= "9") ? 4'(c - 8'h30) : 4'(c - 8'h57)};
    end
    return value;
  endfunction

  function automatic bit has_folder(string name);
    for (int k = 0; k < name.len(); k++)
      if (name.getc(k) == "/") return 1'b1;
    return 1'b0;
  endfunction

  function automatic int lane_of(string token);
    if (token == "h") return LANE_H;
    if (token == "v") return LANE_V;
    return -1;
  endfunction

  function automatic int record_length(logic [31:0] header1);
    return 2 + int'(header1[10:7]) + int'(header1[6:3]);
  endfunction

  task automatic read_case();
    int        fd;
    string     text;
    string     where;
    token_list tokens;
    int        line_number = 0;
    int        samples_left = 0;
    int        sample_lane = 0;
    bit        have_clocks = 1'b0;
    int        lane;
    int        at;
    int        count;
    int        previous_line_end[2] = '{-1, -1};
    int        previous_reset = -1;
    int        previous_ring = -1;
    int        latest_end = 0;
    int        record;
    logic [31:0] header;

    fd = $fopen(case_path, "r");
    if (fd == 0) begin
      fail({"cannot open ", case_path});
      return;
    end

    while ($fgets(text, fd) != 0) begin
      line_number++;
      where = $sformatf("%s:%0d", case_path, line_number);
      tokens = split(text);
      if (tokens.size() == 0) continue;
      if (tokens[0].getc(0) == "#") continue;

      // samples of the open line
      if (samples_left > 0) begin
        if (tokens.size() != 1 || !is_hex(tokens[0], 4)) begin
          fail({"unparsed sample at ", where});
          return;
        end
        line_samples[sample_lane].push_back(16'(tokens[0].atohex()));
        samples_left--;
        continue;
      end

      if (!have_clocks && tokens[0] != "clocks") begin
        fail({"clocks must come first, at ", where});
        return;
      end

      if (tokens[0] == "clocks") begin
        if (have_clocks || tokens.size() != 4 || !is_decimal(tokens[1]) || !is_decimal(tokens[2])
            || !is_decimal(tokens[3])) begin
          fail({"unparsed clocks line at ", where});
          return;
        end
        core_period_ns   = tokens[1].atoi() / 1000.0;
        sample_period_ns = tokens[2].atoi() / 1000.0;
        ring_period_ns   = tokens[3].atoi() / 1000.0;
        have_clocks = 1'b1;

      end else if (tokens[0] == "rst") begin
        if (tokens.size() != 3 || !is_decimal(tokens[1]) || !is_decimal(tokens[2])) begin
          fail({"unparsed rst line at ", where});
          return;
        end
        at = tokens[1].atoi();
        count = tokens[2].atoi();
        if (at < previous_reset || count < 1 || (reset_at.size() == 0 && at != 0)) begin
          fail({"rst out of order or not starting at cycle 0, at ", where});
          return;
        end
        reset_at.push_back(at);
        reset_length.push_back(count);
        previous_reset = at + count;

      end else if (tokens[0] == "ring") begin
        if (!((tokens.size() == 3 || tokens.size() == 5) && is_decimal(tokens[1]) && is_hex(tokens[2], 40)
              && (tokens.size() == 3 || (is_hex(tokens[3], 40) && is_hex(tokens[4], 40))))) begin
          fail({"unparsed ring line at ", where});
          return;
        end
        at = tokens[1].atoi();
        if (at < previous_ring) begin
          fail({"ring access out of order at ", where});
          return;
        end
        ring_at.push_back(at);
        ring_in.push_back(hex160(tokens[2]));
        ring_expected.push_back((tokens.size() == 5) ? hex160(tokens[3]) : '0);
        ring_mask.push_back((tokens.size() == 5) ? hex160(tokens[4]) : '0);
        previous_ring = at;
        if (at > latest_end) latest_end = at;

      end else if (tokens[0] == "line") begin
        lane = (tokens.size() == 4) ? lane_of(tokens[1]) : -1;
        if (lane < 0 || !is_decimal(tokens[2]) || !is_decimal(tokens[3]) || tokens[3].atoi() < 1) begin
          fail({"unparsed line directive at ", where});
          return;
        end
        at = tokens[2].atoi();
        count = tokens[3].atoi();
        if (at <= previous_line_end[lane]) begin
          fail({"line overlaps the previous line of its lane at ", where});
          return;
        end
        line_at[lane].push_back(at);
        line_length[lane].push_back(count);
        line_offset[lane].push_back(line_samples[lane].size());
        previous_line_end[lane] = at + count;
        if (at + count > latest_end) latest_end = at + count;
        samples_left = count;
        sample_lane = lane;

      end else if (tokens[0] == "seg") begin
        if (tokens.size() != 3 || !is_decimal(tokens[1]) || seg_index.exists(tokens[1].atoi())
            || !(tokens[2] == "exact" || tokens[2] == "prefix" || tokens[2] == "optional")) begin
          fail({"unparsed seg line at ", where});
          return;
        end
        seg_index[tokens[1].atoi()] = seg_name.size();
        seg_name.push_back(tokens[1].atoi());
        seg_kind.push_back((tokens[2] == "exact") ? KIND_EXACT : (tokens[2] == "prefix") ? KIND_PREFIX
                           : KIND_OPTIONAL);

      end else if (tokens[0] == "rec" || tokens[0] == "alt") begin
        lane = (tokens.size() >= 5) ? lane_of(tokens[1]) : -1;
        if (lane < 0 || !is_decimal(tokens[2]) || !seg_index.exists(tokens[2].atoi())) begin
          fail({"unparsed record line at ", where});
          return;
        end
        for (int k = 3; k < tokens.size(); k++)
          if (!is_hex(tokens[k], 8)) begin
            fail({"unparsed record word at ", where});
            return;
          end
        header = 32'(tokens[3].atohex());
        if (header[31:28] != 4'b1010 || header[27] != lane[0]
            || record_length(32'(tokens[4].atohex())) != tokens.size() - 3) begin
          fail({"record header disagrees with its line at ", where});
          return;
        end
        if (tokens[0] == "rec") begin
          last_rec[lane] = expected_lane.size();
          expected_lane.push_back(lane);
          expected_seg.push_back(seg_index[tokens[2].atoi()]);
          expected_start.push_back(expected_words.size());
          expected_size.push_back(tokens.size() - 3);
          alt_start.push_back(0);
          alt_size.push_back(0);
        end else begin
          record = last_rec[lane];
          if (record < 0 || alt_size[record] != 0 || expected_seg[record] != seg_index[tokens[2].atoi()]) begin
            fail({"alt without a matching rec at ", where});
            return;
          end
          alt_start[record] = expected_words.size();
          alt_size[record] = tokens.size() - 3;
        end
        for (int k = 3; k < tokens.size(); k++) expected_words.push_back(32'(tokens[k].atohex()));

      end else if (tokens[0] == "end") begin
        if (tokens.size() != 2 || !is_decimal(tokens[1]) || end_cycle >= 0) begin
          fail({"unparsed end line at ", where});
          return;
        end
        end_cycle = tokens[1].atoi();

      end else if (tokens[0] == "cuts") begin
        if (tokens.size() != 2 || !is_decimal(tokens[1]) || expected_cuts >= 0) begin
          fail({"unparsed cuts line at ", where});
          return;
        end
        expected_cuts = tokens[1].atoi();

      end else if (tokens[0] == "figure") begin
        if (tokens.size() != 2 || tokens[1] != "lane_msps") begin
          fail({"unknown figure at ", where});
          return;
        end
        figure_lane_msps = 1'b1;

      end else begin
        fail({"unparsed line at ", where});
        return;
      end
    end
    $fclose(fd);

    if (samples_left > 0) fail({"case ends inside a line's samples: ", case_path});
    else if (!have_clocks) fail({"no clocks line in ", case_path});
    else if (end_cycle < 0) fail({"no end line in ", case_path});
    else if (reset_at.size() == 0) fail({"no rst line in ", case_path});
    else if (end_cycle < latest_end) fail({"stimulus runs past the end cycle in ", case_path});
  endtask

  // per lane expectation in segment order
  task automatic order_expectation();
    for (int lane = 0; lane < 2; lane++)
      for (int s = 0; s < seg_kind.size(); s++) begin
        lane_seg_first[lane].push_back(lane_expected[lane].size());
        for (int r = 0; r < expected_lane.size(); r++)
          if (expected_lane[r] == lane && expected_seg[r] == s) lane_expected[lane].push_back(r);
        lane_seg_size[lane].push_back(lane_expected[lane].size() - lane_seg_first[lane][s]);
      end
  endtask

  // run setup
  initial begin : setup
    real period;
    if (!$value$plusargs("test=%s", test_name)) begin
      fail("no +test=NAME given");
    end else begin
      // a name with a folder is the case's own path, less .case, for a tree built elsewhere
      case_path = has_folder(test_name) ? {test_name, ".case"} : {"tests/cases/", test_name, ".case"};
      read_case();
      if (!failed) begin
        if ($value$plusargs("period_ns=%f", period)) core_period_ns = period;
        input_delay_ns = 0.3 * sample_period_ns;
        order_expectation();
        $display("case %s: %0d+%0d lines, %0d resets, %0d ring accesses, %0d segments, %0d+%0d records, end %0d",
                 test_name, line_at[0].size(), line_at[1].size(), reset_at.size(), ring_at.size(),
                 seg_kind.size(), lane_expected[0].size(), lane_expected[1].size(), end_cycle);
        $display("clocks: core %0.3f ns, sample %0.3f ns, ring %0.3f ns", core_period_ns, sample_period_ns,
                 ring_period_ns);
        parsed = 1'b1;
      end
    end
  end

  // power-up reset
  // rst_n falls before the first clock edge so that every asynchronous reset sees an edge, also from a random start
  initial #0.5 rst_n = 1'b0;

  // clocks
  initial begin
    wait (parsed);
    #1.3;
    forever begin
      clk_core = 1'b1;
      #(core_period_ns / 2.0);
      clk_core = 1'b0;
      #(core_period_ns / 2.0);
    end
  end

  initial begin
    wait (parsed);
    #2.9;
    forever begin
      clk_sample = 1'b1;
      #(sample_period_ns / 2.0);
      clk_sample = 1'b0;
      #(sample_period_ns / 2.0);
    end
  end

  initial begin
    wait (parsed);
    #5.7;
    forever begin
      clk_ring = 1'b1;
      #(ring_period_ns / 2.0);
      clk_ring = 1'b0;
      #(ring_period_ns / 2.0);
    end
  end

  // watchdog
  initial begin
    wait (parsed);
    #((end_cycle + IDLE_CYCLES + WATCHDOG_SLACK) * sample_period_ns + 5000.0);
    fail($sformatf("watchdog: no end of output %0d sample cycles after the end at cycle %0d (sample cycle now %0d)",
                   IDLE_CYCLES + WATCHDOG_SLACK, end_cycle, sample_cycle));
  end

  // lane stimulus for one cycle
  function automatic logic [16:0] lane_input(int lane, int cycle);
    int k;
    while (line_cursor[lane] < line_at[lane].size()
           && cycle >= line_at[lane][line_cursor[lane]] + line_length[lane][line_cursor[lane]])
      line_cursor[lane]++;
    k = line_cursor[lane];
    if (k < line_at[lane].size() && cycle >= line_at[lane][k])
      return {1'b1, line_samples[lane][line_offset[lane][k] + cycle - line_at[lane][k]]};
    return 17'h0;
  endfunction

  // sample clock domain drivers
  // inputs for cycle c are driven 0.3 periods after rising edge c - 1, inside the pads' input window
  initial begin : sample_driver
    int next_cycle;
    int reset_index;
    reset_index = 0;
    wait (parsed);
    forever begin
      @(posedge clk_sample);
      sample_cycle = sample_cycle + 1;
      #(input_delay_ns);
      next_cycle = sample_cycle + 1;

      if (sample_cycle >= 0 && clk_out !== 1'b0)
        fail($sformatf("clk_out is not clk_sample inverted at sample cycle %0d", sample_cycle));

      // chip reset
      if (reset_index < reset_at.size()) begin
        if (next_cycle >= reset_at[reset_index] + reset_length[reset_index]) begin
          rst_n = 1'b1;
          reset_index++;
        end else if (next_cycle >= reset_at[reset_index] && rst_n) begin
          rst_n = 1'b0;
          last_reset_cycle = sample_cycle;
          last_chip_reset_cycle = sample_cycle;
          soft_reset_on = 1'b0;
        end
      end

      // lanes
      if (next_cycle < end_cycle) begin
        {h_valid, h_i, h_q} = lane_input(LANE_H, next_cycle);
        {v_valid, v_i, v_q} = lane_input(LANE_V, next_cycle);
      end else begin
        {h_valid, h_i, h_q} = 17'h0;
        {v_valid, v_i, v_q} = 17'h0;
      end
    end
  end

  // ring alert history
  // ring_alert changes after the rising edge, so it is read on the falling edge
  initial begin : alert_monitor
    bit in_reset;
    in_reset = 1'b0;
    wait (parsed);
    forever begin
      @(negedge clk_ring);
      ring_cycle = ring_cycle + 1;

      // sticky bits are 0 in a chip reset
      if (rst_n !== 1'b1) begin
        if (in_reset && ring_alert !== 1'b0)
          fail($sformatf("ring_alert high during a chip reset at sample cycle %0d", sample_cycle));
        in_reset = 1'b1;
        last_reset_ring_cycle = ring_cycle;
      end else begin
        in_reset = 1'b0;
      end

      // and fall otherwise only after a load with status_clear
      if (alert_change_value.size() > 0 && alert_change_value[$] && ring_alert === 1'b0
          && ring_cycle - last_clear_ring_cycle > CLEAR_WINDOW && ring_cycle - last_reset_ring_cycle > 1)
        fail($sformatf("ring_alert fell with no status clear or reset at sample cycle %0d", sample_cycle));

      if (alert_change_value.size() == 0 || alert_change_value[$] != (ring_alert === 1'b1)) begin
        alert_change_cycle.push_back(ring_cycle);
        alert_change_value.push_back(ring_alert === 1'b1);
      end
    end
  end

  // whether ring_alert read value at some falling edge from first to last
  function automatic bit alert_seen(bit value, int first, int last);
    bit current = 1'b0;
    bit known = 1'b0;
    for (int k = 0; k < alert_change_cycle.size(); k++) begin
      if (alert_change_cycle[k] > last) break;
      if (alert_change_cycle[k] > first && current == value && known) return 1'b1;
      current = alert_change_value[k];
      known = 1'b1;
    end
    return known && current == value;
  endfunction

  // configuration ring
  // ring_din and ring_shift change on the falling edge, and ring_dout is read there too, half a cycle
  // before the rising edge that shifts; bit 159 of the previous contents is read before the first shift
  initial begin : ring_driver
    logic [159:0] readback;
    int           load_cycle;
    int           load_ring_cycle;
    int           previous_load_cycle;
    int           previous_load_ring_cycle;
    bit           sticky;

    previous_load_cycle = -1;
    previous_load_ring_cycle = 0;
    wait (parsed);
    for (int access = 0; access < ring_at.size(); access++) begin
      while (sample_cycle < ring_at[access]) @(posedge clk_sample);
      @(negedge clk_ring);

      // shift 160 bits, most significant first
      for (int position = 159; position >= 0; position--) begin
        readback[position] = ring_dout;
        ring_shift = 1'b1;
        ring_din = ring_in[access][position];
        @(negedge clk_ring);
      end
      ring_shift = 1'b0;
      ring_din = 1'b0;

      // load
      @(posedge clk_ring);
      load_cycle = sample_cycle;
      load_ring_cycle = ring_cycle;
      if (ring_in[access][108]) last_clear_ring_cycle = ring_cycle;
      if (ring_in[access][110:109] != 2'b00) begin
        last_reset_cycle = load_cycle;
        soft_reset_on = 1'b1;
        soft_reset_from = load_cycle + SOFT_SETTLE;
      end else begin
        soft_reset_on = 1'b0;
      end

      // previous contents
      if (((readback ^ ring_expected[access]) & ring_mask[access]) != '0)
        fail($sformatf("ring access %0d at cycle %0d: read back %h, expected %h under mask %h", access,
                       ring_at[access], readback, ring_expected[access], ring_mask[access]));

      // ring_alert against the sticky bits read back, which the previous load captured
      sticky = |readback[132:128];
      if (previous_load_cycle >= 0 && last_chip_reset_cycle < previous_load_cycle
          && !alert_seen(sticky, previous_load_ring_cycle - ALERT_WINDOW, previous_load_ring_cycle + ALERT_WINDOW))
        fail($sformatf("ring access %0d at cycle %0d: sticky bits %b read back, ring_alert never %b around the load at cycle %0d",
                       access, ring_at[access], readback[132:128], sticky, previous_load_cycle));
      previous_load_cycle = load_cycle;
      previous_load_ring_cycle = load_ring_cycle;
    end
    ring_done = 1'b1;
  end

  // record receiver on the rising edge of clk_out
  initial begin : receiver
    logic [31:0] words[$];
    logic [15:0] upper;
    int          beats;
    int          length;

    beats = 0;
    length = 0;
    wait (parsed);
    forever begin
      @(posedge clk_out);
      if (sample_cycle < 0) continue;

      if (out_valid !== 1'b1) begin
        if (out_valid !== 1'b0) fail($sformatf("out_valid unknown at sample cycle %0d", sample_cycle));
        if (out_data !== 16'h0000)
          fail($sformatf("out_data %h while out_valid is 0 at sample cycle %0d", out_data, sample_cycle));
        if (sample_cycle >= end_cycle) idle_after_end++;

        // record cut by a reset
        if (beats > 0) begin
          if (sample_cycle - last_reset_cycle > CUT_WINDOW || sample_cycle < last_reset_cycle)
            fail($sformatf("record cut after %0d beats at sample cycle %0d with no reset in the %0d cycles before (header %h)",
                           beats, sample_cycle, CUT_WINDOW, (words.size() > 0) ? words[0] : 32'h0));
          if (!failed) $display("note: record cut after %0d beats at sample cycle %0d, reset at cycle %0d, discarded",
                   beats, sample_cycle, last_reset_cycle);
          cut_records++;
          beats = 0;
          words.delete();
        end
        continue;
      end

      idle_after_end = 0;
      if (rst_n !== 1'b1) fail($sformatf("out_valid high while rst_n is low at sample cycle %0d", sample_cycle));
      if (soft_reset_on && sample_cycle >= soft_reset_from)
        fail($sformatf("out_valid high during a soft reset at sample cycle %0d", sample_cycle));

      // beats to words, upper half first
      if (beats % 2 == 0) begin
        upper = out_data;
      end else begin
        words.push_back({upper, out_data});
        if (words.size() == 1 && words[0][31:28] != 4'b1010)
          fail($sformatf("record header %h has sync %b at sample cycle %0d", words[0], words[0][31:28],
                         sample_cycle));
        if (words.size() == 2) length = record_length(words[1]);
      end
      beats++;

      // complete record
      if (words.size() >= 2 && words.size() == length) begin
        lane_received[words[0][27]].push_back(received_start.size());
        received_start.push_back(received_words.size());
        received_size.push_back(length);
        foreach (words[k]) received_words.push_back(words[k]);
        beats = 0;
        words.delete();
      end
    end
  end

  // out_valid must not rise while the chip is in reset
  always @(posedge out_valid)
    if (parsed && sample_cycle >= 0 && rst_n !== 1'b1)
      fail($sformatf("out_valid rose while rst_n is low at sample cycle %0d", sample_cycle));

  // output pads change only in the time step of a clk_sample rising edge, also where a reset cuts a record
  // outputs settle from their start values before the power-up reset, so the check begins with it
  realtime     sample_edge_ns = -1.0;
  bit          reset_seen = 1'b0;
  logic        last_valid;
  logic [15:0] last_data;

  always @(negedge rst_n) reset_seen = 1'b1;

  always @(posedge clk_sample) sample_edge_ns = $realtime;

  always @(out_valid or out_data) begin
    if (reset_seen && rst_n === 1'b1 && $realtime != sample_edge_ns)
      fail($sformatf("out_valid %b to %b, out_data %h to %h at %0.3f ns, %0.3f ns after the clk_sample edge of cycle %0d",
                     last_valid, out_valid, last_data, out_data, $realtime, $realtime - sample_edge_ns, sample_cycle));
    last_valid = out_valid;
    last_data = out_data;
  end

  // record comparison
  function automatic bit same_record(int start, int size, int received);
    if (size != received_size[received]) return 1'b0;
    for (int k = 0; k < size; k++)
      if (expected_words[start + k] != received_words[received_start[received] + k]) return 1'b0;
    return 1'b1;
  endfunction

  // alt_used is 1 once a record of the lane matched its alt, until a record without one, where the
  // configuration has settled; returns the new alt_used or -1
  function automatic int advance(int expected, int received, int alt_used);
    bit has_alt = alt_size[expected] > 0;
    if (alt_used == 1 && has_alt)
      return same_record(alt_start[expected], alt_size[expected], received) ? 1 : -1;
    if (same_record(expected_start[expected], expected_size[expected], received)) return has_alt ? alt_used : 0;
    if (has_alt && same_record(alt_start[expected], alt_size[expected], received)) return 1;
    return -1;
  endfunction

  // every way of taking each segment's records, kept as the set of reachable (received index, alt_used)
  function automatic bit lane_matches(int lane);
    int count = lane_received[lane].size();
    bit reach[2][];
    bit next_reach[2][];
    int position;
    int alt_used;
    int step;
    int first;
    int size;
    int kind;
    bit whole;

    // arrays are cleared by hand because a random start may fill them
    reach[0] = new[count + 1];
    reach[1] = new[count + 1];
    foreach (reach[u, p]) reach[u][p] = 1'b0;
    reach[0][0] = 1'b1;
    for (int s = 0; s < seg_kind.size(); s++) begin
      next_reach[0] = new[count + 1];
      next_reach[1] = new[count + 1];
      foreach (next_reach[u, p]) next_reach[u][p] = 1'b0;
      first = lane_seg_first[lane][s];
      size = lane_seg_size[lane][s];
      kind = seg_kind[s];
      for (int start = 0; start <= count; start++)
        for (int used = 0; used < 2; used++) begin
          if (!reach[used][start]) continue;
          position = start;
          alt_used = used;
          if (kind != KIND_EXACT) next_reach[alt_used][position] = 1'b1;
          whole = 1'b1;
          for (int j = 0; j < size; j++) begin
            step = (position < count) ? advance(lane_expected[lane][first + j], lane_received[lane][position], alt_used) : -1;
            if (step < 0) begin
              whole = 1'b0;
              break;
            end
            position++;
            alt_used = step;
            if (kind == KIND_PREFIX) next_reach[alt_used][position] = 1'b1;
          end
          if (whole) next_reach[alt_used][position] = 1'b1;
        end
      reach = next_reach;
    end
    return reach[0][count] || reach[1][count];
  endfunction

  function automatic string word_text(logic [31:0] word, bit present);
    return present ? $sformatf("%h", word) : "nothing";
  endfunction

  // first differing word of expected record against received record
  function automatic string difference(int expected, int received, int alt_used);
    int start = (alt_used == 1 && alt_size[expected] > 0) ? alt_start[expected] : expected_start[expected];
    int size = (alt_used == 1 && alt_size[expected] > 0) ? alt_size[expected] : expected_size[expected];
    int got = received_size[received];
    for (int k = 0; k < size || k < got; k++)
      if (k >= size || k >= got || expected_words[start + k] != received_words[received_start[received] + k])
        return $sformatf("word %0d expected %s got %s", k, word_text(expected_words[start + k], k < size),
                         word_text(received_words[received_start[received] + k], k < got));
    return "no difference";
  endfunction

  // greedy walk that names the first failure; returns the number of records it accepted
  function automatic int explain_lane(int lane, output string message);
    int count = lane_received[lane].size();
    int position = 0;
    int alt_used = 0;
    int step;
    int expected;
    int first;
    int size;
    string note = "";
    message = "";
    for (int s = 0; s < seg_kind.size(); s++) begin
      first = lane_seg_first[lane][s];
      size = lane_seg_size[lane][s];
      for (int j = 0; j < size; j++) begin
        expected = lane_expected[lane][first + j];
        if (position >= count) begin
          if (seg_kind[s] == KIND_PREFIX || (seg_kind[s] == KIND_OPTIONAL && j == 0)) break;
          message = $sformatf("lane %s record %0d missing (segment %0d, expected record %0d of the segment, header %h)%s",
                              lane_name(lane), position, seg_name[s], j, expected_words[expected_start[expected]], note);
          return position;
        end
        step = advance(expected, lane_received[lane][position], alt_used);
        if (step < 0) begin
          if (seg_kind[s] == KIND_PREFIX || (seg_kind[s] == KIND_OPTIONAL && j == 0)) begin
            note = $sformatf("; segment %0d ended early at lane %s record %0d, against its record %0d: %s", seg_name[s],
                             lane_name(lane), position, j, difference(expected, lane_received[lane][position], alt_used));
            break;
          end
          message = $sformatf("lane %s record %0d (segment %0d, expected record %0d of the segment): %s%s",
                              lane_name(lane), position, seg_name[s], j,
                              difference(expected, lane_received[lane][position], alt_used), note);
          return position;
        end
        position++;
        alt_used = step;
      end
    end
    if (position < count)
      message = $sformatf("lane %s record %0d not expected (header %h %h, %0d expected records all taken)%s",
                          lane_name(lane), position, received_words[received_start[lane_received[lane][position]]],
                          received_words[received_start[lane_received[lane][position]] + 1], position, note);
    return position;
  endfunction

  // H record header by position among the matched records
  function automatic logic [31:0] h_header(int position);
    return received_words[received_start[lane_received[LANE_H][position]]];
  endfunction

  // whether H line n left exactly its blocks' records from position on
  function automatic bit line_fits(int n, int position, int matched);
    int          blocks = (line_length[LANE_H][n] + 127) / 128;
    int          last = line_length[LANE_H][n] - 128 * (blocks - 1);
    logic [31:0] header;
    if (position + blocks > matched) return 1'b0;
    for (int b = 0; b < blocks; b++) begin
      header = h_header(position + b);
      if (header[16:7] != 10'((b > 1023) ? 1023 : b) || header[26:17] != h_header(position)[26:17]
          || header[6:0] != 7'(((b == blocks - 1) ? last : 128) - 1))
        return 1'b0;
    end
    return 1'b1;
  endfunction

  // lane_msps over the H lines whose every block arrived as a matched record
  // a line that left no record is skipped, and the records of a line that arrived in part are passed over
  function automatic real lane_rate(int matched);
    int     position = 0;
    longint samples = 0;
    int     first_cycle = -1;
    int     last_cycle = -1;
    int     line_number;

    for (int n = 0; n < line_at[LANE_H].size(); n++) begin
      if (line_fits(n, position, matched)) begin
        samples += longint'(line_length[LANE_H][n]);
        if (first_cycle < 0) first_cycle = line_at[LANE_H][n];
        last_cycle = line_at[LANE_H][n] + line_length[LANE_H][n] - 1;
        position += (line_length[LANE_H][n] + 127) / 128;
      end else if (position < matched && h_header(position)[16:7] == 10'd0
                   && !(n + 1 < line_at[LANE_H].size() && line_fits(n + 1, position, matched))) begin
        line_number = int'(h_header(position)[26:17]);
        do position++;
        while (position < matched && h_header(position)[16:7] != 10'd0
               && int'(h_header(position)[26:17]) == line_number);
      end
    end
    if (samples == 0) return 0.0;
    return samples * 1000.0 / ((last_cycle - first_cycle) * sample_period_ns + sample_period_ns);
  endfunction

  // end of run
  initial begin : run_end
    string message[2];
    int    matched[2];
    bit    lane_ok[2];

    wait (parsed);
    wait (sample_cycle >= end_cycle && idle_after_end >= IDLE_CYCLES && ring_done);

    for (int lane = 0; lane < 2; lane++) begin
      matched[lane] = explain_lane(lane, message[lane]);
      lane_ok[lane] = message[lane] == "" || lane_matches(lane);
      if (lane_ok[lane]) matched[lane] = lane_received[lane].size();
      $display("lane %s: %0d records received, %0d expected, %0s", lane_name(lane), lane_received[lane].size(),
               lane_expected[lane].size(), lane_ok[lane] ? "all matched" : "mismatch");
    end
    $display("%0d records cut by resets, %0d ring accesses", cut_records, ring_at.size());
    if (expected_cuts >= 0 && cut_records != expected_cuts)
      fail($sformatf("%0d records cut by resets, the case expects %0d", cut_records, expected_cuts));

    if (figure_lane_msps) $display("FIGURE lane_msps %0.3f", lane_rate(matched[LANE_H]));

    for (int lane = 0; lane < 2; lane++)
      if (!lane_ok[lane]) fail(message[lane]);
    if (!failed) $display("BENCH PASS");
    $finish;
  end

endmodule
