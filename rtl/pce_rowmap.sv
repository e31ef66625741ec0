// Row-valid map of the stabilized rows that hold a written state.
module pce_rowmap
  import pce_pkg::*;
(
  input  logic clk,
  input  logic reset_n,
  input  logic clear,
  input  logic issue_valid,
  input  logic [7:0] issue_row,
  input  logic [1:0] issue_seg,
  output logic row_valid                    // for the segment issued in this cycle
);

  logic [ROWS-1:0] valid_map;
  logic row_sampled;
  logic row_held;
  logic row_first;
  logic row_last;

  assign row_first = issue_valid && issue_seg == 2'd0;
  assign row_last = issue_valid && issue_seg == 2'(ROW_SEGMENTS - 1);
  assign row_sampled = valid_map[issue_row];
  assign row_valid = (issue_seg == 2'd0) ? row_sampled : row_held;

  // MAP
  // A clear at a frame start wins over the set by the previous frame's last segment in the same cycle.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      valid_map <= '0;
    end else if (clear) begin
      valid_map <= '0;
    end else if (row_last) begin
      valid_map[issue_row] <= 1'b1;
    end
  end

  // SAMPLE AT THE FIRST SEGMENT
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      row_held <= 1'b0;
    end else if (row_first) begin
      row_held <= row_sampled;
    end
  end

endmodule
