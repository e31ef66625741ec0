module cells_ten ();
  INVx2_ASAP7_75t_R u_part0 ();
  INVx2_ASAP7_75t_R u_part1 ();
  INVx2_ASAP7_75t_R u_part2 ();
  INVx2_ASAP7_75t_R u_part3 ();
  INVx2_ASAP7_75t_R u_part4 ();
  INVx2_ASAP7_75t_R u_part5 ();
  INVx2_ASAP7_75t_R u_part6 ();
  INVx2_ASAP7_75t_R u_part7 ();
  INVx2_ASAP7_75t_R u_part8 ();
  INVx2_ASAP7_75t_R u_part9 ();
endmodule

module cells_hundred ();
  cells_ten u_part0 ();
  cells_ten u_part1 ();
  cells_ten u_part2 ();
  cells_ten u_part3 ();
  cells_ten u_part4 ();
  cells_ten u_part5 ();
  cells_ten u_part6 ();
  cells_ten u_part7 ();
  cells_ten u_part8 ();
  cells_ten u_part9 ();
endmodule

module cells_thousand ();
  cells_hundred u_part0 ();
  cells_hundred u_part1 ();
  cells_hundred u_part2 ();
  cells_hundred u_part3 ();
  cells_hundred u_part4 ();
  cells_hundred u_part5 ();
  cells_hundred u_part6 ();
  cells_hundred u_part7 ();
  cells_hundred u_part8 ();
  cells_hundred u_part9 ();
endmodule

module cells_ten_thousand ();
  cells_thousand u_part0 ();
  cells_thousand u_part1 ();
  cells_thousand u_part2 ();
  cells_thousand u_part3 ();
  cells_thousand u_part4 ();
  cells_thousand u_part5 ();
  cells_thousand u_part6 ();
  cells_thousand u_part7 ();
  cells_thousand u_part8 ();
  cells_thousand u_part9 ();
endmodule

module pce_bank ();
  cells_ten_thousand u_part0 ();
  cells_ten_thousand u_part1 ();
  cells_ten_thousand u_part2 ();
  cells_ten_thousand u_part3 ();
  cells_ten_thousand u_part4 ();
  cells_ten_thousand u_part5 ();
endmodule

