module baq_lane #(
  parameter bit LANE           = 1'b0,
  parameter int TRELLIS_STATES = 8
) (
  input  logic        clk_core,
  input  logic        clk_sample,
  input  logic        scan_en,
  input  logic        core_chip_rst_n,
  input  logic        core_stream_rst_n,
  input  logic        sample_chip_rst_n,
  input  logic        sample_stream_rst_n,
  input  logic        in_valid,
  input  logic [7:0]  in_i,
  input  logic [7:0]  in_q,
  input  logic        cfg_scalar,
  input  logic [7:0]  cfg_lambda,
  input  logic [10:0] cfg_code_table [8],
  input  logic [6:0]  cfg_target,
  input  logic [2:0]  cfg_avg_shift,
  output logic [9:0]  hdr_line,
  output logic [9:0]  hdr_block,
  output logic [6:0]  hdr_count_m1,
  output logic        hdr_scalar,
  output logic [5:0]  hdr_gain,
  output logic [5:0]  hdr_codebook,
  output logic        i_tb_start,
  output logic        q_tb_start,
  output logic [8:0]  i_tb_length,
  output logic [8:0]  q_tb_length,
  output logic        i_tb_fixed,
  output logic        q_tb_fixed,
  output logic        i_code_valid,
  output logic        q_code_valid,
  output logic [7:0]  i_code_bits,
  output logic [7:0]  q_code_bits,
  output logic [3:0]  i_code_len,
  output logic [3:0]  q_code_len,
  output logic        i_tb_done,
  output logic        q_tb_done,
  output logic [2:0]  i_start_state,
  output logic [2:0]  q_start_state,
  output logic        drop_pulse,
  output logic        clip_pulse,
  output logic        long_line_pulse,
  output logic        sweep_done
);

  // sample domain
  logic        entry_free;
  logic        tail_valid;
  logic [8:0]  tail_address;
  logic        allocate;
  logic [8:0]  allocate_address;
  logic [9:0]  allocate_line;
  logic [9:0]  allocate_block;
  logic        write_enable;
  logic [7:0]  write_address;
  logic [7:0]  write_i;
  logic [7:0]  write_q;
  logic        write_first;
  logic        write_last;
  logic [6:0]  write_position;
  logic        push;
  logic [6:0]  push_count_m1;
  logic [6:0]  push_level;

  // metadata entry at the head of the core side
  logic        entry_ready;
  logic [7:0]  entry_address;
  logic [9:0]  entry_line;
  logic [9:0]  entry_block;
  logic [6:0]  entry_count_m1;
  logic [6:0]  entry_level;
  logic        take;

  // block copy taken by the parameter stage
  logic        block_clk;
  logic [7:0]  block_address;
  logic [9:0]  block_line;
  logic [9:0]  block_index;
  logic [6:0]  block_count_m1;
  logic [6:0]  block_level;
  logic        block_scalar;
  logic [7:0]  block_lambda;
  logic [10:0] block_code_table [8];
  logic [6:0]  block_target;
  logic [2:0]  block_avg_shift;

  // parameter stage
  logic        scale_start;
  logic        scale_done;
  logic        params_ready;
  logic [5:0]  gain;
  logic [5:0]  codebook;
  logic [6:0]  level16 [8];
  logic [6:0]  level8  [4];
  logic        memory_read;
  logic        memory_write;
  logic [8:0]  memory_address;
  logic [31:0] memory_write_data;
  logic [31:0] memory_read_data;

  // stream
  logic        stream_start;
  logic        read_enable;
  logic [7:0]  read_address;
  logic [15:0] read_data;
  logic        stream_valid;
  logic        stream_first;
  logic [7:0]  stream_i;
  logic [7:0]  stream_q;
  logic [5:0]  stream_gain;
  logic        load_block;
  logic        gained_valid;
  logic        gained_first;
  logic [7:0]  gained_i;
  logic [7:0]  gained_q;

  // trellis parameters of the block in the trellis units
  logic        trellis_clk;
  logic        trellis_scalar;
  logic [7:0]  trellis_lambda;
  logic [10:0] trellis_code_table [8];
  logic [6:0]  trellis_level16 [8];
  logic [6:0]  trellis_level8  [4];

  sample_capture u_sample_capture (
    .clk_sample       (clk_sample),
    .chip_rst_n       (sample_chip_rst_n),
    .rst_n            (sample_stream_rst_n),
    .sweep_done       (sweep_done),
    .in_valid         (in_valid),
    .in_i             (in_i),
    .in_q             (in_q),
    .entry_free       (entry_free),
    .tail_valid       (tail_valid),
    .tail_address     (tail_address),
    .allocate         (allocate),
    .allocate_address (allocate_address),
    .allocate_line    (allocate_line),
    .allocate_block   (allocate_block),
    .write_enable     (write_enable),
    .write_address    (write_address),
    .write_i          (write_i),
    .write_q          (write_q),
    .write_first      (write_first),
    .write_last       (write_last),
    .write_position   (write_position),
    .drop_pulse       (drop_pulse),
    .clip_pulse       (clip_pulse)
  );

  block_stats u_block_stats (
    .clk_sample     (clk_sample),
    .rst_n          (sample_stream_rst_n),
    .write_enable   (write_enable),
    .write_first    (write_first),
    .write_last     (write_last),
    .write_position (write_position),
    .write_i        (write_i),
    .write_q        (write_q),
    .push           (push),
    .push_count_m1  (push_count_m1),
    .push_level     (push_level)
  );

  input_buffer_ram u_input_buffer (
    .clk_write     (clk_sample),
    .write_enable  (write_enable),
    .write_address (write_address),
    .write_data    ({write_i, write_q}),
    .clk_read      (clk_core),
    .read_enable   (read_enable),
    .read_address  (read_address),
    .read_data     (read_data)
  );

  block_metadata_queue u_block_metadata_queue (
    .clk_sample       (clk_sample),
    .sample_rst_n     (sample_stream_rst_n),
    .clk_core         (clk_core),
    .core_rst_n       (core_stream_rst_n),
    .scan_en          (scan_en),
    .allocate         (allocate),
    .allocate_address (allocate_address),
    .allocate_line    (allocate_line),
    .allocate_block   (allocate_block),
    .push             (push),
    .push_count_m1    (push_count_m1),
    .push_level       (push_level),
    .entry_free       (entry_free),
    .tail_valid       (tail_valid),
    .tail_address     (tail_address),
    .entry_ready      (entry_ready),
    .entry_address    (entry_address),
    .entry_line       (entry_line),
    .entry_block      (entry_block),
    .entry_count_m1   (entry_count_m1),
    .entry_level      (entry_level),
    .take             (take),
    .release_entry    (stream_start)
  );

  // block copy, with the configuration that the block keeps to its header
  clock_gate u_block_gate (
    .clk       (clk_core),
    .enable    (take),
    .scan_en   (scan_en),
    .gated_clk (block_clk)
  );

  always_ff @(posedge block_clk) begin
    block_address    <= entry_address;
    block_line       <= entry_line;
    block_index      <= entry_block;
    block_count_m1   <= entry_count_m1;
    block_level      <= entry_level;
    block_scalar     <= cfg_scalar;
    block_lambda     <= cfg_lambda;
    block_target     <= cfg_target;
    block_avg_shift  <= cfg_avg_shift;
    for (int j = 0; j < 8; j++) begin
      block_code_table[j] <= cfg_code_table[j];
    end
  end

  range_gain u_range_gain (
    .clk_core          (clk_core),
    .chip_rst_n        (core_chip_rst_n),
    .stream_rst_n      (core_stream_rst_n),
    .entry_ready       (entry_ready),
    .take              (take),
    .block             (block_index),
    .level             (block_level),
    .target            (block_target),
    .avg_shift         (block_avg_shift),
    .scale_start       (scale_start),
    .scale_done        (scale_done),
    .params_ready      (params_ready),
    .stream_start      (stream_start),
    .load_block        (load_block),
    .gain              (gain),
    .memory_read       (memory_read),
    .memory_write      (memory_write),
    .memory_address    (memory_address),
    .memory_write_data (memory_write_data),
    .memory_read_data  (memory_read_data),
    .long_line_pulse   (long_line_pulse),
    .sweep_done        (sweep_done)
  );

  gain_memory_ram u_gain_memory (
    .clk          (clk_core),
    .read_enable  (memory_read),
    .write_enable (memory_write),
    .address      (memory_address),
    .write_data   (memory_write_data),
    .read_data    (memory_read_data)
  );

  codebook_scaler u_codebook_scaler (
    .clk_core (clk_core),
    .rst_n    (core_stream_rst_n),
    .scan_en  (scan_en),
    .start    (scale_start),
    .level    (block_level),
    .gain     (gain),
    .done     (scale_done),
    .codebook (codebook),
    .level16  (level16),
    .level8   (level8)
  );

  block_reader u_block_reader (
    .clk_core       (clk_core),
    .rst_n          (core_stream_rst_n),
    .params_ready   (params_ready),
    .block_address  (block_address),
    .block_count_m1 (block_count_m1),
    .block_gain     (gain),
    .stream_start   (stream_start),
    .read_enable    (read_enable),
    .read_address   (read_address),
    .read_data      (read_data),
    .sample_valid   (stream_valid),
    .sample_first   (stream_first),
    .sample_i       (stream_i),
    .sample_q       (stream_q),
    .sample_gain    (stream_gain)
  );

  sample_gain u_sample_gain (
    .clk_core   (clk_core),
    .rst_n      (core_stream_rst_n),
    .in_valid   (stream_valid),
    .in_first   (stream_first),
    .in_i       (stream_i),
    .in_q       (stream_q),
    .in_gain    (stream_gain),
    .load_block (load_block),
    .out_valid  (gained_valid),
    .out_first  (gained_first),
    .out_i      (gained_i),
    .out_q      (gained_q)
  );

  // trellis parameters change with the first gained sample of the block
  clock_gate u_trellis_gate (
    .clk       (clk_core),
    .enable    (load_block),
    .scan_en   (scan_en),
    .gated_clk (trellis_clk)
  );

  always_ff @(posedge trellis_clk) begin
    trellis_scalar <= block_scalar;
    trellis_lambda <= block_lambda;
    for (int j = 0; j < 8; j++) begin
      trellis_code_table[j] <= block_code_table[j];
      trellis_level16[j]    <= level16[j];
    end
    for (int m = 0; m < 4; m++) begin
      trellis_level8[m] <= level8[m];
    end
  end

  block_header_queue u_block_header_queue (
    .clk_core      (clk_core),
    .rst_n         (core_stream_rst_n),
    .scan_en       (scan_en),
    .push          (load_block),
    .push_line     (block_line),
    .push_block    (block_index),
    .push_count_m1 (block_count_m1),
    .push_scalar   (block_scalar),
    .push_gain     (gain),
    .push_codebook (codebook),
    .pop           (i_tb_done),
    .line          (hdr_line),
    .block         (hdr_block),
    .count_m1      (hdr_count_m1),
    .scalar        (hdr_scalar),
    .gain          (hdr_gain),
    .codebook      (hdr_codebook)
  );

  tcq_component #(.TRELLIS_STATES(TRELLIS_STATES)) u_tcq_i (
    .clk         (clk_core),
    .rst_n       (core_stream_rst_n),
    .scan_en     (scan_en),
    .scalar      (trellis_scalar),
    .level16     (trellis_level16),
    .level8      (trellis_level8),
    .lambda      (trellis_lambda),
    .code_table  (trellis_code_table),
    .in_valid    (gained_valid),
    .in_first    (gained_first),
    .in_y        (gained_i),
    .tb_start    (i_tb_start),
    .tb_length   (i_tb_length),
    .tb_fixed    (i_tb_fixed),
    .code_valid  (i_code_valid),
    .code_bits   (i_code_bits),
    .code_len    (i_code_len),
    .tb_done     (i_tb_done),
    .start_state (i_start_state)
  );

  tcq_component #(.TRELLIS_STATES(TRELLIS_STATES)) u_tcq_q (
    .clk         (clk_core),
    .rst_n       (core_stream_rst_n),
    .scan_en     (scan_en),
    .scalar      (trellis_scalar),
    .level16     (trellis_level16),
    .level8      (trellis_level8),
    .lambda      (trellis_lambda),
    .code_table  (trellis_code_table),
    .in_valid    (gained_valid),
    .in_first    (gained_first),
    .in_y        (gained_q),
    .tb_start    (q_tb_start),
    .tb_length   (q_tb_length),
    .tb_fixed    (q_tb_fixed),
    .code_valid  (q_code_valid),
    .code_bits   (q_code_bits),
    .code_len    (q_code_len),
    .tb_done     (q_tb_done),
    .start_state (q_start_state)
  );

endmodule
