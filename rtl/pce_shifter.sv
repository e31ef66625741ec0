// Segment shifter that applies the frame's whole-pixel shift and issues read commands.
module pce_shifter
  import pce_pkg::*;
(
  input  logic clk,
  input  logic reset_n,
  input  logic [63:0] word_data,
  input  logic seg_valid,
  input  logic seg_start,
  input  logic [9:0] seg_index,
  input  logic [6:0] shift_dx,              // shift for a frame that starts now
  input  logic [6:0] shift_dy,
  input  logic [3:0] frame_phase,           // frame index mod 16 for a frame that starts now
  input  logic row_valid,
  output logic issue_valid,                 // read command, two cycles ahead of its beat
  output logic [7:0] issue_row,
  output logic [1:0] issue_seg,
  output logic beat_valid,
  output logic [63:0] beat_pix,
  output logic [63:0] beat_cov,
  output logic beat_row_valid,
  output logic beat_sof,
  output logic beat_blk_end,
  output logic [2:0] beat_report
);

  localparam int FUNNEL_BITS = 3 * SEG_PIXELS - 1;
  localparam int WINDOW_BITS = SEG_PIXELS + 7;

  logic [6:0] frame_dx;
  logic [6:0] frame_dy;
  logic [3:0] frame_count_phase;
  logic [6:0] arrival_dx;
  logic [6:0] arrival_dy;
  logic [3:0] arrival_phase;
  logic [9:0] arrival_sum;
  logic [2:0] arrival_report;
  logic [6:0] arrival_shift;

  logic [63:0] current_pix;                 // segment s
  logic [63:1] previous_pix;                // segment s - 1, whose first pixel is never needed
  logic pending;
  logic [7:0] pending_row;
  logic [1:0] pending_seg;
  logic pending_row_covered;
  logic pending_sof;
  logic pending_blk_end;
  logic [2:0] pending_report;
  logic [6:0] pending_shift;
  logic [15:0] pending_coarse;              // one-hot shift in steps of eight pixels
  logic [WINDOW_BITS-1:0] coarse_next;
  logic [FUNNEL_BITS-1:0] funnel;

  logic coarse_valid;
  logic [WINDOW_BITS-1:0] coarse_window;
  logic [6:0] coarse_shift;
  logic [7:0] coarse_fine;                  // one-hot remainder of the shift
  logic [63:0] fine_next;
  logic [1:0] coarse_seg;
  logic coarse_row_covered;
  logic coarse_row_valid;
  logic coarse_sof;
  logic coarse_blk_end;
  logic [2:0] coarse_report;
  logic [63:0] coverage;

  // FRAME SETTINGS
  always_ff @(posedge clk) begin
    if (seg_start) begin
      frame_dx <= shift_dx;
      frame_dy <= shift_dy;
      frame_count_phase <= frame_phase;
    end
  end

  // ARRIVAL
  assign arrival_dx = seg_start ? shift_dx : frame_dx;
  assign arrival_dy = seg_start ? shift_dy : frame_dy;
  assign arrival_phase = seg_start ? frame_phase : frame_count_phase;
  assign arrival_sum = {2'b00, seg_index[9:2]} + {{3{arrival_dy[6]}}, arrival_dy};
  assign arrival_shift = 7'd63 - arrival_dx;
  assign arrival_report = {arrival_sum[0], seg_index[1:0]} + arrival_phase[2:0];

  always_ff @(posedge clk) begin
    if (seg_valid) begin
      current_pix <= word_data;
      previous_pix <= current_pix[63:1];
      pending_row <= arrival_sum[7:0];
      pending_seg <= seg_index[1:0];
      pending_row_covered <= arrival_sum[9:8] == 2'b00;
      pending_sof <= seg_start;
      pending_blk_end <= arrival_phase == 4'(BLOCK_FRAMES - 1);
      pending_report <= arrival_report;
      pending_shift <= arrival_shift;
      pending_coarse <= 16'd1 << arrival_shift[6:3];
    end
  end

  // ISSUE
  // Segment s leaves when segment s + 1 of its row arrives, the last segment of a row one cycle after its own
  // arrival. A new frame drops a segment still waiting from a frame that ended short.
  logic last_ready;
  logic next_arrives;

  assign next_arrives = seg_valid && !seg_start;
  assign issue_valid = pending && ((pending_seg == 2'(ROW_SEGMENTS - 1) && (last_ready || seg_valid)) || next_arrives);
  assign issue_row = pending_row;
  assign issue_seg = pending_seg;

  // A bank with fewer than eight lanes takes a segment over several beats, and segment 2 has always left in the
  // cycle in which the last segment arrived. The last segment therefore waits one more cycle, or its beats would
  // overlap those of segment 2. A word that arrives meanwhile sends it at once.
  if (LANE_BEATS == 1) begin : g_last_now
    assign last_ready = 1'b1;
  end else begin : g_last_wait
    logic last_arrived;

    always_ff @(posedge clk) begin
      if (!reset_n) begin
        last_arrived <= 1'b0;
      end else begin
        last_arrived <= seg_valid && seg_index[1:0] == 2'(ROW_SEGMENTS - 1);
      end
    end

    assign last_ready = !last_arrived;
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      pending <= 1'b0;
    end else if (seg_valid) begin
      pending <= 1'b1;
    end else if (issue_valid) begin
      pending <= 1'b0;
    end
  end

  // COARSE SHIFT
  // Funnel bit k holds sensor column 64 (s - 1) + 1 + k, so pixel i of the stabilized segment is bit
  // i + 63 - dx. The shift is kept one-hot to avoid a decoder behind its wide fanout.
  assign funnel = {word_data, current_pix, previous_pix};

  always_comb begin
    coarse_next = '0;
    for (int m = 0; m < 16; m++) begin
      if (pending_coarse[m]) begin
        coarse_next |= funnel[8*m +: WINDOW_BITS];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      coarse_valid <= 1'b0;
    end else begin
      coarse_valid <= issue_valid;
    end
  end

  always_ff @(posedge clk) begin
    coarse_window <= coarse_next;
    coarse_shift <= pending_shift;
    coarse_fine <= 8'd1 << pending_shift[2:0];
    coarse_seg <= pending_seg;
    coarse_row_covered <= pending_row_covered;
    coarse_row_valid <= row_valid;
    coarse_sof <= pending_sof;
    coarse_blk_end <= pending_blk_end;
    coarse_report <= pending_report;
  end

  // COVERAGE
  always_comb begin
    for (int i = 0; i < SEG_PIXELS; i++) begin
      coverage[i] = coarse_row_covered;
      if (coarse_seg == 2'd0 && 8'(i) + 8'(coarse_shift) < 8'd63) begin
        coverage[i] = 1'b0;
      end
      if (coarse_seg == 2'(ROW_SEGMENTS - 1) && 8'(i) + 8'(coarse_shift) > 8'd126) begin
        coverage[i] = 1'b0;
      end
    end
  end

  // FINE SHIFT
  always_comb begin
    fine_next = '0;
    for (int m = 0; m < 8; m++) begin
      if (coarse_fine[m]) begin
        fine_next |= coarse_window[m +: SEG_PIXELS];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      beat_valid <= 1'b0;
    end else begin
      beat_valid <= coarse_valid;
    end
  end

  always_ff @(posedge clk) begin
    beat_pix <= fine_next & coverage;
    beat_cov <= coverage;
    beat_row_valid <= coarse_row_valid;
    beat_sof <= coarse_sof;
    beat_blk_end <= coarse_blk_end;
    beat_report <= coarse_report;
  end

endmodule
