// Register stage of the timestamp pass-through bus.
module pce_ts_station (
  input  logic clk,
  input  logic [255:0] ts_in,
  output logic [255:0] ts_out
);

  always_ff @(posedge clk) begin
    ts_out <= ts_in;
  end

endmodule
