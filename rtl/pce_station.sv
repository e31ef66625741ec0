// Column station of the spine with the segment bus stage, the bank feed and the estimate chain stage.
module pce_station
  import pce_pkg::*;
#(
  parameter int COLUMN = 0
) (
  input  logic clk,
  input  logic reset_in_n,
  output logic reset_n,                     // this column's reset, also for its banks
  input  logic scan_en,                     // for the assertions only

  // READ COMMAND
  input  logic rd_valid_in,
  input  logic [7:0] rd_row_in,
  input  logic [1:0] rd_seg_in,
  output logic rd_valid,
  output logic [7:0] rd_row,
  output logic [1:0] rd_seg,

  // PIXEL BEAT
  input  logic beat_valid_in,
  input  logic [2*BANK_PIXELS*(COLUMNS-COLUMN)-1:0] beat_pix_in,
  input  logic [2*BANK_PIXELS*(COLUMNS-COLUMN)-1:0] beat_cov_in,
  input  logic beat_row_valid_in,
  input  logic beat_sof_in,
  input  logic beat_blk_end_in,
  input  logic [2:0] beat_report_in,
  output logic beat_valid,
  output logic [2*BANK_PIXELS*(COLUMNS-COLUMN)-1:0] beat_pix,  // this column's banks in the low bits
  output logic [2*BANK_PIXELS*(COLUMNS-COLUMN)-1:0] beat_cov,
  output logic beat_row_valid,
  output logic beat_sof,
  output logic beat_blk_end,
  output logic [2:0] beat_report,
  output logic report_south,
  output logic report_north,

  // BANK SETTINGS
  input  logic [8:0] cfg_cap_in,
  input  logic [15:0] cfg_threshold_in,
  output logic [8:0] cfg_cap,
  output logic [15:0] cfg_threshold,

  // ESTIMATE CHAIN
  input  logic chain_valid_in,
  input  logic chain_sof_in,
  input  logic chain_rsp_in,
  input  logic [EST_WORD-1:0] chain_data_in,
  input  logic south_est_valid,
  input  logic [EST_WORD-1:0] south_est_data,
  input  logic north_est_valid,
  input  logic [EST_WORD-1:0] north_est_data,
  output logic chain_valid,
  output logic chain_sof,
  output logic chain_rsp,
  output logic [EST_WORD-1:0] chain_data
);

  logic bank_word;

  // RESET STAGE
  always_ff @(posedge clk) begin
    reset_n <= reset_in_n;
  end

  // SEGMENT BUS
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      rd_valid <= 1'b0;
      beat_valid <= 1'b0;
    end else begin
      rd_valid <= rd_valid_in;
      beat_valid <= beat_valid_in;
    end
  end

  always_ff @(posedge clk) begin
    rd_row <= rd_row_in;
    rd_seg <= rd_seg_in;
    beat_pix <= beat_pix_in;
    beat_cov <= beat_cov_in;
    beat_row_valid <= beat_row_valid_in;
    beat_sof <= beat_sof_in;
    beat_blk_end <= beat_blk_end_in;
    beat_report <= beat_report_in;
    cfg_cap <= cfg_cap_in;
    cfg_threshold <= cfg_threshold_in;
  end

  assign report_south = beat_report == 3'(COLUMN);
  assign report_north = beat_report == 3'(COLUMN + COLUMNS);

  // ESTIMATE CHAIN
  // A bank word and a word from the west never meet, because every bank has the same latency and a response
  // only takes the slot of a packet, which carries no pixels.
  assign bank_word = south_est_valid || north_est_valid;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      chain_valid <= 1'b0;
      chain_sof <= 1'b0;
      chain_rsp <= 1'b0;
    end else begin
      chain_valid <= bank_word || chain_valid_in;
      chain_sof <= chain_sof_in;
      chain_rsp <= chain_rsp_in && !bank_word;
    end
  end

  always_ff @(posedge clk) begin
    if (south_est_valid) begin
      chain_data <= south_est_data;
    end else if (north_est_valid) begin
      chain_data <= north_est_data;
    end else begin
      chain_data <= chain_data_in;
    end
  end

  // ASSERTIONS
  // In scan shift a bank's netlist shifts its chains through its est_valid register, so the checks wait from the
  // first shift cycle until the reset that must follow it.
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

  chain_slot_free: assert property (@(posedge clk)
    disable iff (!reset_seen || reset_n !== 1'b1 || scan_en !== 1'b0 || shift_seen)
    !(bank_word && chain_valid_in));
  one_bank_reports: assert property (@(posedge clk)
    disable iff (!reset_seen || reset_n !== 1'b1 || scan_en !== 1'b0 || shift_seen)
    !(south_est_valid && north_est_valid));
  read_leads_beat: assert property (@(posedge clk)
    disable iff (!reset_seen || reset_n !== 1'b1 || scan_en !== 1'b0 || shift_seen)
    beat_valid |-> $past(rd_valid, 2));

endmodule
