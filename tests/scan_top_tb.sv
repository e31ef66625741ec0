// Scan shift testbench of the top-level netlist with the banks' netlists.
`timescale 1ns / 1ps
module scan_top_tb;

  logic clk;
  logic scan_en;
  logic [31:0] scan_in;
  logic [31:0] scan_out;
  logic est_valid;
  logic est_sof;
  logic est_rsp;
  logic [167:0] est_data;
  logic [255:0] ts_north;

  scan_shift #(.CHAINS(32)) u_shift (
    .clk(clk),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Functional inputs are held, because shift mode ignores them.
  pce_top dut (
    .clk(clk),
    .rst_n(1'b1),
    .in_valid(1'b0),
    .in_sof(1'b0),
    .in_sol(1'b0),
    .in_pkt(1'b0),
    .in_data(64'd0),
    .est_valid(est_valid),
    .est_sof(est_sof),
    .est_rsp(est_rsp),
    .est_data(est_data),
    .ts_south(256'd0),
    .ts_north(ts_north),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

endmodule
