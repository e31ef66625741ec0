module slvt_heavy (a, y);
  input a;
  output y;
  wire [7:0] n;
  INVx2_ASAP7_75t_SL u_cell0 (.A(a), .Y(n[0]));
  BUFx2_ASAP7_75t_SL u_cell1 (.A(n[0]), .Y(n[1]));
  INVx2_ASAP7_75t_SL u_cell2 (.A(n[1]), .Y(n[2]));
  INVx2_ASAP7_75t_R u_cell3 (.A(n[2]), .Y(n[3]));
  BUFx2_ASAP7_75t_R u_cell4 (.A(n[3]), .Y(n[4]));
  INVx2_ASAP7_75t_R u_cell5 (.A(n[4]), .Y(n[5]));
  INVx2_ASAP7_75t_R u_cell6 (.A(n[5]), .Y(n[6]));
  BUFx2_ASAP7_75t_L u_cell7 (.A(n[6]), .Y(y));
endmodule
