// Watch on the chip enable of every SRAM macro during scan shift.
`timescale 1ns / 1ps
module scan_sram_watch (
  input logic clk,
  input logic ce_in
);

  int clock_edges = 0;
  int enabled_edges = 0;

  always @(posedge clk) begin
    clock_edges++;
    if (ce_in !== 1'b0)
      enabled_edges++;
  end

  final
    $display("scan sram %m clock_edges %0d enabled_edges %0d", clock_edges, enabled_edges);

endmodule

bind fakeram_256x64 scan_sram_watch u_scan_sram_watch (
  .clk(clk),
  .ce_in(ce_in)
);
