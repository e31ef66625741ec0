// SRAM triple of one segment with its read data register and write buffer.
module pce_triple
  import pce_pkg::*;
#(
  parameter int ROW_BITS = $clog2(ROWS),
  parameter int PARTS = LANE_BEATS,
  parameter int PART_BITS = LANES * STATE_BITS
) (
  input  logic clk,
  input  logic reset_n,
  input  logic scan_en,

  // COMMAND STAGE
  input  logic read,
  input  logic [ROW_BITS-1:0] read_row,

  // DATA STAGE
  input  logic capture,
  input  logic [ROW_BITS-1:0] capture_row,
  input  logic recent_hit,
  output logic [PARTS*PART_BITS-1:0] read_word,

  // RESULT STAGE
  input  logic [PARTS-1:0] write_load,
  input  logic [ROW_BITS-1:0] write_row,
  input  logic [PART_BITS-1:0] result_word
);

  localparam int WORD_BITS = PARTS * PART_BITS;
  localparam int SRAM_BITS = 64;
  localparam int SRAMS = WORD_BITS / SRAM_BITS;

  // WRITE BUFFER
  logic [PARTS-1:0] buffer_clk;
  logic [WORD_BITS-1:0] buffer_word;
  logic [ROW_BITS-1:0] buffer_row;
  logic buffer_pending;
  logic write;

  for (genvar p = 0; p < PARTS; p++) begin : g_part
    pce_clock_gate u_buffer_gate (
      .clk(clk),
      .enable(write_load[p]),
      .test_enable(scan_en),
      .gated_clk(buffer_clk[p])
    );

    logic [PART_BITS-1:0] buffer_part;

    always_ff @(posedge buffer_clk[p]) begin
      buffer_part <= result_word;
    end

    assign buffer_word[p*PART_BITS +: PART_BITS] = buffer_part;
  end

  always_ff @(posedge buffer_clk[PARTS-1]) begin
    buffer_row <= write_row;
  end

  // A read always takes the port, and the buffered write waits for the next free cycle. A second result that
  // arrives while the write still waits replaces it, which only an irregular segment order can cause.
  assign write = buffer_pending && !read;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      buffer_pending <= 1'b0;
    end else if (write_load[PARTS-1]) begin
      buffer_pending <= 1'b1;
    end else if (write) begin
      buffer_pending <= 1'b0;
    end
  end

  // SRAM PORT
  logic access;
  logic sram_clk;
  logic chip_enable;
  logic [ROW_BITS-1:0] address;
  logic [WORD_BITS-1:0] sram_word;

  assign access = read || buffer_pending;
  assign chip_enable = access && !scan_en;
  assign address = read ? read_row : buffer_row;

  // No access from the second cycle of a reset on
  logic reset_seen;

  pce_check_enable u_check_enable (
    .clk(clk),
    .reset_n(reset_n),
    .reset_seen(reset_seen)
  );

  assert property (@(posedge clk) disable iff (!reset_seen)
    !reset_n && $past(!reset_n) |-> !chip_enable);

  pce_clock_gate u_sram_gate (
    .clk(clk),
    .enable(access),
    .test_enable(scan_en),
    .gated_clk(sram_clk)
  );

  for (genvar m = 0; m < SRAMS; m++) begin : g_sram
    pce_sram_256x64 u_sram (
      .clk(sram_clk),
      .chip_enable(chip_enable),
      .write_enable(write),
      .address(address),
      .write_data(buffer_word[m*SRAM_BITS +: SRAM_BITS]),
      .read_data(sram_word[m*SRAM_BITS +: SRAM_BITS])
    );
  end

  // READ DATA REGISTER
  // The buffer always holds the newest state of its row, so a read of that row takes the buffer in place of
  // the SRAM word, which may be older. A result still in the result stage is newer than both.
  logic read_clk;
  logic buffer_hit;
  logic [WORD_BITS-1:0] capture_word;

  assign buffer_hit = buffer_row == capture_row;

  always_comb begin
    if (recent_hit) begin
      capture_word = {PARTS{result_word}};
    end else if (buffer_hit) begin
      capture_word = buffer_word;
    end else begin
      capture_word = sram_word;
    end
  end

  pce_clock_gate u_read_gate (
    .clk(clk),
    .enable(capture),
    .test_enable(scan_en),
    .gated_clk(read_clk)
  );

  always_ff @(posedge read_clk) begin
    read_word <= capture_word;
  end

endmodule
