module stream_reset (
  input  logic clk,
  input  logic rst_n,
  input  logic hold,
  input  logic test_mode,
  output logic rst_n_out
);

  logic held_n;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      held_n <= 1'b0;
    end else begin
      held_n <= ~hold;
    end
  end

  // test_mode keeps the output out of reset so that scan shift is not disturbed
  assign rst_n_out = held_n | test_mode;

endmodule
