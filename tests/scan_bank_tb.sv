// Scan shift testbench of the bank partition netlist.
`timescale 1ns / 1ps
module scan_bank_tb;

  logic clk;
  logic scan_en;
  logic [3:0] scan_in;
  logic [3:0] scan_out;
  logic est_valid;
  logic [167:0] est_data;

  scan_shift #(.CHAINS(4)) u_shift (
    .clk(clk),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Functional inputs are held, because shift mode ignores them.
  pce_bank dut (
    .clk(clk),
    .rst_n(1'b1),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .seg_rd(1'b0),
    .seg_rd_row(8'd0),
    .seg_rd_seg(2'd0),
    .seg_valid(1'b0),
    .seg_pix(8'd0),
    .seg_cov(8'd0),
    .seg_row_valid(1'b0),
    .seg_sof(1'b0),
    .seg_blk_end(1'b0),
    .seg_report(1'b0),
    .cfg_cap(9'd0),
    .cfg_threshold(16'd0),
    .est_valid(est_valid),
    .est_data(est_data)
  );

endmodule
