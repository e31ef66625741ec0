// Reset synchronizer with asynchronous assertion and synchronous release.
module pce_reset_sync (
  input  logic clk,
  input  logic rst_n,
  output logic reset_n
);

  logic meta_n;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      meta_n <= 1'b0;
      reset_n <= 1'b0;
    end else begin
      meta_n <= 1'b1;
      reset_n <= meta_n;
    end
  end

endmodule
