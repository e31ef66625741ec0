// Delay of read responses and frame-start flags to the head of the estimate chain.
module pce_response
  import pce_pkg::*;
(
  input  logic clk,
  input  logic reset_n,
  input  logic beat_valid,
  input  logic beat_sof,
  input  logic rsp_valid,
  input  logic [23:0] rsp_word,
  output logic chain_valid,
  output logic chain_sof,
  output logic chain_rsp,
  output logic [EST_WORD-1:0] chain_data
);

  // The first station takes its bank word one station stage and the bank latency after the beat leaves the
  // shifter, so the flags wait just as long before they join the chain.
  localparam int DELAY = BANK_LATENCY + 1;

  logic [DELAY-1:0] rsp_line;
  logic [DELAY-1:0] sof_line;
  logic [23:0] word_line [DELAY];

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      rsp_line <= '0;
      sof_line <= '0;
    end else begin
      rsp_line <= {rsp_line[DELAY-2:0], rsp_valid};
      sof_line <= {sof_line[DELAY-2:0], beat_valid && beat_sof};
    end
  end

  always_ff @(posedge clk) begin
    word_line[0] <= rsp_word;
    for (int i = 1; i < DELAY; i++) begin
      word_line[i] <= word_line[i-1];
    end
  end

  assign chain_valid = rsp_line[DELAY-1];
  assign chain_rsp = rsp_line[DELAY-1];
  assign chain_sof = sof_line[DELAY-1];
  assign chain_data = {{(EST_WORD - 24){1'b0}}, word_line[DELAY-1]};

  // ASSERTIONS
  logic reset_seen;

  pce_check_enable u_check_enable (
    .clk(clk),
    .reset_n(reset_n),
    .reset_seen(reset_seen)
  );

  response_slot_free: assert property (@(posedge clk) disable iff (!reset_seen || reset_n !== 1'b1)
    !(rsp_valid && beat_valid));

endmodule
