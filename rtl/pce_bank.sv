// Bank partition: pixel state memory, update lanes and estimate output.
module pce_bank
  import pce_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic [3:0] scan_in,
  output logic [3:0] scan_out,
  input  logic seg_rd,
  input  logic [7:0] seg_rd_row,
  input  logic [1:0] seg_rd_seg,
  input  logic seg_valid,
  input  logic [7:0] seg_pix,
  input  logic [7:0] seg_cov,
  input  logic seg_row_valid,
  input  logic seg_sof,
  input  logic seg_blk_end,
  input  logic seg_report,
  input  logic [COUNT_BITS-1:0] cfg_cap,
  input  logic [REG_BITS-1:0] cfg_threshold,
  output logic est_valid,
  output logic [EST_WORD-1:0] est_data
);

  localparam int PIXELS = BANK_PIXELS;
  localparam int BEATS = LANE_BEATS;
  localparam int ROW_BITS = $clog2(ROWS);
  localparam int SEGMENT_BITS = $clog2(ROW_SEGMENTS);
  localparam int PART_BITS = LANES * STATE_BITS;
  localparam int PART_ESTIMATES = LANES * EST_FIELD;

  // Scan chains are inserted in layout.
  assign scan_out = '0;

  // PORT REGISTERS
  logic reset_n;
  logic command_read;
  logic [ROW_BITS-1:0] command_row;
  logic [SEGMENT_BITS-1:0] command_segment;
  logic pixel_valid;
  logic [PIXELS-1:0] pixel_bits;
  logic [PIXELS-1:0] pixel_covered;
  logic row_valid;
  logic frame_start;
  logic block_end;
  logic report;
  logic [COUNT_BITS-1:0] cap_port;
  logic [REG_BITS-1:0] threshold_port;

  always_ff @(posedge clk) begin
    reset_n <= rst_n;
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      command_read <= 1'b0;
      pixel_valid <= 1'b0;
    end else begin
      command_read <= seg_rd;
      pixel_valid <= seg_valid;
    end
  end

  always_ff @(posedge clk) begin
    command_row <= seg_rd_row;
    command_segment <= seg_rd_seg;
    pixel_bits <= seg_pix;
    pixel_covered <= seg_cov;
    row_valid <= seg_row_valid;
    frame_start <= seg_sof;
    block_end <= seg_blk_end;
    report <= seg_report;
    cap_port <= cfg_cap;
    threshold_port <= cfg_threshold;
  end

  // DATA STAGE
  logic data_read;
  logic [ROW_BITS-1:0] data_row;
  logic [SEGMENT_BITS-1:0] data_segment;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      data_read <= 1'b0;
    end else begin
      data_read <= command_read;
    end
  end

  always_ff @(posedge clk) begin
    data_row <= command_row;
    data_segment <= command_segment;
  end

  // UPDATE STAGE
  typedef struct packed {
    logic read;
    logic report;
    logic block_end;
    logic [ROW_SEGMENTS-1:0] select;
    logic [ROW_BITS-1:0] row;
  } beat_t;

  typedef struct packed {
    logic row_valid;
    logic [ROW_SEGMENTS-1:0] select;
    logic [PIXELS-1:0] pixels;
    logic [PIXELS-1:0] covered;
  } feed_t;

  logic feed_read;
  logic [ROW_BITS-1:0] feed_row;
  logic [ROW_SEGMENTS-1:0] feed_select;
  beat_t beat [BEATS];
  feed_t feed [BEATS];
  logic [BEATS-1:0] active;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      feed_read <= 1'b0;
    end else begin
      feed_read <= data_read;
    end
  end

  always_ff @(posedge clk) begin
    feed_row <= data_row;
    for (int s = 0; s < ROW_SEGMENTS; s++) begin
      feed_select[s] <= data_segment == SEGMENT_BITS'(s);
    end
  end

  assign beat[0] = '{
    read: feed_read,
    report: report,
    block_end: block_end,
    select: feed_select,
    row: feed_row
  };

  assign feed[0] = '{
    row_valid: row_valid,
    select: feed_select,
    pixels: pixel_bits,
    covered: pixel_covered
  };

  // With fewer than eight lanes each lane takes its pixels over several beats, and the segment context is
  // held for the later beats. A segment that arrives before the last beat of the one before is dropped.
  if (BEATS == 1) begin : g_single_beat
    assign active[0] = pixel_valid;
  end else begin : g_beats
    logic [BEATS-1:1] held;

    assign active[0] = pixel_valid && held == '0;
    assign active[BEATS-1:1] = held;

    always_ff @(posedge clk) begin
      if (!reset_n) begin
        held <= '0;
      end else begin
        held <= active[BEATS-2:0];
      end
    end

    for (genvar b = 1; b < BEATS; b++) begin : g_hold
      always_ff @(posedge clk) begin
        beat[b] <= beat[b-1];
        feed[b] <= feed[b-1];
      end
    end
  end

  // LANE FEED
  logic [PIXELS*STATE_BITS-1:0] read_word [ROW_SEGMENTS];
  logic [STATE_BITS-1:0] lane_state [LANES];
  logic [LANES-1:0] lane_pixel;
  logic [LANES-1:0] lane_covered;

  // A row whose row-valid bit is clear reads as zeros, ahead of any newer state.
  always_comb begin
    for (int j = 0; j < LANES; j++) begin
      lane_state[j] = '0;
      lane_pixel[j] = 1'b0;
      lane_covered[j] = 1'b0;
      for (int b = 0; b < BEATS; b++) begin
        for (int s = 0; s < ROW_SEGMENTS; s++) begin
          if (active[b] && feed[b].row_valid && feed[b].select[s]) begin
            lane_state[j] = lane_state[j] | read_word[s][(b*LANES+j)*STATE_BITS +: STATE_BITS];
          end
        end
        if (active[b]) begin
          lane_pixel[j] = lane_pixel[j] | feed[b].pixels[b*LANES+j];
          lane_covered[j] = lane_covered[j] | feed[b].covered[b*LANES+j];
        end
      end
    end
  end

  // FRAME SETTINGS
  // Cap and threshold are taken with the first segment of a frame, so the whole frame runs with one setting.
  logic [COUNT_BITS-1:0] frame_cap;
  logic [REG_BITS-1:0] frame_threshold;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      frame_cap <= COUNT_BITS'(CAP_MAX);
      frame_threshold <= THRESHOLD_RESET;
    end else if (active[0] && frame_start) begin
      frame_cap <= cap_port;
      frame_threshold <= threshold_port;
    end
  end

  // LOOK-UP STAGE
  beat_t picked;
  logic [BEATS-1:0] lookup_beat;
  logic lookup_read;
  logic lookup_report;
  logic lookup_block_end;
  logic [ROW_SEGMENTS-1:0] lookup_select;
  logic [ROW_BITS-1:0] lookup_row;

  always_comb begin
    picked = beat[0];
    for (int b = 1; b < BEATS; b++) begin
      if (active[b]) begin
        picked = beat[b];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      lookup_beat <= '0;
    end else begin
      lookup_beat <= active;
    end
  end

  always_ff @(posedge clk) begin
    lookup_read <= picked.read;
    lookup_report <= picked.report;
    lookup_block_end <= picked.block_end;
    lookup_select <= picked.select;
    lookup_row <= picked.row;
  end

  // TEST STAGE
  logic [BEATS-1:0] test_beat;
  logic test_read;
  logic test_report;
  logic test_block_end;
  logic test_restart_saturated;
  logic [ROW_SEGMENTS-1:0] test_select;
  logic [ROW_BITS-1:0] test_row;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      test_beat <= '0;
    end else begin
      test_beat <= lookup_beat;
    end
  end

  always_ff @(posedge clk) begin
    test_read <= lookup_read;
    test_report <= lookup_report;
    test_block_end <= lookup_block_end;
    test_restart_saturated <= frame_cap <= COUNT_BITS'(BLOCK_FRAMES);
    test_select <= lookup_select;
    test_row <= lookup_row;
  end

  // RESULT STAGE
  logic [BEATS-1:0] result_beat;
  logic result_read;
  logic result_report;
  logic result_block_end;
  logic result_restart_saturated;
  logic [ROW_SEGMENTS-1:0] result_select;
  logic [ROW_BITS-1:0] result_row;
  logic result_write;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      result_beat <= '0;
    end else begin
      result_beat <= test_beat;
    end
  end

  always_ff @(posedge clk) begin
    result_read <= test_read;
    result_report <= test_report;
    result_block_end <= test_block_end;
    result_restart_saturated <= test_restart_saturated;
    result_select <= test_select;
    result_row <= test_row;
  end

  assign result_write = result_read && result_beat != '0;

  // LANES
  logic [STATE_BITS-1:0] lane_next [LANES];
  logic [EST_FIELD-1:0] lane_estimate [LANES];
  logic [PART_BITS-1:0] result_word;
  logic [PART_ESTIMATES-1:0] result_estimates;

  for (genvar j = 0; j < LANES; j++) begin : g_lane
    pce_lane u_lane (
      .clk(clk),
      .state(lane_state[j]),
      .pixel(lane_pixel[j]),
      .covered(lane_covered[j]),
      .cap(frame_cap),
      .threshold(frame_threshold),
      .block_end(test_block_end),
      .result_block_end(result_block_end),
      .restart_saturated(result_restart_saturated),
      .next_state(lane_next[j]),
      .estimate(lane_estimate[j])
    );

    assign result_word[j*STATE_BITS +: STATE_BITS] = lane_next[j];
    assign result_estimates[j*EST_FIELD +: EST_FIELD] = lane_estimate[j];
  end

  // STATE INVARIANTS
  // In scan shift the clock gates are forced on while the SRAMs stay idle, so the lanes compute from stale read
  // data. The state is free from the first shift cycle until the reset that must follow it, and the checks wait.
  logic reset_seen;
  logic shift_seen = 1'b0;

  pce_check_enable u_check_enable (
    .clk(clk),
    .reset_n(reset_n),
    .reset_seen(reset_seen)
  );

  always_ff @(posedge clk) begin
    if (scan_en) begin
      shift_seen <= 1'b1;
    end else if (!reset_n) begin
      shift_seen <= 1'b0;
    end
  end

  for (genvar j = 0; j < LANES; j++) begin : g_invariant
    assert property (@(posedge clk) disable iff (!reset_seen || reset_n !== 1'b1 || scan_en !== 1'b0 || shift_seen)
      result_write |-> lane_next[j][COUNT_BITS-1:0] <= lane_next[j][2*COUNT_BITS-1:COUNT_BITS]);
    assert property (@(posedge clk) disable iff (!reset_seen || reset_n !== 1'b1 || scan_en !== 1'b0 || shift_seen)
      result_write |-> lane_next[j][STATE_BITS-2 -: BLOCK_BITS] <= BLOCK_BITS'(BLOCK_FRAMES)
                       || lane_next[j][STATE_BITS-2 -: BLOCK_BITS] == BLOCK_BITS'(BLOCK_UNCOVERED));
  end

  // TRIPLES
  // A row read again four to six cycles after the read that updates it finds that update still in the
  // result stage or in the write buffer. The result stage is taken here, the buffer inside the triple.
  logic recent_hit;

  if (BEATS == 1) begin : g_recent
    assign recent_hit = result_write && result_select[data_segment] && result_row == data_row;
  end else begin : g_no_recent
    assign recent_hit = 1'b0;
  end

  for (genvar s = 0; s < ROW_SEGMENTS; s++) begin : g_triple
    logic [BEATS-1:0] write_load;

    assign write_load = result_select[s] && result_read ? result_beat : '0;

    pce_triple u_triple (
      .clk(clk),
      .reset_n(reset_n),
      .scan_en(scan_en),
      .read(command_read && command_segment == SEGMENT_BITS'(s)),
      .read_row(command_row),
      .capture(data_read && data_segment == SEGMENT_BITS'(s)),
      .capture_row(data_row),
      .recent_hit(recent_hit),
      .read_word(read_word[s]),
      .write_load(write_load),
      .write_row(result_row),
      .result_word(result_word)
    );
  end

  // OUTPUT REGISTERS
  logic [BEATS-1:0] estimate_clk;

  for (genvar b = 0; b < BEATS; b++) begin : g_output
    pce_clock_gate u_estimate_gate (
      .clk(clk),
      .enable(result_report && result_beat[b]),
      .test_enable(scan_en),
      .gated_clk(estimate_clk[b])
    );

    logic [PART_ESTIMATES-1:0] estimate_part;

    always_ff @(posedge estimate_clk[b]) begin
      estimate_part <= result_estimates;
    end

    assign est_data[b*PART_ESTIMATES +: PART_ESTIMATES] = estimate_part;
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      est_valid <= 1'b0;
    end else begin
      est_valid <= result_report && result_beat[BEATS-1];
    end
  end

endmodule
