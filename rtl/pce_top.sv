// Top level of the photon-counting intensity estimator.
module pce_top
  import pce_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic in_valid,
  input  logic in_sof,
  input  logic in_sol,
  input  logic in_pkt,
  input  logic [63:0] in_data,
  output logic est_valid,
  output logic est_sof,
  output logic est_rsp,
  output logic [EST_WORD-1:0] est_data,
  input  logic [255:0] ts_south,
  output logic [255:0] ts_north,
  input  logic scan_en,
  input  logic [31:0] scan_in,
  output logic [31:0] scan_out
);

  localparam int GROUP_BITS = 2 * BANK_PIXELS;

  // Station c carries the pixel groups of columns c and up, so the bus narrows eastwards.
  function automatic int bus_offset(int column);
    return GROUP_BITS * (column * COLUMNS - column * (column - 1) / 2);
  endfunction

  localparam int BUS_BITS = bus_offset(COLUMNS);

  logic reset_sync_n;
  logic reset_n;
  logic [COLUMNS-1:0] reset_column_n;

  logic [63:0] word_data;
  logic seg_valid;
  logic seg_start;
  logic seg_restart;
  logic [9:0] seg_index;
  logic pkt_valid;
  logic [ERROR_BITS-2:0] error_events;

  logic [8:0] cfg_cap;
  logic [15:0] cfg_threshold;
  logic [6:0] shift_dx;
  logic [6:0] shift_dy;
  logic frame_clear;
  logic [3:0] frame_phase;
  logic rsp_valid;
  logic [23:0] rsp_word;

  logic issue_valid;
  logic [7:0] issue_row;
  logic [1:0] issue_seg;
  logic row_valid;
  logic shifted_valid;
  logic [63:0] shifted_pix;
  logic [63:0] shifted_cov;
  logic shifted_row_valid;
  logic shifted_sof;
  logic shifted_blk_end;
  logic [2:0] shifted_report;

  logic [COLUMNS:0] rd_valid;
  logic [7:0] rd_row [COLUMNS+1];
  logic [1:0] rd_seg [COLUMNS+1];
  logic [COLUMNS:0] beat_valid;
  logic [BUS_BITS-1:0] beat_pix;
  logic [BUS_BITS-1:0] beat_cov;
  logic [63:0] head_pix;
  logic [63:0] head_cov;
  logic [COLUMNS:0] beat_row_valid;
  logic [COLUMNS:0] beat_sof;
  logic [COLUMNS:0] beat_blk_end;
  logic [2:0] beat_report [COLUMNS+1];
  logic [BANKS-1:0] report;
  logic [8:0] cap [COLUMNS+1];
  logic [15:0] threshold [COLUMNS+1];
  logic [COLUMNS:0] chain_valid;
  logic [COLUMNS:0] chain_sof;
  logic [COLUMNS:0] chain_rsp;
  logic [EST_WORD-1:0] chain_data [COLUMNS+1];
  logic [BANKS-1:0] bank_est_valid;
  logic [EST_WORD-1:0] bank_est_data [BANKS];
  logic [255:0] ts_south_stage;
  logic [255:0] ts_centre_stage;

  // RESET
  pce_reset_sync u_reset_sync (
    .clk(clk),
    .rst_n(rst_n),
    .reset_n(reset_sync_n)
  );

  assign reset_n = reset_column_n[0];

  // INPUT
  pce_input u_input (
    .clk(clk),
    .reset_sync_n(reset_sync_n),
    .reset_n(reset_n),
    .in_valid(in_valid),
    .in_sof(in_sof),
    .in_sol(in_sol),
    .in_pkt(in_pkt),
    .in_data(in_data),
    .word_data(word_data),
    .seg_valid(seg_valid),
    .seg_start(seg_start),
    .seg_restart(seg_restart),
    .seg_index(seg_index),
    .pkt_valid(pkt_valid),
    .error_events(error_events)
  );

  // PACKETS AND REGISTERS
  pce_packet u_packet (
    .clk(clk),
    .reset_n(reset_n),
    .opcode(word_data[63:60]),
    .address(word_data[55:48]),
    .value(word_data[15:0]),
    .pkt_valid(pkt_valid),
    .seg_start(seg_start),
    .seg_restart(seg_restart),
    .error_events(error_events),
    .cfg_cap(cfg_cap),
    .cfg_threshold(cfg_threshold),
    .shift_dx(shift_dx),
    .shift_dy(shift_dy),
    .frame_clear(frame_clear),
    .frame_phase(frame_phase),
    .rsp_valid(rsp_valid),
    .rsp_word(rsp_word)
  );

  // SHIFTER AND ROW MAP
  pce_shifter u_shifter (
    .clk(clk),
    .reset_n(reset_n),
    .word_data(word_data),
    .seg_valid(seg_valid),
    .seg_start(seg_start),
    .seg_index(seg_index),
    .shift_dx(shift_dx),
    .shift_dy(shift_dy),
    .frame_phase(frame_phase),
    .row_valid(row_valid),
    .issue_valid(issue_valid),
    .issue_row(issue_row),
    .issue_seg(issue_seg),
    .beat_valid(shifted_valid),
    .beat_pix(shifted_pix),
    .beat_cov(shifted_cov),
    .beat_row_valid(shifted_row_valid),
    .beat_sof(shifted_sof),
    .beat_blk_end(shifted_blk_end),
    .beat_report(shifted_report)
  );

  pce_rowmap u_rowmap (
    .clk(clk),
    .reset_n(reset_n),
    .clear(frame_clear),
    .issue_valid(issue_valid),
    .issue_row(issue_row),
    .issue_seg(issue_seg),
    .row_valid(row_valid)
  );

  // SPINE HEAD
  // Group c of the bus holds the south bank's lanes in its low half and the north bank's in its high half.
  always_comb begin
    for (int c = 0; c < COLUMNS; c++) begin
      for (int j = 0; j < BANK_PIXELS; j++) begin
        head_pix[GROUP_BITS*c + j] = shifted_pix[BANKS*j + c];
        head_pix[GROUP_BITS*c + BANK_PIXELS + j] = shifted_pix[BANKS*j + c + COLUMNS];
        head_cov[GROUP_BITS*c + j] = shifted_cov[BANKS*j + c];
        head_cov[GROUP_BITS*c + BANK_PIXELS + j] = shifted_cov[BANKS*j + c + COLUMNS];
      end
    end
  end

  assign rd_valid[0] = issue_valid;
  assign rd_row[0] = issue_row;
  assign rd_seg[0] = issue_seg;
  assign beat_valid[0] = shifted_valid;
  assign beat_row_valid[0] = shifted_row_valid;
  assign beat_sof[0] = shifted_sof;
  assign beat_blk_end[0] = shifted_blk_end;
  assign beat_report[0] = shifted_report;
  assign cap[0] = cfg_cap;
  assign threshold[0] = cfg_threshold;

  pce_response u_response (
    .clk(clk),
    .reset_n(reset_n),
    .beat_valid(shifted_valid),
    .beat_sof(shifted_sof),
    .rsp_valid(rsp_valid),
    .rsp_word(rsp_word),
    .chain_valid(chain_valid[0]),
    .chain_sof(chain_sof[0]),
    .chain_rsp(chain_rsp[0]),
    .chain_data(chain_data[0])
  );

  // COLUMN STATIONS
  for (genvar c = 0; c < COLUMNS; c++) begin : g_station
    localparam int WIDTH = GROUP_BITS * (COLUMNS - c);
    localparam int OFFSET = bus_offset(c);
    localparam int NEXT = bus_offset(c + 1);

    logic reset_in_n;
    logic [WIDTH-1:0] pix_in;
    logic [WIDTH-1:0] cov_in;

    if (c == 0) begin : g_head
      assign reset_in_n = reset_sync_n;
      assign pix_in = head_pix;
      assign cov_in = head_cov;
    end else begin : g_link
      assign reset_in_n = reset_column_n[c-1];
      assign pix_in = beat_pix[OFFSET - WIDTH +: WIDTH];
      assign cov_in = beat_cov[OFFSET - WIDTH +: WIDTH];
    end

    pce_station #(
      .COLUMN(c)
    ) u_station (
      .clk(clk),
      .reset_in_n(reset_in_n),
      .reset_n(reset_column_n[c]),
      .scan_en(scan_en),
      .rd_valid_in(rd_valid[c]),
      .rd_row_in(rd_row[c]),
      .rd_seg_in(rd_seg[c]),
      .rd_valid(rd_valid[c+1]),
      .rd_row(rd_row[c+1]),
      .rd_seg(rd_seg[c+1]),
      .beat_valid_in(beat_valid[c]),
      .beat_pix_in(pix_in),
      .beat_cov_in(cov_in),
      .beat_row_valid_in(beat_row_valid[c]),
      .beat_sof_in(beat_sof[c]),
      .beat_blk_end_in(beat_blk_end[c]),
      .beat_report_in(beat_report[c]),
      .beat_valid(beat_valid[c+1]),
      .beat_pix(beat_pix[NEXT-1:OFFSET]),
      .beat_cov(beat_cov[NEXT-1:OFFSET]),
      .beat_row_valid(beat_row_valid[c+1]),
      .beat_sof(beat_sof[c+1]),
      .beat_blk_end(beat_blk_end[c+1]),
      .beat_report(beat_report[c+1]),
      .report_south(report[c]),
      .report_north(report[c+COLUMNS]),
      .cfg_cap_in(cap[c]),
      .cfg_threshold_in(threshold[c]),
      .cfg_cap(cap[c+1]),
      .cfg_threshold(threshold[c+1]),
      .chain_valid_in(chain_valid[c]),
      .chain_sof_in(chain_sof[c]),
      .chain_rsp_in(chain_rsp[c]),
      .chain_data_in(chain_data[c]),
      .south_est_valid(bank_est_valid[c]),
      .south_est_data(bank_est_data[c]),
      .north_est_valid(bank_est_valid[c+COLUMNS]),
      .north_est_data(bank_est_data[c+COLUMNS]),
      .chain_valid(chain_valid[c+1]),
      .chain_sof(chain_sof[c+1]),
      .chain_rsp(chain_rsp[c+1]),
      .chain_data(chain_data[c+1])
    );
  end

  // BANKS
  // Bank b sits at column b mod 4 and takes the pixels x with x mod 8 = b.
  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    localparam int COLUMN = b % COLUMNS;
    localparam int LOW = bus_offset(COLUMN) + BANK_PIXELS * (b / COLUMNS);

    pce_bank u_bank (
      .clk(clk),
      .rst_n(reset_column_n[COLUMN]),
      .scan_en(scan_en),
      .scan_in(scan_in[4*b+3:4*b]),
      .scan_out(scan_out[4*b+3:4*b]),
      .seg_rd(rd_valid[COLUMN+1]),
      .seg_rd_row(rd_row[COLUMN+1]),
      .seg_rd_seg(rd_seg[COLUMN+1]),
      .seg_valid(beat_valid[COLUMN+1]),
      .seg_pix(beat_pix[LOW +: BANK_PIXELS]),
      .seg_cov(beat_cov[LOW +: BANK_PIXELS]),
      .seg_row_valid(beat_row_valid[COLUMN+1]),
      .seg_sof(beat_sof[COLUMN+1]),
      .seg_blk_end(beat_blk_end[COLUMN+1]),
      .seg_report(report[b]),
      .cfg_cap(cap[COLUMN+1]),
      .cfg_threshold(threshold[COLUMN+1]),
      .est_valid(bank_est_valid[b]),
      .est_data(bank_est_data[b])
    );
  end

  // OUTPUT
  pce_output u_output (
    .clk(clk),
    .reset_sync_n(reset_sync_n),
    .chain_valid(chain_valid[COLUMNS]),
    .chain_sof(chain_sof[COLUMNS]),
    .chain_rsp(chain_rsp[COLUMNS]),
    .chain_data(chain_data[COLUMNS]),
    .est_valid(est_valid),
    .est_sof(est_sof),
    .est_rsp(est_rsp),
    .est_data(est_data)
  );

  // TIMESTAMP BUS
  pce_ts_station u_ts_station1 (
    .clk(clk),
    .ts_in(ts_south),
    .ts_out(ts_south_stage)
  );

  pce_ts_station u_ts_station2 (
    .clk(clk),
    .ts_in(ts_south_stage),
    .ts_out(ts_centre_stage)
  );

  pce_ts_station u_ts_station3 (
    .clk(clk),
    .ts_in(ts_centre_stage),
    .ts_out(ts_north)
  );

endmodule
