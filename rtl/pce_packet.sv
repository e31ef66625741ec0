// Packet decoder, control registers and read responses.
module pce_packet
  import pce_pkg::*;
(
  input  logic clk,
  input  logic reset_n,
  input  logic [3:0] opcode,
  input  logic [7:0] address,
  input  logic [15:0] value,
  input  logic pkt_valid,
  input  logic seg_start,
  input  logic seg_restart,
  input  logic [ERROR_BITS-2:0] error_events,
  output logic [8:0] cfg_cap,
  output logic [15:0] cfg_threshold,
  output logic [6:0] shift_dx,              // shift for the next frame
  output logic [6:0] shift_dy,
  output logic frame_clear,                 // the starting frame starts as after a clear
  output logic [3:0] frame_phase,           // index mod 16 of the starting frame
  output logic rsp_valid,                   // aligned with the shifter's pixel beat
  output logic [23:0] rsp_word
);

  logic [15:0] frame_index;
  logic write_strobe;
  logic read_strobe;
  logic bad_opcode;
  logic [8:0] cap_clamped;
  logic clear_request;
  logic [ERROR_BITS-1:0] errors;
  logic [ERROR_BITS-1:0] error_clear;
  logic [ERROR_BITS-1:0] error_set;
  logic [15:0] frame_count;
  logic read_valid;
  logic [7:0] read_address;
  logic [15:0] read_value;
  logic rsp_stage_valid;
  logic [23:0] rsp_stage_word;

  // DECODE
  assign write_strobe = pkt_valid && opcode == OP_WRITE;
  assign read_strobe = pkt_valid && opcode == OP_READ;
  assign bad_opcode = pkt_valid && opcode != OP_SHIFT && opcode != OP_WRITE && opcode != OP_READ;

  always_comb begin
    if (value > 16'(CAP_MAX)) begin
      cap_clamped = 9'(CAP_MAX);
    end else if (value < 16'(CAP_MIN)) begin
      cap_clamped = 9'(CAP_MIN);
    end else begin
      cap_clamped = value[8:0];
    end
  end

  assign error_set[ERR_BAD_OPCODE] = bad_opcode;
  assign error_set[ERR_BAD_OPCODE-1:0] = error_events;
  assign error_clear = (write_strobe && address == ADDR_ERRORS) ? value[ERROR_BITS-1:0] : '0;

  // FRAME START
  assign frame_clear = seg_start && (seg_restart || clear_request);
  assign frame_index = frame_clear ? 16'd0 : frame_count;
  assign frame_phase = frame_index[3:0];

  // REGISTERS
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      cfg_cap <= 9'(CAP_MAX);
      cfg_threshold <= THRESHOLD_RESET;
      clear_request <= 1'b0;
      errors <= '0;
      frame_count <= '0;
      shift_dx <= '0;
      shift_dy <= '0;
    end else begin
      if (write_strobe && address == ADDR_CAP) begin
        cfg_cap <= cap_clamped;
      end
      if (write_strobe && address == ADDR_THRESHOLD) begin
        cfg_threshold <= value;
      end
      if (seg_start) begin
        clear_request <= 1'b0;
      end else if (write_strobe && address == ADDR_CONTROL) begin
        clear_request <= value[0];
      end
      errors <= (errors & ~error_clear) | error_set;
      if (seg_start) begin
        frame_count <= frame_index + 16'd1;
      end
      if (pkt_valid && opcode == OP_SHIFT) begin
        shift_dx <= value[6:0];
        shift_dy <= value[13:7];
      end
    end
  end

  // READ RESPONSE
  // The value is taken one cycle after decode, which still excludes the effect of the next word.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      read_valid <= 1'b0;
    end else begin
      read_valid <= read_strobe;
    end
  end

  always_ff @(posedge clk) begin
    read_address <= address;
  end

  always_comb begin
    case (read_address)
      ADDR_CAP: read_value = {7'd0, cfg_cap};
      ADDR_THRESHOLD: read_value = cfg_threshold;
      ADDR_CONTROL: read_value = {15'd0, clear_request};
      ADDR_ERRORS: read_value = {{(16 - ERROR_BITS){1'b0}}, errors};
      ADDR_FRAME_COUNT: read_value = frame_count;
      ADDR_SHIFT: read_value = {2'd0, shift_dy, shift_dx};
      default: read_value = '0;
    endcase
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      rsp_stage_valid <= 1'b0;
      rsp_valid <= 1'b0;
    end else begin
      rsp_stage_valid <= read_valid;
      rsp_valid <= rsp_stage_valid;
    end
  end

  always_ff @(posedge clk) begin
    rsp_stage_word <= {read_address, read_value};
    rsp_word <= rsp_stage_word;
  end

endmodule
