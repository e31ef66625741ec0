// Four-state check that the bank's est_valid is known in every cycle after reset.
`timescale 1ns / 1ps
module xcheck_bank_tb;

  // CLOCK
  real period_ns;
  logic clk;

  initial begin
    period_ns = 0.709;
    void'($value$plusargs("period_ns=%f", period_ns));
    clk = 1'b0;
    forever begin
      #(period_ns / 2.0) clk = 1'b1;
      #(period_ns / 2.0) clk = 1'b0;
    end
  end

  // DEVICE UNDER TEST
  logic rst_n;
  logic scan_en;
  logic [3:0] scan_in;
  logic [3:0] scan_out;
  logic seg_rd;
  logic [7:0] seg_rd_row;
  logic [1:0] seg_rd_seg;
  logic seg_valid;
  logic [7:0] seg_pix;
  logic [7:0] seg_cov;
  logic seg_row_valid;
  logic seg_sof;
  logic seg_blk_end;
  logic seg_report;
  logic [8:0] cfg_cap;
  logic [15:0] cfg_threshold;
  logic est_valid;
  logic [167:0] est_data;

  pce_bank dut (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .seg_rd(seg_rd),
    .seg_rd_row(seg_rd_row),
    .seg_rd_seg(seg_rd_seg),
    .seg_valid(seg_valid),
    .seg_pix(seg_pix),
    .seg_cov(seg_cov),
    .seg_row_valid(seg_row_valid),
    .seg_sof(seg_sof),
    .seg_blk_end(seg_blk_end),
    .seg_report(seg_report),
    .cfg_cap(cfg_cap),
    .cfg_threshold(cfg_threshold),
    .est_valid(est_valid),
    .est_data(est_data)
  );

  // STIMULUS
  // The read command of a segment leads its pixel beat by two cycles, as the top sends them. Each frame covers
  // the same 32 rows, so later frames read back the state that earlier ones wrote, and the last is a block end.
  localparam int FRAMES = 3;
  localparam int SEGMENTS = 128;
  localparam int GAP = 6;

  typedef struct packed {
    logic read;
    logic [7:0] row;
    logic [1:0] segment;
    logic valid;
    logic [7:0] pixels;
    logic [7:0] covered;
    logic row_valid;
    logic sof;
    logic block_end;
    logic report;
  } beat_t;

  beat_t beats[$];
  int reports;
  bit [63:0] random_state = 64'hbb67_ae85_84ca_a73b;

  function automatic bit [31:0] random32();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 7;
    random_state ^= random_state << 17;
    return random_state[63:32];
  endfunction

  initial begin
    beat_t idle;
    idle = '0;
    reports = 0;
    for (int frame = 0; frame < FRAMES; frame++) begin
      automatic int first = beats.size();
      repeat (SEGMENTS + 2 + GAP)
        beats.push_back(idle);
      for (int t = 0; t < SEGMENTS; t++) begin
        beats[first + t].read = 1'b1;
        beats[first + t].row = 8'(t / 4);
        beats[first + t].segment = 2'(t % 4);
        beats[first + t + 2].valid = 1'b1;
        beats[first + t + 2].pixels = 8'(random32());
        beats[first + t + 2].covered = (random32() % 8 == 0) ? 8'(random32()) : 8'hff;
        beats[first + t + 2].row_valid = frame > 0;
        beats[first + t + 2].sof = t == 0;
        beats[first + t + 2].block_end = frame == FRAMES - 1;
        beats[first + t + 2].report = (t + frame) % 8 == 3;
        reports += (t + frame) % 8 == 3;
      end
    end
    repeat (12)
      beats.push_back(idle);
  end

  // CHECK
  initial begin
    int cycles;
    int known;
    int words;
    int first_unknown;
    int failures;

    // Power-up and reset with every input unknown
    rst_n = 1'b0;
    scan_en = 1'b0;
    scan_in = 'x;
    {seg_rd, seg_rd_row, seg_rd_seg, seg_valid, seg_pix, seg_cov} = 'x;
    {seg_row_valid, seg_sof, seg_blk_end, seg_report} = 'x;
    cfg_cap = 'x;
    cfg_threshold = 'x;
    repeat (8)
      @(negedge clk);

    // Reset ends: rst_n is high at the pin from the next edge, and the first read comes two cycles later.
    rst_n = 1'b1;
    cfg_cap = 9'd511;
    cfg_threshold = 16'h1000;
    {seg_rd, seg_rd_row, seg_rd_seg, seg_valid, seg_pix, seg_cov} = '0;
    {seg_row_valid, seg_sof, seg_blk_end, seg_report} = '0;
    cycles = 0;
    known = 0;
    words = 0;
    first_unknown = -1;
    for (int index = -2; index < beats.size(); index++) begin
      if (index >= 0)
        {seg_rd, seg_rd_row, seg_rd_seg, seg_valid, seg_pix, seg_cov, seg_row_valid, seg_sof, seg_blk_end,
         seg_report} = beats[index];
      @(negedge clk);
      if ($isunknown(est_valid)) begin
        if (first_unknown < 0)
          $display("unknown est_valid = %b at cycle %0d after reset", est_valid, cycles);
        if (first_unknown < 0)
          first_unknown = cycles;
      end else begin
        known++;
        words += est_valid;
      end
      cycles++;
    end

    failures = 0;
    if (first_unknown >= 0) begin
      $display("FAIL xcheck_est_valid unknown_from_cycle_%0d,%0d/%0d_cycles_known", first_unknown, known,
               cycles);
      failures++;
    end else if (words != reports) begin
      $display("FAIL xcheck_est_valid %0d_words_for_%0d_reports", words, reports);
      failures++;
    end else begin
      $display("PASS xcheck_est_valid %0d/%0d_cycles_known,%0d_words", known, cycles, words);
    end
    $display("%0d passed, %0d failed", 1 - failures, failures);
    if (failures > 0)
      $error("est_valid unknown or wrong after reset");
    $finish;
  end

endmodule
