// East output register of the estimate stream.
module pce_output
  import pce_pkg::*;
(
  input  logic clk,
  input  logic reset_sync_n,                // synchronizer output, not pipelined
  input  logic chain_valid,
  input  logic chain_sof,
  input  logic chain_rsp,
  input  logic [EST_WORD-1:0] chain_data,
  output logic est_valid,
  output logic est_sof,
  output logic est_rsp,
  output logic [EST_WORD-1:0] est_data
);

  // Words still in flight when the reset arrives travel ahead of its pipelined copy, so the port stays quiet
  // until the first word accepted after the release can arrive.
  localparam int LATENCY = 1 + 3 + COLUMNS + 1 + BANK_LATENCY + 1;

  logic [3:0] refill_count;
  logic open;

  assign open = refill_count == 4'(LATENCY - 2);

  always_ff @(posedge clk) begin
    if (!reset_sync_n) begin
      refill_count <= '0;
    end else if (!open) begin
      refill_count <= refill_count + 4'd1;
    end
  end

  // PORT REGISTER
  always_ff @(posedge clk) begin
    if (!reset_sync_n) begin
      est_valid <= 1'b0;
      est_sof <= 1'b0;
      est_rsp <= 1'b0;
    end else begin
      est_valid <= open && chain_valid;
      est_sof <= open && chain_valid && chain_sof;
      est_rsp <= open && chain_valid && chain_rsp;
    end
  end

  always_ff @(posedge clk) begin
    est_data <= chain_data;
  end

endmodule
