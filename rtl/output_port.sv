module output_port (
  input  logic        clk,
  input  logic        chip_rst_n,
  input  logic        rst_n,

  input  logic [4:0]  write_slot_gray,
  output logic [4:0]  read_slot_gray,

  output logic        read_enable,
  output logic [8:0]  read_address,
  input  logic [31:0] read_data,

  output logic        out_valid,
  output logic [15:0] out_data
);

  // published slots
  logic [4:0] write_slot_sync;
  logic [4:0] write_slot_binary;
  logic [4:0] write_slot;

  synchronizer #(.WIDTH(5)) u_write_slot_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (write_slot_gray),
    .q     (write_slot_sync)
  );

  always_comb begin
    for (int i = 0; i < 5; i++) begin
      write_slot_binary[i] = ^(write_slot_sync >> i);
    end
  end

  // word reads, one every second cycle
  logic       active;
  logic       issue;
  logic [4:0] read_slot;
  logic [4:0] read_next;
  logic [4:0] word_index;
  logic [4:0] word_count;
  logic       record_end;
  logic       record_start;
  logic       word_read;
  logic       header_read;

  assign read_next = read_slot + 5'd1;
  assign record_end = active & issue & (word_index == word_count);
  assign record_start = record_end ? (write_slot != read_next) : (~active & (write_slot != read_slot));
  assign word_read = active & issue & ~record_end;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_slot <= 5'd0;
      active <= 1'b0;
      issue <= 1'b0;
      read_slot <= 5'd0;
      read_slot_gray <= 5'd0;
      word_index <= 5'd0;
      read_enable <= 1'b0;
      read_address <= 9'd0;
      header_read <= 1'b0;
    end else begin
      write_slot <= write_slot_binary;
      active <= record_start | (active & ~record_end);
      issue <= ~(record_start | word_read);
      read_enable <= record_start | word_read;
      header_read <= word_read & (word_index == 5'd1);

      if (record_end) begin
        read_slot <= read_next;
        read_slot_gray <= read_next ^ (read_next >> 1);
      end

      if (record_start) begin
        read_address <= {record_end ? read_next[3:0] : read_slot[3:0], 5'd0};
        word_index <= 5'd1;
      end else if (word_read) begin
        read_address <= {read_slot[3:0], word_index};
        word_index <= word_index + 5'd1;
      end
    end
  end

  // read data, header 1 and beats
  logic        fetched;
  logic        header_fetched;
  logic        loaded;
  logic        header_loaded;
  logic        lower;
  logic [31:0] read_word;

  // the macro holds its read data between reads, so the flop beside it needs no enable
  always_ff @(posedge clk) begin
    read_word <= read_data;
  end

  // the word count of the previous record stays in place until header 1 is loaded,
  // which is long before the new record reaches word 10
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fetched <= 1'b0;
      header_fetched <= 1'b0;
      loaded <= 1'b0;
      header_loaded <= 1'b0;
      lower <= 1'b0;
      word_count <= 5'd0;
    end else begin
      fetched <= read_enable;
      header_fetched <= header_read;
      loaded <= fetched;
      header_loaded <= header_fetched;
      lower <= loaded;
      if (header_loaded) begin
        word_count <= 5'd2 + {1'b0, read_word[10:7]} + {1'b0, read_word[6:3]};
      end
    end
  end

  // pins
  // A stream reset clears them on a clk_sample edge, not through their reset pins, so that a cut record
  // keeps the recorder's setup and hold.
  always_ff @(posedge clk or negedge chip_rst_n) begin
    if (!chip_rst_n) begin
      out_valid <= 1'b0;
      out_data <= 16'd0;
    end else if (!rst_n) begin
      out_valid <= 1'b0;
      out_data <= 16'd0;
    end else begin
      out_valid <= loaded | lower;
      if (loaded) begin
        out_data <= read_word[31:16];
      end else if (lower) begin
        out_data <= read_word[15:0];
      end else begin
        out_data <= 16'd0;
      end
    end
  end

endmodule
