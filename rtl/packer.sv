module packer (
  input  logic            clk_core,
  input  logic            clk_sample,
  input  logic            chip_rst_n,
  input  logic            rst_n,

  input  logic [1:0][9:0] hdr_line,
  input  logic [1:0][9:0] hdr_block,
  input  logic [1:0][6:0] hdr_count_m1,
  input  logic [1:0]      hdr_scalar,
  input  logic [1:0][5:0] hdr_gain,
  input  logic [1:0][5:0] hdr_codebook,
  input  logic [1:0]      tb_start,
  input  logic [1:0]      tb_done,

  input  logic [3:0][8:0] tb_length,
  input  logic [3:0]      tb_fixed,
  input  logic [3:0]      code_valid,
  input  logic [3:0][7:0] code_bits,
  input  logic [3:0][3:0] code_len,
  input  logic [3:0][2:0] start_state,

  output logic [1:0]      drop_pulse,

  input  logic            read_enable,
  input  logic [8:0]      read_address,
  output logic [31:0]     read_data,
  input  logic [4:0]      read_slot_gray,
  output logic [4:0]      write_slot_gray
);

  // the four streams (2 * lane + component) take turns at the one write port, each
  // owning every fourth cycle. At 8 code bits a cycle a stream completes a word at most
  // every 4 cycles within a record, and at a record boundary the padding can complete the
  // next record's first word right after the last one, so a two-word queue per stream
  // never overflows. Header words use a turn of their own lane whose queue is empty. A
  // component sends at most 12 words in a block of at least 128 code cycles, so at least
  // 40 of the lane's 64 turns in that time are free for its two header words.

  // slot allocation
  logic [4:0]      read_slot_sync;
  logic [4:0]      read_slot_binary;
  logic [4:0]      read_slot;
  logic [4:0]      alloc_slot;
  logic [4:0]      used_slots;
  logic [1:0]      accept;
  logic [1:0]      accepted;
  logic [1:0]      accept_now;
  logic [1:0][3:0] record_slot;
  logic [1:0][3:0] slot_now;

  synchronizer #(.WIDTH(5)) u_read_slot_sync (
    .clk   (clk_core),
    .rst_n (rst_n),
    .d     (read_slot_gray),
    .q     (read_slot_sync)
  );

  always_comb begin
    for (int i = 0; i < 5; i++) begin
      read_slot_binary[i] = ^(read_slot_sync >> i);
    end
  end

  assign used_slots = alloc_slot - read_slot;
  assign accept[0] = tb_start[0] & ~used_slots[4];
  assign accept[1] = tb_start[1] & ~used_slots[4] & ~(accept[0] & (&used_slots[3:0]));

  // the first code may come with tb_start, so the streams take the new slot and sizes at once
  assign accept_now = (accepted & ~tb_start) | accept;
  assign slot_now[0] = tb_start[0] ? alloc_slot[3:0] : record_slot[0];
  assign slot_now[1] = tb_start[1] ? alloc_slot[3:0] + {3'd0, accept[0]} : record_slot[1];

  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      read_slot <= 5'd0;
      alloc_slot <= 5'd0;
      accepted <= 2'b00;
    end else begin
      read_slot <= read_slot_binary;
      alloc_slot <= alloc_slot + {4'd0, accept[0]} + {4'd0, accept[1]};
      accepted <= accept_now;
    end
  end

  // cleared by the chip reset only, like the other status pulses
  always_ff @(posedge clk_core or negedge chip_rst_n) begin
    if (!chip_rst_n) begin
      drop_pulse <= 2'b00;
    end else begin
      drop_pulse <= tb_start & ~accept;
    end
  end

  // record sizes
  logic [3:0][3:0] words;
  logic [3:0][4:0] offset_start;
  logic [1:0][3:0] words_i;
  logic [1:0][3:0] words_q;
  logic [1:0]      fixed_i;
  logic [1:0]      fixed_q;

  for (genvar s = 0; s < 4; s++) begin : g_words
    assign words[s] = tb_length[s][8:5] + {3'd0, |tb_length[s][4:0]};
  end

  for (genvar l = 0; l < 2; l++) begin : g_offset
    assign offset_start[2 * l] = {1'b0, words[2 * l]} + 5'd1;
    assign offset_start[2 * l + 1] = {1'b0, words[2 * l]} + {1'b0, words[2 * l + 1]} + 5'd1;
  end

  always_ff @(posedge clk_core) begin
    for (int l = 0; l < 2; l++) begin
      if (tb_start[l]) begin
        record_slot[l] <= slot_now[l];
        words_i[l] <= words[2 * l];
        words_q[l] <= words[2 * l + 1];
        fixed_i[l] <= tb_fixed[2 * l];
        fixed_q[l] <= tb_fixed[2 * l + 1];
      end
    end
  end

  // stream assembly
  logic [1:0]       phase;
  logic [3:0]       queue_pop;
  logic [3:0]       queue_ready;
  logic [3:0][41:0] queue_head;

  for (genvar s = 0; s < 4; s++) begin : g_stream
    localparam int LANE = s / 2;

    logic [4:0]  fill;
    logic [30:0] partial;
    logic [3:0]  remaining;
    logic [4:0]  word_offset;
    logic [4:0]  fill_now;
    logic [30:0] partial_now;
    logic [3:0]  remaining_now;
    logic [4:0]  offset_now;
    logic [3:0]  length;
    logic [7:0]  code;
    logic [38:0] merged;
    logic [5:0]  total;
    logic        push;
    logic [41:0] entry [2];
    logic        write_select;
    logic        read_select;
    logic [1:0]  count;

    assign fill_now = tb_start[LANE] ? 5'd0 - tb_length[s][4:0] : fill;
    assign partial_now = tb_start[LANE] ? 31'd0 : partial;
    assign remaining_now = tb_start[LANE] ? words[s] : remaining;
    assign offset_now = tb_start[LANE] ? offset_start[s] : word_offset;

    // codes arrive last sample first, so words fill from bit 0 upwards and from the
    // last payload word down, with the padding taken first
    assign length = code_len[s] & {4{code_valid[s]}};
    assign code = code_bits[s] & ~(8'hff << length);
    assign merged = {8'd0, partial_now} | ({31'd0, code} << fill_now);
    assign total = {1'b0, fill_now} + {2'd0, length};
    assign push = code_valid[s] & accept_now[LANE] & total[5];

    always_ff @(posedge clk_core) begin
      if (code_valid[s] || tb_start[LANE]) begin
        fill <= total[4:0];
        partial <= total[5] ? {24'd0, merged[38:32]} : merged[30:0];
        remaining <= remaining_now - {3'd0, total[5]};
        word_offset <= offset_now - {4'd0, total[5]};
      end
    end

    // word queue
    always_ff @(posedge clk_core) begin
      if (push) begin
        entry[write_select] <= {remaining_now == 4'd1, slot_now[LANE], offset_now, merged[31:0]};
      end
    end

    always_ff @(posedge clk_core or negedge rst_n) begin
      if (!rst_n) begin
        write_select <= 1'b0;
        read_select <= 1'b0;
        count <= 2'd0;
      end else begin
        write_select <= write_select ^ push;
        read_select <= read_select ^ queue_pop[s];
        count <= count + {1'b0, push} - {1'b0, queue_pop[s]};
      end
    end

    assign queue_ready[s] = count != 2'd0;
    assign queue_head[s] = entry[read_select];
  end

  // write port turns
  logic            lane;
  logic [41:0]     head;
  logic            payload_select;
  logic            header1_select;
  logic            header0_select;
  logic [1:0]      header0_pending;
  logic [1:0]      header1_pending;
  logic [3:0]      last_written;
  logic [1:0][3:0] header1_slot;
  logic [1:0][28:0] header1_word;
  logic            write_enable;
  logic [8:0]      write_address;
  logic [31:0]     write_data;

  assign lane = phase[1];
  assign head = queue_head[phase];
  assign payload_select = queue_ready[phase];
  assign header1_select = ~payload_select & header1_pending[lane] & last_written[{lane, 1'b0}] & last_written[{lane, 1'b1}];
  assign header0_select = ~payload_select & ~header1_select & header0_pending[lane];

  always_comb begin
    queue_pop = 4'd0;
    queue_pop[phase] = payload_select;
  end

  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      phase <= 2'd0;
      write_enable <= 1'b0;
      header0_pending <= 2'b00;
      header1_pending <= 2'b00;
      last_written <= 4'd0;
    end else begin
      phase <= phase + 2'd1;
      write_enable <= payload_select | header1_select | header0_select;

      if (payload_select && head[41]) begin
        last_written[phase] <= 1'b1;
      end
      if (header1_select) begin
        last_written[{lane, 1'b0}] <= 1'b0;
        last_written[{lane, 1'b1}] <= 1'b0;
        header1_pending[lane] <= 1'b0;
      end
      if (header0_select) begin
        header0_pending[lane] <= 1'b0;
      end

      for (int l = 0; l < 2; l++) begin
        if (accept[l]) begin
          header0_pending[l] <= 1'b1;
        end
        if (tb_done[l] && accepted[l]) begin
          header1_pending[l] <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk_core) begin
    if (payload_select) begin
      write_address <= head[40:32];
      write_data <= head[31:0];
    end else if (header1_select) begin
      write_address <= {header1_slot[lane], 5'd1};
      write_data <= {header1_word[lane], 3'd0};
    end else if (header0_select) begin
      write_address <= {record_slot[lane], 5'd0};
      write_data <= {4'b1010, lane, hdr_line[lane], hdr_block[lane], hdr_count_m1[lane]};
    end

    for (int l = 0; l < 2; l++) begin
      if (tb_done[l] && accepted[l]) begin
        header1_slot[l] <= record_slot[l];
        header1_word[l] <= {hdr_scalar[l], fixed_i[l], fixed_q[l], hdr_gain[l], hdr_codebook[l],
                            start_state[2 * l], start_state[2 * l + 1], words_i[l], words_q[l]};
      end
    end
  end

  // publication in slot order
  logic [15:0] slot_done;
  logic [4:0]  publish_slot;
  logic [4:0]  publish_next;

  assign publish_next = publish_slot + 5'd1;

  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      slot_done <= 16'd0;
      publish_slot <= 5'd0;
      write_slot_gray <= 5'd0;
    end else begin
      if (slot_done[publish_slot[3:0]]) begin
        slot_done[publish_slot[3:0]] <= 1'b0;
        publish_slot <= publish_next;
        write_slot_gray <= publish_next ^ (publish_next >> 1);
      end
      if (header1_select) begin
        slot_done[header1_slot[lane]] <= 1'b1;
      end
    end
  end

  packer_buffer_ram u_packer_buffer (
    .clk_write     (clk_core),
    .write_enable  (write_enable),
    .write_address (write_address),
    .write_data    (write_data),
    .clk_read      (clk_sample),
    .read_enable   (read_enable),
    .read_address  (read_address),
    .read_data     (read_data)
  );

endmodule
