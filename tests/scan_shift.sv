// Shift-mode driver that clocks a known pattern into every scan chain and records what leaves.
`timescale 1ns / 1ps
module scan_shift #(
  parameter int CHAINS = 4
) (
  output logic clk,
  output logic scan_en,
  output logic [CHAINS-1:0] scan_in,
  input  logic [CHAINS-1:0] scan_out
);

  real period_ns;
  int cycles;

  initial begin
    period_ns = 5.0;
    void'($value$plusargs("period_ns=%f", period_ns));
    clk = 1'b0;
    forever begin
      #(period_ns / 2.0) clk = 1'b1;
      #(period_ns / 2.0) clk = 1'b0;
    end
  end

  // PATTERN
  // Each chain gets its own stream from a private xorshift generator, so the run is the same in every simulator.
  bit [63:0] random_state[CHAINS];

  function automatic bit next_bit(int chain);
    random_state[chain] ^= random_state[chain] << 13;
    random_state[chain] ^= random_state[chain] >> 7;
    random_state[chain] ^= random_state[chain] << 17;
    return random_state[chain][40];
  endfunction

  // SHIFT
  // scan_out is recorded at the falling edge, before scan_in changes, so a chain of L flops shows the bit
  // driven in cycle t at cycle t + L.
  logic [CHAINS-1:0] driven[$];
  logic [CHAINS-1:0] seen[$];

  initial begin
    cycles = 2048;
    void'($value$plusargs("shift_cycles=%d", cycles));
    scan_en = 1'b1;
    scan_in = '0;
    for (int chain = 0; chain < CHAINS; chain++)
      random_state[chain] = 64'h2545_f491_4f6c_dd1d ^ (64'(chain + 1) * 64'h9e37_79b9_7f4a_7c15);

    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge clk);
      seen.push_back(scan_out);
      for (int chain = 0; chain < CHAINS; chain++)
        scan_in[chain] = next_bit(chain);
      driven.push_back(scan_in);
    end

    $display("scan shift: %0d chains, %0d cycles at %0.1f ns", CHAINS, cycles, period_ns);
    for (int chain = 0; chain < CHAINS; chain++) begin
      $write("scan chain %0d in ", chain);
      foreach (driven[cycle])
        $write("%b", driven[cycle][chain]);
      $write("\nscan chain %0d out ", chain);
      foreach (seen[cycle])
        $write("%b", seen[cycle][chain]);
      $write("\n");
    end
    $display("scan shift done");
    $finish;
  end

endmodule
