// Reset synchronizer whose output flop is cleared by rst_n and feeds a port register directly.
module pce_top (
  input  clk,
  input  rst_n,
  input  in_valid,
  output est_valid
);

  wire meta_qn;
  wire meta_n;
  wire sync_qn;
  wire reset_n;
  wire valid_d;
  wire valid_qn;
  wire one;

  TIEHIx1_ASAP7_75t_R tie (.H(one));
  DFFASRHQNx1_ASAP7_75t_R \u_reset_sync.meta_n (.CLK(clk), .D(one), .RESETN(rst_n), .SETN(one), .QN(meta_qn));
  INVx1_ASAP7_75t_R meta_inv (.A(meta_qn), .Y(meta_n));
  DFFASRHQNx1_ASAP7_75t_R \u_reset_sync.reset_n (.CLK(clk), .D(meta_n), .RESETN(rst_n), .SETN(one), .QN(sync_qn));
  INVx1_ASAP7_75t_R sync_inv (.A(sync_qn), .Y(reset_n));
  AND2x2_ASAP7_75t_R gate (.A(reset_n), .B(in_valid), .Y(valid_d));
  DFFHQNx1_ASAP7_75t_R \u_output.est_valid (.CLK(clk), .D(valid_d), .QN(valid_qn));
  INVx1_ASAP7_75t_R out_inv (.A(valid_qn), .Y(est_valid));

endmodule
