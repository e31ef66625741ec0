// Start of the assertion checks after the first full reset.
module pce_check_enable (
  input  logic clk,
  input  logic reset_n,
  output logic reset_seen
);

  // A simulation may start from any state, and a pipelined reset is then random for its first few
  // cycles. Seven cycles of reset in a row can only come from the synchronizer, so the checks start
  // there. The counter and flag start known, and feed nothing but assertions.
  logic [2:0] reset_cycles = 3'd0;
  logic seen = 1'b0;

  always_ff @(posedge clk) begin
    if (reset_n) begin
      reset_cycles <= 3'd0;
    end else if (reset_cycles != 3'd7) begin
      reset_cycles <= reset_cycles + 3'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (reset_cycles == 3'd7) begin
      seen <= 1'b1;
    end
  end

  assign reset_seen = seen;

endmodule
