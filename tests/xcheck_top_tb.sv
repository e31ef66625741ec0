// Four-state check that the top's control outputs are known in every cycle after reset.
`timescale 1ns / 1ps
module xcheck_top_tb;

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
  logic in_valid;
  logic in_sof;
  logic in_sol;
  logic in_pkt;
  logic [63:0] in_data;
  logic est_valid;
  logic est_sof;
  logic est_rsp;
  logic [167:0] est_data;
  logic [255:0] ts_south;
  logic [255:0] ts_north;
  logic scan_en;
  logic [31:0] scan_in;
  logic [31:0] scan_out;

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
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // STIMULUS
  typedef struct packed {
    logic valid;
    logic sof;
    logic sol;
    logic pkt;
    logic [63:0] data;
  } word_t;

  word_t words[$];
  bit [63:0] random_state = 64'h6a09_e667_f3bc_c908;

  function automatic bit [31:0] random32();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 7;
    random_state ^= random_state << 17;
    return random_state[63:32];
  endfunction

  function automatic void add_word(bit valid, bit sof, bit sol, bit pkt, bit [63:0] data);
    word_t word;
    word.valid = valid;
    word.sof = sof;
    word.sol = sol;
    word.pkt = pkt;
    word.data = data;
    words.push_back(word);
  endfunction

  function automatic void add_packet(bit [3:0] opcode, bit [7:0] address, bit [15:0] value);
    add_word(1'b1, 1'b0, 1'b0, 1'b1, {opcode, 4'd0, address, 32'd0, value});
  endfunction

  function automatic void add_frame(int segments, int idle_percent);
    for (int position = 0; position < segments; position++) begin
      if (int'(random32() % 100) < idle_percent)
        add_word(1'b0, random32() % 2, random32() % 2, random32() % 2, {random32(), random32()});
      add_word(1'b1, position == 0, position % 4 == 0, 1'b0, {random32(), random32()});
    end
  endfunction

  // The words sampled at the two edges after rst_n rises are ignored by the specification, so they carry
  // junk. A short frame then leaves the output stream unspecified up to the next est_sof, but never unknown.
  initial begin
    add_word(1'b1, 1'b1, 1'b1, 1'b1, {random32(), random32()});
    add_word(1'b1, 1'b0, 1'b1, 1'b0, {random32(), random32()});
    for (int address = 0; address < 6; address++)
      add_packet(4'h3, 8'(address), 16'd0);
    add_packet(4'h1, 8'd0, 16'({7'(-3), 7'(5)}));
    add_packet(4'h2, 8'h00, 16'd100);
    add_frame(1024, 5);
    add_packet(4'h3, 8'h04, 16'd0);
    add_frame(300, 0);
    add_frame(1024, 0);
    add_packet(4'h3, 8'h03, 16'd0);
    repeat (40)
      add_word(1'b0, 1'b0, 1'b0, 1'b0, 64'd0);
  end

  // CHECK
  int failures;

  task automatic check_known(string name, logic value, int cycle, ref int known, ref int ones, ref int first_unknown);
    if ($isunknown(value)) begin
      if (first_unknown < 0) begin
        first_unknown = cycle;
        $display("unknown %s = %b at cycle %0d after reset", name, value, cycle);
      end
    end else begin
      known++;
      ones += value;
    end
  endtask

  task automatic report(string name, int cycles, int known, int ones, int first_unknown);
    if (first_unknown >= 0) begin
      $display("FAIL xcheck_%s unknown_from_cycle_%0d,%0d/%0d_cycles_known", name, first_unknown, known, cycles);
      failures++;
    end else if (ones == 0) begin
      $display("FAIL xcheck_%s never_1_in_%0d_cycles", name, cycles);
      failures++;
    end else begin
      $display("PASS xcheck_%s %0d/%0d_cycles_known,%0d_ones", name, known, cycles, ones);
    end
  endtask

  initial begin
    int cycles;
    int known[3];
    int ones[3];
    int first_unknown[3];

    // Power-up and reset with every input unknown
    rst_n = 1'b0;
    {in_valid, in_sof, in_sol, in_pkt} = 'x;
    in_data = 'x;
    ts_south = 'x;
    scan_en = 1'b0;
    scan_in = 'x;
    failures = 0;
    for (int i = 0; i < 3; i++) begin
      known[i] = 0;
      ones[i] = 0;
      first_unknown[i] = -1;
    end
    repeat (16)
      @(negedge clk);

    // Reset ends: rst_n is sampled high at the next edge, and every later cycle is judged.
    rst_n = 1'b1;
    cycles = 0;
    foreach (words[index]) begin
      {in_valid, in_sof, in_sol, in_pkt, in_data} = words[index];
      ts_south = {8{random32()}};
      @(negedge clk);
      check_known("est_valid", est_valid, cycles, known[0], ones[0], first_unknown[0]);
      check_known("est_sof", est_sof, cycles, known[1], ones[1], first_unknown[1]);
      check_known("est_rsp", est_rsp, cycles, known[2], ones[2], first_unknown[2]);
      cycles++;
    end

    report("est_valid", cycles, known[0], ones[0], first_unknown[0]);
    report("est_sof", cycles, known[1], ones[1], first_unknown[1]);
    report("est_rsp", cycles, known[2], ones[2], first_unknown[2]);
    $display("%0d passed, %0d failed", 3 - failures, failures);
    if (failures > 0)
      $error("%0d control outputs unknown or never asserted after reset", failures);
    $finish;
  end

endmodule
