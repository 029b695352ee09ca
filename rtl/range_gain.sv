module range_gain (
  input  logic        clk_core,
  input  logic        chip_rst_n,
  input  logic        stream_rst_n,
  input  logic        entry_ready,
  output logic        take,
  input  logic [9:0]  block,
  input  logic [6:0]  level,
  input  logic [6:0]  target,
  input  logic [2:0]  avg_shift,
  output logic        scale_start,
  input  logic        scale_done,
  output logic        params_ready,
  input  logic        stream_start,
  input  logic        load_block,
  output logic [5:0]  gain,
  output logic        memory_read,
  output logic        memory_write,
  output logic [8:0]  memory_address,
  output logic [31:0] memory_write_data,
  input  logic [31:0] memory_read_data,
  output logic        long_line_pulse,
  output logic        sweep_done
);

  typedef enum logic [3:0] {
    IDLE,
    READ,
    WAIT,
    UPDATE,
    WRITE,
    SCALE_START,
    SCALE,
    READY,
    LAUNCHED
  } state_t;

  state_t             state;
  logic        [8:0]  sweep_address;
  logic        [15:0] stored;
  logic        [14:0] average;
  logic        [14:0] level_average;
  logic signed [15:0] difference;
  logic        [14:0] average_next;
  logic        [7:0]  rounded;
  logic signed [8:0]  gain_wide;
  logic               long_line;

  // valid sweep after the chip reset
  always_ff @(posedge clk_core or negedge chip_rst_n) begin
    if (!chip_rst_n) begin
      sweep_address <= '0;
      sweep_done    <= 1'b0;
    end else if (!sweep_done) begin
      sweep_address <= sweep_address + 9'd1;
      sweep_done    <= &sweep_address;
    end
  end

  // parameter sequence
  assign take = state == IDLE && entry_ready;

  always_ff @(posedge clk_core or negedge stream_rst_n) begin
    if (!stream_rst_n) begin
      state <= IDLE;
    end else begin
      case (state)
        IDLE:        if (entry_ready) state <= READ;
        READ:        state <= WAIT;
        WAIT:        state <= UPDATE;
        UPDATE:      state <= WRITE;
        WRITE:       state <= SCALE_START;
        SCALE_START: state <= SCALE;
        SCALE:       if (scale_done) state <= READY;
        READY:       if (stream_start) state <= LAUNCHED;
        default:     if (load_block) state <= IDLE;
      endcase
    end
  end

  assign scale_start  = state == SCALE_START;
  assign params_ready = state == READY;

  // gain memory port
  // the sweep owns the port without arbitration, since no line is admitted until the sample side sees sweep_done
  assign long_line         = block[9];
  assign memory_read       = state == READ;
  assign memory_write      = !sweep_done || (state == WRITE && !long_line);
  assign memory_address    = !sweep_done ? sweep_address : long_line ? 9'd511 : block[8:0];
  assign memory_write_data = {16'd0, sweep_done, average & {15{sweep_done}}};

  // read data goes straight into a flop, the macro's access time leaves no room for logic before it
  always_ff @(posedge clk_core) begin
    stored <= memory_read_data[15:0];
  end

  // averaged level
  assign level_average = {level, 8'd0};
  assign difference    = $signed({1'b0, level_average}) - $signed({1'b0, stored[14:0]});
  assign average_next  = stored[15] ? stored[14:0] + 15'(difference >>> avg_shift) : level_average;

  always_ff @(posedge clk_core) begin
    if (state == UPDATE) begin
      average <= average_next;
    end
  end

  // gain index
  assign rounded   = 8'(({1'b0, average} + 16'd128) >> 8);
  assign gain_wide = $signed({2'b0, target}) + 9'sd16 - $signed({1'b0, rounded});

  always_ff @(posedge clk_core) begin
    if (state == WRITE) begin
      gain <= gain_wide < 0 ? 6'd0 : gain_wide > 9'sd47 ? 6'd47 : gain_wide[5:0];
    end
  end

  // cleared by the chip reset only, like the other status pulses
  always_ff @(posedge clk_core or negedge chip_rst_n) begin
    if (!chip_rst_n) begin
      long_line_pulse <= 1'b0;
    end else begin
      long_line_pulse <= state == WRITE && long_line;
    end
  end

endmodule
