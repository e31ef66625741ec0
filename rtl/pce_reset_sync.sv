// Reset synchronizer with asynchronous assertion into its first stage and an output that changes only at clock edges.
module pce_reset_sync (
  input  logic clk,
  input  logic rst_n,
  output logic reset_n
);

  logic meta_n;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      meta_n <= 1'b0;
    end else begin
      meta_n <= 1'b1;
    end
  end

  // The output is a plain register, so that every synchronous reset behind it, the port registers' among them,
  // sees a fall of rst_n at one clock edge.
  always_ff @(posedge clk) begin
    reset_n <= meta_n;
  end

endmodule
