// Pixel lane: state update, log look-ups, estimate and block-end test.
module pce_lane
  import pce_pkg::*;
(
  input  logic clk,

  // UPDATE STAGE
  input  logic [STATE_BITS-1:0] state,
  input  logic pixel,
  input  logic covered,

  // LOOK-UP STAGE
  input  logic [COUNT_BITS-1:0] cap,
  input  logic [REG_BITS-1:0] threshold,

  // TEST STAGE
  input  logic block_end,

  // RESULT STAGE
  input  logic result_block_end,
  input  logic restart_saturated,
  output logic [STATE_BITS-1:0] next_state,
  output logic [EST_FIELD-1:0] estimate
);

  localparam int LOG_BITS = 13;
  localparam int TERM_BITS = 14;
  localparam int MARGIN_BITS = 19;
  localparam logic [BLOCK_BITS-1:0] UNCOVERED = BLOCK_BITS'(BLOCK_UNCOVERED);
  localparam logic [COUNT_BITS-1:0] RESTART_LENGTH = COUNT_BITS'(BLOCK_FRAMES);

  // STATE FIELDS
  logic [COUNT_BITS-1:0] count;
  logic [COUNT_BITS-1:0] length;
  logic [BLOCK_BITS-1:0] block;
  logic saturated;
  logic grow;

  assign count = state[COUNT_BITS-1:0];
  assign length = state[2*COUNT_BITS-1:COUNT_BITS];
  assign block = state[2*COUNT_BITS+BLOCK_BITS-1:2*COUNT_BITS];
  assign saturated = state[STATE_BITS-1];
  assign grow = covered & !saturated;

  // UPDATE
  logic [COUNT_BITS-1:0] count_1;
  logic [COUNT_BITS-1:0] length_1;
  logic [COUNT_BITS-1:0] gap_1;                 // length minus count
  logic [BLOCK_BITS-1:0] block_1;

  always_ff @(posedge clk) begin
    count_1 <= count + COUNT_BITS'(grow & pixel);
    length_1 <= length + COUNT_BITS'(grow);
    gap_1 <= length - count + COUNT_BITS'(grow & !pixel);
    if (!covered || block == UNCOVERED) begin
      block_1 <= UNCOVERED;
    end else begin
      block_1 <= block + BLOCK_BITS'(pixel);
    end
  end

  // LOOK-UPS
  logic signed [LOG_BITS-1:0] log_length;
  logic signed [LOG_BITS-1:0] log_gap;
  logic signed [LOG_BITS-1:0] log_count;
  logic signed [TERM_BITS-1:0] term;

  pce_log_table u_log_length (
    .value(length_1),
    .log_value(log_length)
  );

  pce_log_table u_log_gap (
    .value(gap_1),
    .log_value(log_gap)
  );

  pce_log_table u_log_count (
    .value(count_1),
    .log_value(log_count)
  );

  pce_block_table u_term (
    .count(block_1),
    .term(term)
  );

  // ESTIMATE AND LOG ODDS
  logic [EST_BITS-1:0] estimate_2;
  logic signed [LOG_BITS-1:0] log_odds_2;
  logic signed [MARGIN_BITS-1:0] bias_2;
  logic [COUNT_BITS-1:0] count_2;
  logic [COUNT_BITS-1:0] length_2;
  logic [BLOCK_BITS-1:0] block_2;
  logic saturated_2;
  logic over_cap_2;
  logic full_2;

  // The estimate is never negative and stays below 4096, because the table rises and LN[0] is its only
  // negative entry, so its sign bit is dropped.
  always_ff @(posedge clk) begin
    estimate_2 <= EST_BITS'(log_length - log_gap);
    log_odds_2 <= log_count - log_gap;
    bias_2 <= MARGIN_BITS'(term) - MARGIN_BITS'(threshold) - MARGIN_BITS'(1);
    count_2 <= count_1;
    length_2 <= length_1;
    block_2 <= block_1;
    saturated_2 <= length_1 >= cap;
    over_cap_2 <= length_1 > cap;
    full_2 <= gap_1 == '0 && length_1 != '0;
  end

  // LIKELIHOOD-RATIO TEST
  // The margin is LLR - threshold - 1, so a margin of zero or more means LLR > threshold.
  logic signed [MARGIN_BITS-1:0] weighted_odds;
  logic signed [MARGIN_BITS-1:0] margin;
  logic skip;
  logic restart;

  assign weighted_odds = $signed({1'b0, block_2}) * log_odds_2;
  assign margin = bias_2 + $signed(MARGIN_BITS'({estimate_2, 4'b0000})) - weighted_odds;
  assign skip = block_2 == UNCOVERED;
  assign restart = block_end && (over_cap_2 || (!skip && !margin[MARGIN_BITS-1]));

  // RESULT REGISTERS
  // The restart is decided here and applied in the result cycle, which leaves the test stage the whole
  // period for the sum.
  logic [COUNT_BITS-1:0] count_3;
  logic [COUNT_BITS-1:0] length_3;
  logic [BLOCK_BITS-1:0] block_3;
  logic saturated_3;
  logic restart_3;

  always_ff @(posedge clk) begin
    count_3 <= count_2;
    length_3 <= length_2;
    block_3 <= block_2;
    saturated_3 <= saturated_2;
    restart_3 <= restart;
  end

  always_ff @(posedge clk) begin
    if (full_2) begin
      estimate <= {length_2, {EST_BITS{1'b1}}};
    end else begin
      estimate <= {length_2, estimate_2};
    end
  end

  // HALVED WINDOW
  // A window at the cap whose block had an uncovered frame is never tested, so it is halved instead, keeping its
  // rate. It then grows again from the covered frames, and its estimate follows a change of light. Photons and
  // misses are halved apart, a remainder of one half going to the even neighbour, since rounding both down would
  // keep a single miss in a saturated window for good.
  logic [COUNT_BITS-1:0] miss_3;
  logic [COUNT_BITS-1:0] half_count;
  logic [COUNT_BITS-1:0] half_miss;

  assign miss_3 = length_3 - count_3;
  assign half_count = (count_3 >> 1) + COUNT_BITS'(count_3[1] & count_3[0]);
  assign half_miss = (miss_3 >> 1) + COUNT_BITS'(miss_3[1] & miss_3[0]);

  // NEXT STATE
  always_comb begin
    if (restart_3 && block_3 == UNCOVERED) begin
      next_state = '0;
    end else if (restart_3) begin
      next_state = {restart_saturated, BLOCK_BITS'(0), RESTART_LENGTH, COUNT_BITS'(block_3)};
    end else if (result_block_end && block_3 == UNCOVERED && saturated_3) begin
      next_state = {1'b0, BLOCK_BITS'(0), half_count + half_miss, half_count};
    end else if (result_block_end) begin
      next_state = {saturated_3, BLOCK_BITS'(0), length_3, count_3};
    end else begin
      next_state = {saturated_3, block_3, length_3, count_3};
    end
  end

endmodule
