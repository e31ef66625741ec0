// Smoke testbench of the top with an echoing bank stand-in.
module top_smoke_tb;
  import pce_pkg::*;

  localparam int LATENCY = 15;

  typedef struct {
    logic rsp;
    logic sof;
    logic [167:0] data;
    longint cycle;                          // expected cycle at the east pins, -1 until known
    longint pin;                            // cycle of the segment at the west pins
    int bank;
  } expect_t;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic in_valid = 1'b0;
  logic in_sof = 1'b0;
  logic in_sol = 1'b0;
  logic in_pkt = 1'b0;
  logic [63:0] in_data = '0;
  logic est_valid;
  logic est_sof;
  logic est_rsp;
  logic [167:0] est_data;
  logic [255:0] ts_south = '0;
  logic [255:0] ts_north;
  logic [31:0] scan_out;

  real period_ns = 1.0;
  longint cycle = 0;
  int errors = 0;
  int checked_words = 0;
  int checked_responses = 0;
  int latency_seen [BANKS];

  // reference state
  expect_t expected [longint];
  longint head = 0;
  longint tail = 0;
  longint row_entry [ROW_SEGMENTS];
  bit resync = 0;
  bit real_bank = 0;                        // the banks compute estimates, so only their timing is checked
  bit quiet = 0;
  logic [63:0] frame_data [FRAME_SEGMENTS];
  bit row_map [ROWS];
  int next_dx = 0;
  int next_dy = 0;
  int frame_dx = 0;
  int frame_dy = 0;
  int cap = CAP_MAX;
  int threshold = THRESHOLD_RESET;
  int frame_cap = 0;
  bit clear_request = 0;
  bit restart_pending = 0;
  int frame_count = 0;
  int frame_index = 0;
  int error_flags = 0;
  bit row_sampled = 0;
  logic [255:0] ts_history [4];

  pce_top dut (
    .clk(clk),
    .rst_n(rst_n),
    .in_valid(in_valid),
    .in_sof(in_sof),
    .in_sol(in_sol),
    .in_pkt(in_pkt),
    .in_data(in_data),
    .est_valid(est_valid),
    .est_sof(est_sof),
    .est_rsp(est_rsp),
    .est_data(est_data),
    .ts_south(ts_south),
    .ts_north(ts_north),
    .scan_en(1'b0),
    .scan_in('0),
    .scan_out(scan_out)
  );

  initial begin
    if ($value$plusargs("period_ns=%f", period_ns)) begin
    end
    real_bank = $test$plusargs("real_bank");
    forever begin
      #(period_ns / 2.0) clk = ~clk;
    end
  end

  logic reset_seen = 1'b0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    reset_seen <= !rst_n;
  end

  function automatic void fail(string text);
    errors++;
    $display("BENCH FAIL cycle %0d: %s", cycle, text);
  endfunction

  function automatic void push(logic rsp, logic sof, logic [167:0] data, longint when, int bank = -1);
    expected[tail] = '{rsp, sof, data, when, cycle, bank};
    tail++;
  endfunction

  // OUTPUT CHECK
  always @(negedge clk) begin
    ts_history[0] <= ts_south;
    ts_history[1] <= ts_history[0];
    ts_history[2] <= ts_history[1];
    if (cycle > 4 && ts_north !== ts_history[2]) begin
      fail("timestamp bus is not three cycles late");
    end
    if (reset_seen && est_valid !== 1'b0) begin
      fail("est_valid during reset");
    end
    if (est_valid === 1'b1) begin
      if (quiet) begin
        fail("estimate word before any accepted word");
      end else if (resync && !est_sof) begin
        // words after a short frame are unspecified up to the next frame start
      end else if (head == tail) begin
        fail("unexpected output word");
      end else begin
        expect_t e;
        resync = 0;
        e = expected[head];
        expected.delete(head);
        head++;
        if (est_rsp !== e.rsp || est_sof !== e.sof || (est_data !== e.data && (e.rsp || !real_bank))) begin
          fail($sformatf("word %0d: got rsp %b sof %b data %h, expected rsp %b sof %b data %h",
                         head - 1, est_rsp, est_sof, est_data, e.rsp, e.sof, e.data));
        end
        if (e.cycle >= 0 && cycle != e.cycle) begin
          fail($sformatf("word %0d at cycle %0d, expected %0d", head - 1, cycle, e.cycle));
        end
        if (e.bank >= 0 && e.cycle == e.pin + LATENCY) begin
          latency_seen[e.bank] = int'(cycle - e.pin);
        end
        if (e.rsp) begin
          checked_responses++;
        end else begin
          checked_words++;
        end
      end
    end
  end

  // DRIVERS
  task automatic drive(logic valid, logic sof, logic sol, logic pkt, logic [63:0] data);
    @(negedge clk);
    in_valid = valid;
    in_sof = sof;
    in_sol = sol;
    in_pkt = pkt;
    in_data = data;
  endtask

  task automatic idle(int count);
    repeat (count) begin
      drive(1'b0, 1'b0, 1'b0, 1'b0, $urandom);
    end
  endtask

  // Packets are taken by the top only between frames, which the callers ensure.
  task automatic send_write(int address, int value);
    drive(1'b1, 1'b0, 1'b0, 1'b1, {4'(OP_WRITE), 4'd0, 8'(address), 32'd0, 16'(value)});
    case (address)
      ADDR_CAP: cap = value > CAP_MAX ? CAP_MAX : (value < CAP_MIN ? CAP_MIN : value);
      ADDR_THRESHOLD: threshold = value & 16'hffff;
      ADDR_CONTROL: clear_request = value & 1;
      ADDR_ERRORS: error_flags = error_flags & ~value;
      default: ;
    endcase
  endtask

  task automatic send_read(int address);
    int value;
    case (address)
      ADDR_CAP: value = cap;
      ADDR_THRESHOLD: value = threshold;
      ADDR_CONTROL: value = clear_request;
      ADDR_ERRORS: value = error_flags;
      ADDR_FRAME_COUNT: value = frame_count;
      ADDR_SHIFT: value = ((next_dy & 127) << 7) | (next_dx & 127);
      default: value = 0;
    endcase
    drive(1'b1, 1'b0, 1'b0, 1'b1, {4'(OP_READ), 4'd0, 8'(address), 48'd0});
    push(1'b1, 1'b0, {144'd0, 8'(address), 16'(value)}, cycle + LATENCY);
  endtask

  task automatic send_shift(int dx, int dy);
    drive(1'b1, 1'b0, 1'b0, 1'b1, {4'(OP_SHIFT), 46'd0, 7'(dy), 7'(dx)});
    next_dx = dx;
    next_dy = dy;
  endtask

  task automatic send_bad_opcode();
    drive(1'b1, 1'b0, 1'b0, 1'b1, {4'h7, 60'd0});
    error_flags |= 1 << ERR_BAD_OPCODE;
  endtask

  // Expected echo of the stand-in bank for stabilized segment s of sensor row r.
  function automatic int reporting_bank(int r, int s);
    return (4 * ((r + frame_dy) & 255) + s + frame_index) & 7;
  endfunction

  function automatic logic [167:0] echo(int r, int s);
    logic [167:0] word = '0;
    int y = (r + frame_dy) & 255;
    int bank = reporting_bank(r, s);
    bit row_covered = (r + frame_dy >= 0) && (r + frame_dy <= 255);
    for (int j = 0; j < 8; j++) begin
      int xs = 64 * s + 8 * j + bank - frame_dx;
      bit covered = row_covered && xs >= 0 && xs <= 255;
      word[21*j + 0] = covered ? frame_data[4 * r + xs / 64][xs % 64] : 1'b0;
      word[21*j + 1] = covered;
      word[21*j + 2] = row_sampled;
      word[21*j + 3] = (r == 0 && s == 0);
      word[21*j + 4] = (frame_index % 16) == 15;
      word[21*j + 5 +: 2] = 2'(s);
      word[21*j + 7 +: 8] = 8'(y);
      word[21*j + 15 +: 6] = 6'(frame_cap);
    end
    return word;
  endfunction

  // One frame of `segments` segments; idle_pct is the chance of an idle cycle before a segment.
  task automatic send_frame(int segments, int idle_pct, bit misplace_marker = 0);
    for (int k = 0; k < FRAME_SEGMENTS; k++) begin
      frame_data[k] = {$urandom, $urandom};
    end
    for (int k = 0; k < segments; k++) begin
      int r = k / 4;
      int s = k % 4;
      int y;
      bit sol = (s == 0);
      if (k > 0 && ($urandom % 100) < idle_pct) begin
        idle(1 + $urandom % 3);
      end
      if (k == 0) begin
        if (restart_pending || clear_request) begin
          frame_index = 0;
          foreach (row_map[i]) row_map[i] = 0;
        end else begin
          frame_index = frame_count;
        end
        frame_count = (frame_index + 1) & 16'hffff;
        restart_pending = 0;
        clear_request = 0;
        frame_dx = next_dx;
        frame_dy = next_dy;
        frame_cap = cap & 63;
      end
      if (misplace_marker && k == 5) begin
        sol = 1;
        error_flags |= 1 << ERR_ROW_MARKER;
        drive(1'b1, 1'b0, 1'b0, 1'b1, {4'(OP_READ), 4'd0, 8'(ADDR_CAP), 48'd0});
        error_flags |= 1 << ERR_PKT_IN_FRAME;
      end
      drive(1'b1, k == 0, sol, 1'b0, frame_data[k]);
      y = (r + frame_dy) & 255;
      if (s > 0 && row_entry[s-1] >= 0) begin
        expected[row_entry[s-1]].cycle = cycle + LATENCY - 1;
      end
      if (s == 0) begin
        row_sampled = row_map[y];
      end
      push(1'b0, (k == 0), echo(r, s), s == 3 ? cycle + LATENCY : -1, reporting_bank(r, s));
      row_entry[s] = tail - 1;
      if (s == 3) begin
        row_map[y] = 1;
      end
    end
    if (segments < FRAME_SEGMENTS) begin
      restart_pending = 1;
      error_flags |= 1 << ERR_SHORT_FRAME;
    end
  endtask

  task automatic expect_short_frame_end();
    // the aborted frame's words are unspecified, so they leave the reference
    while (tail > head && !expected[tail-1].sof) begin
      tail--;
      expected.delete(tail);
    end
    if (tail > head) begin
      tail--;
      expected.delete(tail);
    end
    resync = 1;
  endtask

  task automatic apply_reset(int cycles);
    drive(in_valid, in_sof, in_sol, in_pkt, in_data);
    rst_n = 1'b0;
    repeat (cycles) begin
      drive(1'b1, 1'b0, 1'b0, 1'b0, $urandom);
    end
    expected.delete();
    head = 0;
    tail = 0;
    resync = 0;
    next_dx = 0;
    next_dy = 0;
    cap = CAP_MAX;
    threshold = THRESHOLD_RESET;
    clear_request = 0;
    restart_pending = 0;
    frame_count = 0;
    error_flags = 0;
    foreach (row_map[i]) row_map[i] = 0;
    // rst_n rises just after edge E0; the words at E0 + 1 and E0 + 2 are ignored
    @(posedge clk);
    #(period_ns / 10.0);
    rst_n = 1'b1;
    quiet = 1;
    drive(1'b1, 1'b1, 1'b1, 1'b0, $urandom);
    drive(1'b1, 1'b0, 1'b0, 1'b1, {4'(OP_READ), 4'd0, 8'(ADDR_CAP), 48'd0});
    quiet = 0;
  endtask

  // SEQUENCE
  initial begin
    longint watchdog;
    foreach (row_entry[i]) row_entry[i] = -1;
    foreach (latency_seen[i]) latency_seen[i] = 0;
    repeat (3) @(negedge clk);
    apply_reset(4);

    // first accepted word is a packet
    send_read(ADDR_CAP);
    send_write(ADDR_CAP, 5);
    send_read(ADDR_CAP);
    send_write(ADDR_CAP, 1000);
    send_read(ADDR_CAP);
    send_write(ADDR_CAP, 200);
    send_write(ADDR_THRESHOLD, 16'h1234);
    send_read(ADDR_THRESHOLD);
    send_read(8'h77);
    send_bad_opcode();
    send_read(ADDR_ERRORS);
    send_write(ADDR_ERRORS, 1 << ERR_BAD_OPCODE);
    send_read(ADDR_ERRORS);
    idle(3);

    // back-to-back frames with shifts and a response between them
    // bank 0 reports the last segment of a row only in frames 1 and 5, which get the negative shifts
    send_frame(FRAME_SEGMENTS, 0);
    send_shift(-64, 63);
    send_read(ADDR_SHIFT);
    send_frame(FRAME_SEGMENTS, 20);
    send_read(ADDR_FRAME_COUNT);
    send_shift(5, -3);
    send_frame(FRAME_SEGMENTS, 0);
    send_frame(FRAME_SEGMENTS, 0);
    send_shift(63, -64);
    send_frame(FRAME_SEGMENTS, 5);

    // dy decreasing by one keeps the rows of the previous frame
    send_shift(-1, 10);
    send_frame(FRAME_SEGMENTS, 0);
    send_shift(9, 9);
    send_frame(FRAME_SEGMENTS, 0);

    // malformed input
    send_frame(600, 0, 1);
    expect_short_frame_end();
    send_frame(FRAME_SEGMENTS, 0);
    drive(1'b1, 1'b0, 1'b0, 1'b0, $urandom);
    error_flags |= 1 << ERR_LONG_FRAME;
    restart_pending = 1;
    send_read(ADDR_ERRORS);
    send_write(ADDR_ERRORS, 5'h1f);
    send_frame(FRAME_SEGMENTS, 0);
    send_write(ADDR_CONTROL, 1);
    send_read(ADDR_CONTROL);
    send_frame(FRAME_SEGMENTS, 0);
    send_read(ADDR_FRAME_COUNT);
    idle(30);

    // reset in mid-traffic, then a frame in the first accepted cycle
    fork
      send_frame(FRAME_SEGMENTS, 0);
    join_none
    repeat (300) @(negedge clk);
    disable fork;
    apply_reset(3);
    send_frame(FRAME_SEGMENTS, 0);
    send_frame(FRAME_SEGMENTS, 0);
    idle(40);

    if (head != tail) begin
      fail($sformatf("%0d expected words never came", tail - head));
    end
    $display("checked %0d estimate words and %0d responses", checked_words, checked_responses);
    for (int b = 0; b < BANKS; b++) begin
      $display("bank %0d latency %0d cycles", b, latency_seen[b]);
      if (latency_seen[b] != LATENCY) begin
        fail($sformatf("bank %0d latency %0d", b, latency_seen[b]));
      end
    end
    if (errors == 0 && checked_words > 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

  initial begin
    #(period_ns * 200000);
    $display("BENCH FAIL watchdog");
    $finish;
  end

endmodule
