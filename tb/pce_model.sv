package pce_model_pkg;

  localparam int PIXELS = 65536;
  localparam int SEGMENTS = 1024;
  localparam int LATENCY = 15;     // read response and last segment of a row, at eight lanes

  localparam int ERROR_PKT_IN_FRAME = 0;
  localparam int ERROR_SHORT_FRAME = 1;
  localparam int ERROR_LONG_FRAME = 2;
  localparam int ERROR_ROW_MARKER = 3;
  localparam int ERROR_BAD_OPCODE = 4;

  // EXPECTED OUTPUT WORD
  class pce_word;
    bit response;
    bit first;                    // est_sof
    bit [167:0] data;
    longint due;                  // cycle at the east pins
    longint arrival;              // sensor segment of the same index at the west pins
    int frame_id;                 // frames started since time zero, never cleared
    int frame;                    // f
    int segment;                  // t
    int bank;
    int dy;
    bit late_reported;

    function string describe();
      if (response)
        return $sformatf("response addr 0x%02h value 0x%04h (west cycle %0d)",
                         data[23:16], data[15:0], arrival);
      return $sformatf("estimate frame %0d (f %0d) t %0d row %0d seg %0d bank %0d",
                       frame_id, frame, segment, segment / 4, segment % 4, bank);
    endfunction
  endclass

  class pce_model;

    // LOG TABLES
    int ln_table[512];
    int t_table[17];

    // PIXEL STATE
    bit [8:0] count[PIXELS];
    bit [8:0] length[PIXELS];
    bit [4:0] block[PIXELS];
    bit saturated[PIXELS];

    // REGISTERS
    int cap;
    int threshold;
    bit clear_request;
    bit [4:0] errors;
    bit [15:0] frame_count;
    bit [6:0] next_dx;
    bit [6:0] next_dy;

    // FRAME IN PROGRESS
    bit in_frame;
    bit start_cleared;            // next frame starts as after a clear
    int position;
    int frame_id;
    bit [15:0] frame;
    int dx;
    int dy;
    int frame_cap;
    int frame_threshold;
    bit block_end;
    bit first_pending;
    bit [63:0] row_data[4];
    longint row_arrival[4];

    // LATENCY
    // At four lanes the last segment of a row waits a cycle, and the bank takes a second beat.
    longint response_latency;
    longint last_latency;
    longint next_latency;         // segment s < 3, from the arrival of segment s + 1

    // RESULTS
    pce_word expected[$];
    bit short_event;
    int restarts;
    int uncovered_pixels;
    int halvings;
    int block_ends;
    int longest_window;
    int clears;
    int events[5];                // error events by flag position

    function new();
      for (int x = 1; x < 512; x++)
        ln_table[x] = round(512.0 * $ln(real'(x)));
      ln_table[0] = round(512.0 * $ln(0.5));
      for (int k = 0; k <= 16; k++) begin
        real value;
        value = 0.0;
        if (k > 0)
          value += k * $ln(k / 16.0);
        if (k < 16)
          value += (16 - k) * $ln(1.0 - k / 16.0);
        t_table[k] = round(512.0 * value);
      end
      frame_id = -1;
      set_lanes(8);
      reset();
    endfunction

    function void set_lanes(int lanes);
      response_latency = longint'((lanes == 4) ? 16 : LATENCY);
      last_latency = longint'((lanes == 4) ? 17 : LATENCY);
      next_latency = longint'((lanes == 4) ? 15 : LATENCY - 1);
    endfunction

    static function int round(real value);
      return int'($floor(value + 0.5));
    endfunction

    function void clear_state();
      for (int i = 0; i < PIXELS; i++) begin
        count[i] = 0;
        length[i] = 0;
        block[i] = 0;
        saturated[i] = 0;
      end
    endfunction

    // The east port registers are reset one edge after the input, so the words due in the cycle of the reset
    // and the next one still leave.
    function void reset(longint cycle = -2);
      cap = 511;
      threshold = 'h1000;
      clear_request = 0;
      errors = 0;
      frame_count = 0;
      next_dx = 0;
      next_dy = 0;
      in_frame = 0;
      start_cleared = 0;
      position = 0;
      clear_state();
      for (int i = expected.size() - 1; i >= 0; i--)
        if (expected[i].due > cycle + 1)
          expected.delete(i);
    endfunction

    // ESTIMATE AND TEST
    function int estimate(int c, int l);
      if (l == 0)
        return 0;
      if (c == l)
        return 4095;
      return ln_table[l] - ln_table[l - c];
    endfunction

    function int llr(int k, int c, int l);
      return t_table[k] + 16 * (ln_table[l] - ln_table[l - c]) - k * (ln_table[c] - ln_table[l - c]);
    endfunction

    function void flag(int position);
      errors[position] = 1;
      events[position]++;
    endfunction

    // REGISTER FILE
    function bit [15:0] read_register(bit [7:0] address);
      case (address)
        8'h00: return 16'(cap);
        8'h01: return 16'(threshold);
        8'h02: return {15'b0, clear_request};
        8'h03: return {11'b0, errors};
        8'h04: return frame_count;
        8'h05: return {2'b0, next_dy, next_dx};
        default: return 16'h0000;
      endcase
    endfunction

    function void write_register(bit [7:0] address, bit [15:0] value);
      case (address)
        8'h00: cap = (value < 16) ? 16 : (value > 511) ? 511 : int'(value);
        8'h01: threshold = value;
        8'h02: clear_request = value[0];
        8'h03: errors = errors & ~value[4:0];
        default: ;
      endcase
    endfunction

    function void packet(bit [63:0] data, longint cycle);
      if (in_frame) begin
        flag(ERROR_PKT_IN_FRAME);
        return;
      end
      case (data[63:60])
        4'h1: begin
          next_dy = data[13:7];
          next_dx = data[6:0];
        end
        4'h2: write_register(data[55:48], data[15:0]);
        4'h3: begin
          pce_word word = new();
          word.response = 1;
          word.data = {144'b0, data[55:48], read_register(data[55:48])};
          word.due = cycle + response_latency;
          word.arrival = cycle;
          word.frame_id = frame_id;
          expected.push_back(word);
        end
        default: flag(ERROR_BAD_OPCODE);
      endcase
    endfunction

    // FRAME START
    function void start_frame();
      if (start_cleared || clear_request) begin
        clears++;
        frame_count = 0;
        clear_state();
      end
      start_cleared = 0;
      clear_request = 0;
      frame = frame_count;
      frame_count = frame_count + 1;
      frame_id++;
      dx = int'(signed'(next_dx));
      dy = int'(signed'(next_dy));
      frame_cap = cap;
      frame_threshold = threshold;
      block_end = (frame[3:0] == 4'hf);
      if (block_end)
        block_ends++;
      position = 0;
      in_frame = 1;
      first_pending = 1;
    endfunction

    // INPUT WORD, as sampled at the west pins in this cycle
    function void accept(bit valid, bit sof, bit sol, bit pkt, bit [63:0] data, longint cycle);
      if (!valid)
        return;
      if (pkt) begin
        packet(data, cycle);
        return;
      end
      if (sof) begin
        if (in_frame) begin
          flag(ERROR_SHORT_FRAME);
          start_cleared = 1;
          short_event = 1;
        end
        if (!sol)
          flag(ERROR_ROW_MARKER);
        start_frame();
      end else if (!in_frame) begin
        flag(ERROR_LONG_FRAME);
        start_cleared = 1;
        return;
      end else if (sol != (position % 4 == 0)) begin
        flag(ERROR_ROW_MARKER);
      end
      segment(data, cycle);
    endfunction

    function void segment(bit [63:0] data, longint cycle);
      int row = position / 4;
      int index = position % 4;
      row_data[index] = data;
      row_arrival[index] = cycle;
      if (index > 0)
        emit(row, index - 1, cycle + next_latency);
      if (index == 3)
        emit(row, 3, cycle + last_latency);
      position++;
      if (position == SEGMENTS)
        in_frame = 0;
    endfunction

    // STABILIZED SEGMENT
    function void emit(int row, int index, longint due);
      int shifted_row = row + dy;
      bit row_covered = (shifted_row >= 0) && (shifted_row <= 255);
      int y = shifted_row & 255;
      int t = 4 * y + index;
      int bank = (t + int'(frame)) % 8;
      pce_word word = new();
      word.first = first_pending;
      word.due = due;
      word.arrival = row_arrival[index];
      word.frame_id = frame_id;
      word.frame = frame;
      word.segment = t;
      word.bank = bank;
      word.dy = dy;
      first_pending = 0;
      for (int i = 0; i < 64; i++) begin
        int x = 64 * index + i;
        int source = x - dx;
        bit covered = row_covered && (source >= 0) && (source <= 255);
        bit photon = covered ? row_data[source / 64][source % 64] : 1'b0;
        int c;
        int l;
        update(256 * y + x, photon, covered, c, l);
        if (l > longest_window)
          longest_window = l;
        if (i % 8 == bank) begin
          word.data[21 * (i / 8) +: 12] = 12'(estimate(c, l));
          word.data[21 * (i / 8) + 12 +: 9] = 9'(l);
        end
      end
      expected.push_back(word);
    endfunction

    // PIXEL UPDATE; c and l return the reported window
    function void update(int pixel, bit photon, bit covered, output int c, output int l);
      int k = block[pixel];
      bit sat = saturated[pixel];
      c = count[pixel];
      l = length[pixel];
      if (covered) begin
        if (k != 31)
          k = k + photon;
        if (!sat) begin
          c = c + photon;
          l = l + 1;
        end
      end else begin
        k = 31;
        uncovered_pixels++;
      end
      sat = (l >= frame_cap);
      count[pixel] = 9'(c);
      length[pixel] = 9'(l);
      block[pixel] = 5'(k);
      saturated[pixel] = sat;
      if (!block_end)
        return;

      // A block with an uncovered frame is not tested, and a window at the cap is halved instead.
      if (l > frame_cap) begin
        if (k == 31)
          restart(pixel, 0, 0);
        else
          restart(pixel, k, 16);
      end else if (k == 31) begin
        block[pixel] = 0;
        if (sat) begin
          count[pixel] = 9'(half(c));
          length[pixel] = 9'(half(c) + half(l - c));
          saturated[pixel] = 0;
          halvings++;
        end
      end else if (llr(k, c, l) > frame_threshold) begin
        restart(pixel, k, 16);
      end else begin
        block[pixel] = 0;
      end
    endfunction

    // Half of x, a remainder of one half going to the even neighbour
    static function int half(int x);
      return x / 2 + int'(x % 4 == 3);
    endfunction

    function void restart(int pixel, int c, int l);
      count[pixel] = 9'(c);
      length[pixel] = 9'(l);
      block[pixel] = 0;
      saturated[pixel] = (l >= frame_cap);
      restarts++;
    endfunction

  endclass

endpackage
