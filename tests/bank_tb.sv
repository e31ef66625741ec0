// Unit testbench of the bank partition against a behavioural model of the pixel update.
module bank_tb;
  import pce_pkg::*;

  localparam int PIXELS = BANK_PIXELS;
  localparam int BEATS = LANE_BEATS;
  localparam int LATENCY = BANK_LATENCY;
  localparam int POOL_ROWS = 6;

  // CLOCK AND WATCHDOG
  real period_ns = 0.709;
  logic clk = 1'b0;
  longint cycle = 0;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever begin
      #(period_ns * 500.0);
      clk = !clk;
    end
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (cycle > 400000) begin
      $display("BENCH FAIL watchdog at cycle %0d", cycle);
      $error("watchdog");
      $finish;
    end
  end

  // DEVICE UNDER TEST
  logic rst_n = 1'b0;
  logic scan_en = 1'b0;
  logic [3:0] scan_in = '0;
  logic [3:0] scan_out;
  logic seg_rd = 1'b0;
  logic [7:0] seg_rd_row = '0;
  logic [1:0] seg_rd_seg = '0;
  logic seg_valid = 1'b0;
  logic [7:0] seg_pix = '0;
  logic [7:0] seg_cov = '0;
  logic seg_row_valid = 1'b0;
  logic seg_sof = 1'b0;
  logic seg_blk_end = 1'b0;
  logic seg_report = 1'b0;
  logic [8:0] cfg_cap = '0;
  logic [15:0] cfg_threshold = '0;
  logic est_valid;
  logic [EST_WORD-1:0] est_data;

  pce_bank dut (.*);

  // REFERENCE TABLES
  int log_table [512];
  int term_table [17];

  function automatic int round_half_up(real value);
    return $rtoi($floor(value + 0.5));
  endfunction

  initial begin
    log_table[0] = round_half_up(512.0 * $ln(0.5));
    for (int x = 1; x < 512; x++) begin
      log_table[x] = round_half_up(512.0 * $ln(real'(x)));
    end
    for (int k = 0; k <= 16; k++) begin
      automatic real sum = 0.0;
      if (k > 0) begin
        sum += k * $ln(k / 16.0);
      end
      if (k < 16) begin
        sum += (16 - k) * $ln(1.0 - k / 16.0);
      end
      term_table[k] = round_half_up(512.0 * sum);
    end
  end

  // PIXEL MODEL
  typedef struct {
    int count;
    int length;
    int block;
    bit saturated;
  } pixel_t;

  pixel_t model [256][4][8];
  int restarts = 0;
  int tests = 0;
  int full_scale = 0;
  int halvings = 0;

  // Half of x, a remainder of one half going to the even neighbour
  function automatic int half(input int x);
    return x / 2 + int'(x % 4 == 3);
  endfunction

  // One frame of one pixel, in the order of the specification: update, estimate, then the block-end test. A block
  // with an uncovered frame is not tested, and a window at the cap is then halved.
  function automatic void update(inout pixel_t state, input bit photon, input bit covered, input int cap,
                                 input int threshold, input bit block_end, output int estimate, output int length);
    if (covered) begin
      state.block = state.block == 31 ? 31 : state.block + int'(photon);
      if (!state.saturated) begin
        state.count += int'(photon);
        state.length += 1;
      end
    end else begin
      state.block = 31;
    end
    state.saturated = state.length >= cap;
    length = state.length;
    if (state.length == 0) begin
      estimate = 0;
    end else if (state.count == state.length) begin
      estimate = 4095;
      full_scale++;
    end else begin
      estimate = log_table[state.length] - log_table[state.length - state.count];
    end
    if (block_end) begin
      bit restart = 1'b0;
      if (state.length > cap) begin
        restart = 1'b1;
      end else if (state.block != 31) begin
        int llr;
        llr = term_table[state.block]
            + 16 * (log_table[state.length] - log_table[state.length - state.count])
            - state.block * (log_table[state.count] - log_table[state.length - state.count]);
        tests++;
        restart = llr > threshold;
      end
      if (restart && state.block == 31) begin
        state = '{0, 0, 0, 1'b0};
      end else if (restart) begin
        state = '{state.block, 16, 0, 16 >= cap};
      end else if (state.block == 31 && state.saturated) begin
        state = '{half(state.count), half(state.count) + half(state.length - state.count), 0, 1'b0};
        halvings++;
      end else begin
        state.block = 0;
      end
      restarts += int'(restart);
    end
  endfunction

  // SEGMENT SCHEDULE
  typedef struct {
    bit valid;
    bit paired;
    bit checked;
    bit [7:0] row;
    bit [1:0] segment;
    bit row_valid;
    bit frame_start;
    bit block_end;
    bit report;
    bit [7:0] pixels;
    bit [7:0] covered;
    int cap;
    int threshold;
  } segment_t;

  typedef struct {
    longint cycle;
    bit checked;
    bit [EST_WORD-1:0] word;
  } expected_t;

  segment_t beat_queue [$];
  expected_t expected [$];
  int errors = 0;
  int words = 0;
  int checked_words = 0;

  task automatic fail(input string message);
    errors++;
    if (errors <= 10) begin
      $display("BENCH FAIL cycle %0d: %s", cycle, message);
    end
  endtask

  // Rows and segments addressed by a beat or read without its partner, until read again
  bit unpaired_mark [256][4];
  int unpaired_beats = 0;
  int unpaired_words = 0;
  int unpaired_reads = 0;
  int unpaired_read_back = 0;

  // The model applies each beat in arrival order, which is the order the bank must keep. A beat without its
  // read writes nothing back.
  function automatic void model_beat(input segment_t item);
    expected_t entry;
    entry.cycle = cycle + LATENCY;
    entry.checked = item.checked;
    entry.word = '0;
    for (int j = 0; j < PIXELS; j++) begin
      pixel_t state;
      int estimate;
      int length;
      if (item.row_valid) begin
        state = model[item.row][item.segment][j];
      end else begin
        state = '{0, 0, 0, 1'b0};
      end
      update(state, item.pixels[j], item.covered[j], item.cap, item.threshold, item.block_end, estimate, length);
      if (item.paired) begin
        model[item.row][item.segment][j] = state;
      end
      entry.word[j*EST_FIELD +: EST_FIELD] = {9'(length), 12'(estimate)};
    end
    if (!item.paired) begin
      unpaired_beats++;
      unpaired_words += int'(item.report && item.checked);
      unpaired_mark[item.row][item.segment] = 1'b1;
    end else if (unpaired_mark[item.row][item.segment]) begin
      unpaired_read_back += int'(item.row_valid && item.checked);
      unpaired_mark[item.row][item.segment] = 1'b0;
    end
    if (item.report) begin
      expected.push_back(entry);
    end
  endfunction

  // OUTPUT CHECK
  always @(negedge clk) begin
    if (rst_n && $isunknown(est_valid)) begin
      fail("est_valid is unknown");
    end
    if (rst_n && est_valid) begin
      words++;
      if (expected.size() == 0) begin
        fail("estimate word with none expected");
      end else begin
        expected_t entry;
        entry = expected.pop_front();
        if (entry.cycle != cycle) begin
          fail($sformatf("estimate word at cycle %0d, expected at %0d", cycle, entry.cycle));
        end else if (entry.checked && est_data !== entry.word) begin
          for (int j = 0; j < PIXELS; j++) begin
            if (est_data[j*EST_FIELD +: EST_FIELD] !== entry.word[j*EST_FIELD +: EST_FIELD]) begin
              fail($sformatf("pixel %0d: E %0d L %0d, expected E %0d L %0d", j,
                             est_data[j*EST_FIELD +: 12], est_data[j*EST_FIELD+12 +: 9],
                             entry.word[j*EST_FIELD +: 12], entry.word[j*EST_FIELD+12 +: 9]));
            end
          end
        end else if (entry.checked) begin
          checked_words++;
        end
      end
    end
    if (expected.size() > 0 && expected[0].cycle < cycle) begin
      fail($sformatf("estimate word due at cycle %0d is missing", expected[0].cycle));
      void'(expected.pop_front());
    end
  end

  // STIMULUS STATE
  string test = "random";
  int frames = 1500;
  int seed = 1;
  bit row_map [256];
  int frame_count = 0;
  longint last_read [4] = '{-100, -100, -100, -100};
  longint last_issue = -100;
  longint last_row_read [256][4];
  int rereads [9];
  int frame_cap = 511;
  int frame_threshold = 4096;
  int pool [POOL_ROWS];
  int flux [256][4][8];
  int offset = 0;

  function automatic int pick_cap();
    case ($urandom_range(0, 5))
      0: return 16;
      1: return $urandom_range(16, 24);
      2: return 511;
      3: return $urandom_range(16, 60);
      default: return $urandom_range(16, 511);
    endcase
  endfunction

  function automatic int pick_threshold();
    case ($urandom_range(0, 7))
      0: return 0;
      1: return $urandom_range(1, 200);
      2: return 4096;
      3: return 16'hffff;
      4: return $urandom_range(32768, 34816);
      default: return $urandom_range(0, 12000);
    endcase
  endfunction

  function automatic int pick_flux();
    case ($urandom_range(0, 7))
      0: return 0;
      1: return 2;
      2: return 10;
      3: return 30;
      4: return 70;
      5: return 98;
      6: return 100;
      default: return $urandom_range(0, 100);
    endcase
  endfunction

  // Drives one cycle: an optional read command, and the beat of the cycle two back. The item's beat follows
  // two cycles later whether or not it has a read, and its row and segment are driven in either case.
  task automatic step(input bit read, input segment_t item);
    @(negedge clk);
    seg_rd = read;
    seg_rd_row = read || item.valid ? item.row : 8'($urandom);
    seg_rd_seg = read || item.valid ? item.segment : 2'($urandom);
    if (read) begin
      if (cycle - last_row_read[item.row][item.segment] <= 8) begin
        rereads[cycle - last_row_read[item.row][item.segment]]++;
      end
      last_row_read[item.row][item.segment] = cycle;
      last_read[item.segment] = cycle;
    end
    if (read && !item.valid) begin
      unpaired_reads++;
      unpaired_mark[item.row][item.segment] = 1'b1;
    end
    if (item.valid) begin
      last_issue = cycle;
    end
    beat_queue.push_back(item);
    cfg_cap = 9'($urandom);
    cfg_threshold = 16'($urandom);
    seg_valid = 1'b0;
    seg_pix = 8'($urandom);
    seg_cov = 8'($urandom);
    seg_row_valid = 1'($urandom);
    seg_sof = 1'($urandom);
    seg_blk_end = 1'($urandom);
    seg_report = 1'($urandom);
    if (beat_queue.size() > 2) begin
      segment_t beat;
      beat = beat_queue.pop_front();
      if (beat.valid) begin
        seg_valid = 1'b1;
        seg_pix = beat.pixels;
        seg_cov = beat.covered;
        seg_row_valid = beat.row_valid;
        seg_sof = beat.frame_start;
        seg_blk_end = beat.block_end;
        seg_report = beat.report;
        if (beat.frame_start) begin
          cfg_cap = 9'(beat.cap);
          cfg_threshold = 16'(beat.threshold);
        end
        model_beat(beat);
      end
    end
  endtask

  task automatic idle(input int cycles);
    segment_t none;
    none.valid = 1'b0;
    for (int i = 0; i < cycles; i++) begin
      step(1'b0, none);
    end
  endtask

  // Issues one segment, waiting while its triple or the lanes are still busy with the one before. The next
  // step drives cycle + 1.
  task automatic issue(input segment_t item, input int idle_percent);
    segment_t none;
    none.valid = 1'b0;
    while (cycle + 1 - last_read[item.segment] < 4 || cycle + 1 - last_issue < BEATS
           || $urandom_range(1, 100) <= idle_percent) begin
      step(1'b0, none);
      if (cycle + 1 - last_read[item.segment] >= 4 && cycle + 1 - last_issue >= BEATS) begin
        idle_percent = idle_percent / 2;
      end
    end
    step(1'b1, item);
  endtask

  function automatic segment_t make_segment(input int row, input int segment, input bit row_valid,
                                            input bit frame_start, input bit block_end);
    segment_t item;
    item.valid = 1'b1;
    item.paired = 1'b1;
    item.checked = 1'b1;
    item.row = 8'(row);
    item.segment = 2'(segment);
    item.row_valid = row_valid;
    item.frame_start = frame_start;
    item.block_end = block_end;
    item.report = $urandom_range(0, 1);
    item.cap = frame_cap;
    item.threshold = frame_threshold;
    for (int j = 0; j < 8; j++) begin
      item.pixels[j] = $urandom_range(1, 100) <= flux[row][segment][j];
      item.covered[j] = $urandom_range(1, 100) <= 92;
    end
    return item;
  endfunction

  // A beat of a pool row without its read command, or a read without its beat. The beat's estimate is only
  // defined with the row-valid bit clear, so that is the usual case. The row and segment they address are
  // read again later, where anything written back would show.
  task automatic unpaired(input bit block_end);
    segment_t none;
    segment_t item;
    int row;
    none.valid = 1'b0;
    row = pool[$urandom_range(0, POOL_ROWS - 1)];
    item = make_segment(row, $urandom_range(0, 3), $urandom_range(0, 3) == 0, 1'b0, block_end);
    item.paired = 1'b0;
    item.checked = !item.row_valid;
    item.report = $urandom_range(0, 3) != 0;
    if ($urandom_range(0, 1) == 0) begin
      while (cycle + 1 - last_issue < BEATS) begin
        step(1'b0, none);
      end
      step(1'b0, item);
    end else begin
      item.valid = 1'b0;
      while (cycle + 1 - last_read[item.segment] < 4) begin
        step(1'b0, none);
      end
      step(1'b1, item);
    end
  endtask

  // One frame over the row pool, starting at row offset, as the top sends it: the row-valid bit is sampled
  // at the first segment of a row and set when its last segment is issued.
  task automatic frame(input int rows, input int idle_percent);
    bit block_end;
    block_end = frame_count % 16 == 15;
    if (test == "long") begin
      frame_cap = 511;
      frame_threshold = 16'hffff;
    end else if ($urandom_range(0, 3) == 0) begin
      frame_cap = pick_cap();
      frame_threshold = pick_threshold();
    end
    if ($urandom_range(0, 9) == 0) begin
      int row = pool[$urandom_range(0, POOL_ROWS - 1)];
      flux[row][$urandom_range(0, 3)][$urandom_range(0, 7)] = pick_flux();
    end
    for (int i = 0; i < rows; i++) begin
      int row;
      bit row_valid;
      row = pool[(offset + i) % POOL_ROWS];
      row_valid = row_map[row];
      for (int s = 0; s < 4; s++) begin
        issue(make_segment(row, s, row_valid, i == 0 && s == 0, block_end), idle_percent);
        if (s == 3) begin
          row_map[row] = 1'b1;
        end
        if (test == "random" && $urandom_range(0, 24) == 0) begin
          unpaired(block_end);
        end
      end
    end
    frame_count++;
  endtask

  task automatic clear_map();
    for (int r = 0; r < 256; r++) begin
      row_map[r] = 1'b0;
    end
    frame_count = 0;
  endtask

  // The shift between frames moves the first row back by one or two rows now and then, so the last rows of a
  // frame are read again four to eight cycles later, or forward by any amount.
  task automatic next_offset();
    case ($urandom_range(0, 5))
      0: offset = (offset + POOL_ROWS - 1) % POOL_ROWS;
      1: offset = (offset + POOL_ROWS - 2) % POOL_ROWS;
      2: offset = $urandom_range(0, POOL_ROWS - 1);
      default: offset = offset;
    endcase
  endtask

  // A frame cut short and the next one started as after a clear, with no gap: reads of one triple can then
  // come closer than four cycles apart.
  task automatic short_frame();
    int cut;
    int row;
    bit row_valid;
    segment_t none;
    none.valid = 1'b0;
    cut = $urandom_range(1, 4 * POOL_ROWS - 1);
    for (int n = 0; n < cut; n++) begin
      if (n % 4 == 0) begin
        row = pool[(offset + n / 4) % POOL_ROWS];
        row_valid = row_map[row];
      end
      while (cycle + 1 - last_issue < BEATS) begin
        step(1'b0, none);
      end
      step(1'b1, make_segment(row, n % 4, row_valid, n == 0, 1'b0));
      if (n % 4 == 3) begin
        row_map[row] = 1'b1;
      end
    end
    clear_map();
    next_offset();
    for (int n = 0; n < 4 * POOL_ROWS; n++) begin
      if (n % 4 == 0) begin
        row = pool[(offset + n / 4) % POOL_ROWS];
        row_valid = row_map[row];
      end
      while (cycle + 1 - last_issue < BEATS) begin
        step(1'b0, none);
      end
      step(1'b1, make_segment(row, n % 4, row_valid, n == 0, 1'b0));
      if (n % 4 == 3) begin
        row_map[row] = 1'b1;
      end
    end
    frame_count = 1;
  endtask

  // Segments in any order and spacing with valid rows, right after a block end. The words are not checked,
  // but every written state must keep the invariants, and the frame after the clear must be exact.
  task automatic chaos(input int segments);
    segment_t none;
    none.valid = 1'b0;
    for (int n = 0; n < segments; n++) begin
      segment_t item;
      int row;
      row = pool[$urandom_range(0, POOL_ROWS - 1)];
      item = make_segment(row, $urandom_range(0, 3), row_map[row], 1'b0, 1'b0);
      item.checked = 1'b0;
      while (cycle + 1 - last_issue < BEATS) begin
        step(1'b0, none);
      end
      step(1'b1, item);
    end
    clear_map();
  endtask

  // SETTINGS BEFORE THE FIRST FRAME
  localparam int RESET_CAP = 511;
  localparam int RESET_THRESHOLD = 4096;
  localparam int RESET_PASSES = 512;

  // Finds the shortest window whose block-end test gives exactly the LLR asked for, and which covered frames
  // can build: the count before the last block must fit the length before it.
  function automatic bit find_window(input int llr, output int count, output int length, output int block);
    for (int l = 17; l < 450; l++) begin
      for (int k = 0; k <= 16; k++) begin
        for (int c = k; c <= l - 16 + k; c++) begin
          int test_llr;
          test_llr = term_table[k] + 16 * (log_table[l] - log_table[l - c]) - k * (log_table[c] - log_table[l - c]);
          if (test_llr == llr) begin
            count = c;
            length = l;
            block = k;
            return 1'b1;
          end
        end
      end
    end
    return 1'b0;
  endfunction

  // Segments after reset and before any seg_sof must use the reset cap and threshold, while cfg_cap and
  // cfg_threshold carry other values. Lanes 0 and 1 stay dark and bright and grow to the cap, so a lower cap
  // shows in L. Lanes 2 and 3 build windows whose last test gives exactly the threshold and one more, so any
  // other threshold turns one of them, and they are uncovered at the block ends before it to skip the tests.
  task automatic before_first_frame();
    int row;
    int next_cap;
    int next_threshold;
    int count [2];
    int length [2];
    int block [2];
    int last_block [2];
    row = pool[$urandom_range(0, POOL_ROWS - 1)];
    next_cap = frame_cap;
    next_threshold = frame_threshold;
    frame_cap = RESET_CAP;
    frame_threshold = RESET_THRESHOLD;
    for (int n = 0; n < 2; n++) begin
      if (!find_window(RESET_THRESHOLD + n, count[n], length[n], block[n])) begin
        fail($sformatf("no window gives an LLR of %0d", RESET_THRESHOLD + n));
      end
      last_block[n] = 16 * ((length[n] - 16 + 14) / 15);
    end
    for (int t = 0; t < RESET_PASSES; t++) begin
      for (int s = 0; s < 4; s++) begin
        segment_t item;
        item = make_segment(row, s, t > 0, 1'b0, t % 16 == 15);
        item.report = 1'b1;
        item.pixels[1:0] = 2'b10;
        item.covered[1:0] = 2'b11;
        for (int n = 0; n < 2; n++) begin
          int built;
          built = t - t / 16;
          if (t < last_block[n]) begin
            item.covered[2+n] = t % 16 != 15 && built < length[n] - 16;
            item.pixels[2+n] = t % 16 != 15 && built < count[n] - block[n];
          end else begin
            item.covered[2+n] = 1'b1;
            item.pixels[2+n] = t - last_block[n] < block[n];
          end
        end
        issue(item, 0);
      end
    end
    row_map[row] = 1'b1;
    frame_cap = next_cap;
    frame_threshold = next_threshold;
  endtask

  // Reset in mid-traffic: words in flight are lost, inputs in reset are ignored, and a read comes in the first
  // cycle that the bank allows.
  task automatic reset_in_traffic();
    segment_t none;
    none.valid = 1'b0;
    @(negedge clk);
    rst_n = 1'b0;
    beat_queue.delete();
    expected.delete();
    for (int i = 0; i < 4; i++) begin
      seg_rd = 1'($urandom);
      seg_rd_row = 8'($urandom);
      seg_rd_seg = 2'($urandom);
      seg_valid = 1'($urandom);
      seg_pix = 8'($urandom);
      seg_report = 1'($urandom);
      seg_sof = 1'($urandom);
      @(negedge clk);
      if (i >= 1 && est_valid) begin
        fail("estimate word during reset");
      end
    end
    rst_n = 1'b1;
    seg_rd = 1'b0;
    seg_valid = 1'b0;
    clear_map();
    frame_cap = pick_cap();
    frame_threshold = pick_threshold();
    last_read = '{-100, -100, -100, -100};
    last_issue = -100;
    step(1'b0, none);
    before_first_frame();
  endtask

  // MAIN

  initial begin
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("test=%s", test));
    void'($value$plusargs("frames=%d", frames));
    void'($urandom(seed));
    for (int i = 0; i < POOL_ROWS; i++) begin
      pool[i] = (i * 41 + 7 + seed) % 256;
    end
    for (int r = 0; r < 256; r++) begin
      for (int s = 0; s < 4; s++) begin
        for (int j = 0; j < 8; j++) begin
          flux[r][s][j] = pick_flux();
        end
      end
    end
    clear_map();

    // Seven cycles of reset start the bank's invariant assertions.
    repeat (10) @(negedge clk);
    rst_n = 1'b1;
    @(negedge clk);
    before_first_frame();

    for (int f = 0; f < frames; f++) begin
      int rows;
      int idle_percent;
      rows = POOL_ROWS;
      idle_percent = $urandom_range(0, 3) == 0 ? $urandom_range(0, 40) : 0;
      if (test == "random" && f % 200 == 150) begin
        reset_in_traffic();
      end else if (test == "random" && $urandom_range(0, 60) == 0) begin
        short_frame();
      end else if (test == "random" && frame_count % 16 == 0 && $urandom_range(0, 30) == 0) begin
        chaos($urandom_range(4, 16));
      end else begin
        if (test != "long" && $urandom_range(0, 150) == 0) begin
          clear_map();
        end
        frame(rows, idle_percent);
      end
      next_offset();
    end
    idle(20);

    $display("bank bench: %0d words, %0d checked, %0d tests, %0d restarts, %0d halved, %0d full scale", words,
             checked_words, tests, restarts, halvings, full_scale);
    $display("rows read again 1 to 8 cycles later: %0d %0d %0d %0d %0d %0d %0d %0d", rereads[1], rereads[2],
             rereads[3], rereads[4], rereads[5], rereads[6], rereads[7], rereads[8]);
    $display("unpaired: %0d beats, %0d of their words checked, %0d reads, %0d read back", unpaired_beats,
             unpaired_words, unpaired_reads, unpaired_read_back);
    if (test == "random" && (unpaired_words == 0 || unpaired_reads == 0 || unpaired_read_back == 0)) begin
      fail("no unpaired beat or read was checked");
    end
    if (errors == 0 && expected.size() == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors, %0d words outstanding", errors, expected.size());
      $error("%0d errors", errors);
    end
    $finish;
  end

endmodule
