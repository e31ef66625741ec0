// Direct test of the SRAM model's write, read and idle behaviour.
module sram_model_tb;

  logic clk = 1'b0;
  logic ce_in = 1'b0;
  logic we_in = 1'b0;
  logic [7:0] addr_in = '0;
  logic [63:0] wd_in = '0;
  logic [63:0] rd_out;
  int errors = 0;

  fakeram_256x64 dut (
    .rd_out(rd_out),
    .addr_in(addr_in),
    .we_in(we_in),
    .wd_in(wd_in),
    .clk(clk),
    .ce_in(ce_in)
  );

  always #5 clk = !clk;

  task automatic cycle(input logic enable, input logic write, input logic [7:0] address, input logic [63:0] data);
    @(negedge clk);
    ce_in = enable;
    we_in = write;
    addr_in = address;
    wd_in = data;
    @(posedge clk);
    #1;
  endtask

  task automatic expect_word(input logic [63:0] expected, input string what);
    if (rd_out !== expected) begin
      $display("BENCH FAIL %s: read %h, expected %h", what, rd_out, expected);
      errors++;
    end
  endtask

  initial begin
    // WRITE THEN READ
    cycle(1'b1, 1'b1, 8'd3, 64'h0000_0000_0000_0001);
    cycle(1'b1, 1'b1, 8'd3, 64'h0000_0000_0000_0002);
    cycle(1'b1, 1'b0, 8'd3, 64'hffff_ffff_ffff_ffff);
    expect_word(64'h0000_0000_0000_0002, "overwrite, not OR");

    // WRITE CYCLE RETURNS THE OLD WORD
    cycle(1'b1, 1'b1, 8'd3, 64'h1234_5678_9abc_def0);
    expect_word(64'h0000_0000_0000_0002, "old word on a write cycle");
    cycle(1'b1, 1'b0, 8'd3, '0);
    expect_word(64'h1234_5678_9abc_def0, "read after write");

    // IDLE HOLDS THE READ DATA
    cycle(1'b1, 1'b1, 8'd200, 64'ha5a5_a5a5_5a5a_5a5a);
    cycle(1'b1, 1'b0, 8'd3, '0);
    cycle(1'b0, 1'b1, 8'd200, 64'hdead_beef_dead_beef);
    expect_word(64'h1234_5678_9abc_def0, "held while idle");
    cycle(1'b0, 1'b0, 8'd7, '0);
    expect_word(64'h1234_5678_9abc_def0, "held over two idle cycles");
    cycle(1'b1, 1'b0, 8'd200, '0);
    expect_word(64'ha5a5_a5a5_5a5a_5a5a, "no write while idle");

    // EVERY ADDRESS
    for (int a = 0; a < 256; a++) begin
      cycle(1'b1, 1'b1, 8'(a), {8{8'(a ^ 8'h5a)}});
    end
    for (int a = 0; a < 256; a++) begin
      cycle(1'b1, 1'b0, 8'(a), '0);
      expect_word({8{8'(a ^ 8'h5a)}}, "address sweep");
    end

    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors", errors);
    end
    $finish;
  end

endmodule
