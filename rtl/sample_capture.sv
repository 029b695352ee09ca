module sample_capture (
  input  logic        clk_sample,
  input  logic        chip_rst_n,
  input  logic        rst_n,
  input  logic        sweep_done,
  input  logic        in_valid,
  input  logic [7:0]  in_i,
  input  logic [7:0]  in_q,
  input  logic        entry_free,
  input  logic        tail_valid,
  input  logic [8:0]  tail_address,
  output logic        allocate,
  output logic [8:0]  allocate_address,
  output logic [9:0]  allocate_line,
  output logic [9:0]  allocate_block,
  output logic        write_enable,
  output logic [7:0]  write_address,
  output logic [7:0]  write_i,
  output logic [7:0]  write_q,
  output logic        write_first,
  output logic        write_last,
  output logic [6:0]  write_position,
  output logic        drop_pulse,
  output logic        clip_pulse
);

  logic       ready;
  logic       pad_valid;
  logic [7:0] pad_i;
  logic [7:0] pad_q;
  logic       sample_valid;
  logic       sample_start;
  logic [7:0] sample_i;
  logic [7:0] sample_q;
  logic       line_accepted;
  logic [6:0] position_count;
  logic [9:0] block_count;
  logic       block_admitted;
  logic [9:0] line_number;
  logic [8:0] write_pointer;
  logic       line_ok;
  logic       take_sample;
  logic [6:0] position;
  logic [9:0] block_index;
  logic       block_first;
  logic       block_last;
  logic [8:0] words_used;
  logic       admit;
  logic       admitted;
  logic       write;
  logic       clipped;

  synchronizer #(.WIDTH(1)) u_sweep_done_sync (
    .clk   (clk_sample),
    .rst_n (rst_n),
    .d     (sweep_done),
    .q     (ready)
  );

  // pad registers
  // valid resets to 1 so that a line already running when the reset ends is not taken for a new one
  always_ff @(posedge clk_sample or negedge rst_n) begin
    if (!rst_n) begin
      pad_valid    <= 1'b1;
      sample_valid <= 1'b1;
      sample_start <= 1'b0;
    end else begin
      pad_valid    <= in_valid;
      sample_valid <= pad_valid;
      sample_start <= pad_valid & ~sample_valid;
    end
  end

  always_ff @(posedge clk_sample) begin
    pad_i    <= in_i;
    pad_q    <= in_q;
    sample_i <= pad_i;
    sample_q <= pad_q;
  end

  // framing
  assign line_ok     = sample_start ? ready : line_accepted;
  assign take_sample = sample_valid & line_ok;
  assign position    = sample_start ? 7'd0 : position_count;
  assign block_index = sample_start ? 10'd0 : block_count;
  assign block_first = position == 7'd0;
  assign block_last  = &position | ~pad_valid;

  // admission
  assign words_used = write_pointer - tail_address;
  assign admit      = entry_free & (~tail_valid | words_used <= 9'd128);
  assign admitted   = block_first ? admit : block_admitted;
  assign write      = take_sample & admitted;

  always_ff @(posedge clk_sample or negedge rst_n) begin
    if (!rst_n) begin
      line_accepted  <= 1'b0;
      position_count <= '0;
      block_count    <= '0;
      block_admitted <= 1'b0;
      line_number    <= '0;
      write_pointer  <= '0;
    end else begin
      if (sample_valid) begin
        line_accepted <= line_ok;
      end
      if (take_sample) begin
        position_count <= position + 7'd1;
        block_count    <= block_index + {9'd0, &position & ~&block_index};
        block_admitted <= admitted;
      end
      if (take_sample & ~pad_valid) begin
        line_number <= line_number + 10'd1;
      end
      if (write) begin
        write_pointer <= write_pointer + 9'd1;
      end
    end
  end

  // full-scale codes on either component
  assign clipped = sample_i == 8'h80 || sample_i == 8'h7f || sample_q == 8'h80 || sample_q == 8'h7f;

  assign allocate         = take_sample & block_first & admit;
  assign allocate_address = write_pointer;
  assign allocate_line    = line_number;
  assign allocate_block   = block_index;

  // write stage
  always_ff @(posedge clk_sample or negedge rst_n) begin
    if (!rst_n) begin
      write_enable <= 1'b0;
    end else begin
      write_enable <= write;
    end
  end

  // status pulses
  // Only the chip reset clears them, so that a drop or clip judged at the edge where a stream reset
  // starts still reaches the counters and sticky bits.
  always_ff @(posedge clk_sample or negedge chip_rst_n) begin
    if (!chip_rst_n) begin
      drop_pulse <= 1'b0;
      clip_pulse <= 1'b0;
    end else begin
      drop_pulse <= take_sample & block_first & ~admit;
      clip_pulse <= take_sample & clipped;
    end
  end

  always_ff @(posedge clk_sample) begin
    write_address  <= write_pointer[7:0];
    write_i        <= sample_i;
    write_q        <= sample_q;
    write_first    <= block_first;
    write_last     <= block_last;
    write_position <= position;
  end

endmodule
