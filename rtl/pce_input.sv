// West input register with frame position tracking and malformed-input detection.
module pce_input
  import pce_pkg::*;
(
  input  logic clk,
  input  logic reset_sync_n,                // synchronizer output, gates the port
  input  logic reset_n,
  input  logic in_valid,
  input  logic in_sof,
  input  logic in_sol,
  input  logic in_pkt,
  input  logic [63:0] in_data,
  output logic [63:0] word_data,
  output logic seg_valid,                   // segment inside a frame
  output logic seg_start,                   // first segment of a frame
  output logic seg_restart,                 // the frame starts as after a clear
  output logic [9:0] seg_index,
  output logic pkt_valid,                   // packet between frames
  output logic [ERROR_BITS-2:0] error_events
);

  logic word_valid;
  logic word_sof;
  logic word_sol;
  logic word_pkt;
  logic in_frame;
  logic restart_pending;
  logic [9:0] position;
  logic segment_word;
  logic packet_word;
  logic segment_in_frame;
  logic segment_lost;

  // PORT REGISTER
  always_ff @(posedge clk) begin
    if (!reset_sync_n) begin
      word_valid <= 1'b0;
    end else begin
      word_valid <= in_valid;
    end
  end

  always_ff @(posedge clk) begin
    word_sof <= in_sof;
    word_sol <= in_sol;
    word_pkt <= in_pkt;
    word_data <= in_data;
  end

  // WORD CLASS
  assign segment_word = word_valid && !word_pkt;
  assign packet_word = word_valid && word_pkt;
  assign seg_start = segment_word && word_sof;
  assign segment_in_frame = segment_word && !word_sof && in_frame;
  assign segment_lost = segment_word && !word_sof && !in_frame;
  assign seg_valid = seg_start || segment_in_frame;
  assign seg_index = seg_start ? 10'd0 : position;
  assign seg_restart = seg_start && (restart_pending || in_frame);
  assign pkt_valid = packet_word && !in_frame;

  // ERROR EVENTS
  assign error_events[ERR_PKT_IN_FRAME] = packet_word && in_frame;
  assign error_events[ERR_SHORT_FRAME] = seg_start && in_frame;
  assign error_events[ERR_LONG_FRAME] = segment_lost;
  assign error_events[ERR_ROW_MARKER] = seg_valid && (word_sol != (seg_index[1:0] == 2'd0));

  // FRAME POSITION
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      in_frame <= 1'b0;
      position <= '0;
      restart_pending <= 1'b0;
    end else begin
      if (seg_valid) begin
        in_frame <= seg_index != 10'(FRAME_SEGMENTS - 1);
        position <= seg_index + 10'd1;
      end
      if (seg_start) begin
        restart_pending <= 1'b0;
      end else if (segment_lost) begin
        restart_pending <= 1'b1;
      end
    end
  end

endmodule
