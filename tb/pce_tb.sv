`timescale 1ns / 1ps

module pce_tb;
  import pce_model_pkg::*;

  // CLOCK
  // Scan shift runs at 5 ns. Each phase takes its length from scan_en as it stands when the phase begins.
  localparam real SHIFT_HALF_NS = 2.5;

  real period_ns;
  real high_ns;
  real low_ns;
  logic clk;
  logic scan_en;

  initial begin
    period_ns = 0.709;
    void'($value$plusargs("period_ns=%f", period_ns));
    high_ns = $floor(period_ns * 500.0) / 1000.0;
    low_ns = period_ns - high_ns;
    clk = 1'b0;
    forever begin
      #((scan_en === 1'b1) ? SHIFT_HALF_NS : low_ns) clk = 1'b1;
      #((scan_en === 1'b1) ? SHIFT_HALF_NS : high_ns) clk = 1'b0;
    end
  end

  // DEVICE UNDER TEST
  logic rst_n;
  logic in_valid;
  logic in_sof;
  logic in_sol;
  logic in_pkt;
  logic [63:0] in_data;
  logic est_valid;
  logic est_sof;
  logic est_rsp;
  logic [167:0] est_data;
  logic [255:0] ts_south;
  logic [255:0] ts_north;
  logic [31:0] scan_in;
  logic [31:0] scan_out;

  pce_top dut (
    .clk(clk),
    .rst_n(rst_n),
    .in_valid(in_valid),
    .in_sof(in_sof),
    .in_sol(in_sol),
    .in_pkt(in_pkt),
    .in_data(in_data),
    .est_valid(est_valid),
    .est_sof(est_sof),
    .est_rsp(est_rsp),
    .est_data(est_data),
    .ts_south(ts_south),
    .ts_north(ts_north),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // STIMULUS
  typedef struct packed {
    logic reset;                  // rst_n driven low
    logic valid;
    logic sof;
    logic sol;
    logic pkt;
    logic [63:0] data;
  } stimulus_t;

  class pce_stimulus;

    stimulus_t stimulus[$];

    // A private xorshift generator keeps every run identical across simulators and seeds.
    bit [63:0] random_state;

    // The generator draws each sensor frame from a scene in stabilized coordinates.
    int rate_before[PIXELS];        // photon probability in 1/256, 256 = always
    int rate_after[PIXELS];
    int photon_frame[PIXELS];       // frame with one forced photon, -1 for none
    int switch_frame;
    int scene_frame;
    int scene_dx;
    int scene_dy;
    int step_column;                // sensor column dark before step_frame and lit from it, -1 for none
    int step_frame;

    // Empty cycles after every segment and packet, at least one at four lanes
    int spacing;

    // Scan shift, from cycle shift_from to the cycle before shift_until
    longint shift_from;
    longint shift_until;

    // A stabilized column whose reports in frames watch_from to watch_until - 1 must all have E > 0, -1 for none
    int watch_column;
    int watch_from;
    int watch_until;

    // Faults in the next frame
    int inject_position;            // segment position of a packet inside the frame
    bit [63:0] inject_data;
    int flip_sol[$];                // positions whose in_sol is inverted
    bit sof_without_sol;

    function new(int seed, string name);
      random_state = 64'h9e37_79b9_7f4a_7c15 ^ (64'(seed) << 20) ^ 64'(name.len());
      inject_position = -1;
      sof_without_sol = 0;
      step_column = -1;
      spacing = 0;
      shift_from = -1;
      shift_until = -1;
      watch_column = -1;
      scene_frame = 0;
      switch_frame = 0;
      scene_dx = 0;
      scene_dy = 0;
      for (int pixel = 0; pixel < PIXELS; pixel++)
        photon_frame[pixel] = -1;
    endfunction

    // RANDOM NUMBERS
    function bit [31:0] random32();
      random_state ^= random_state << 13;
      random_state ^= random_state >> 7;
      random_state ^= random_state << 17;
      return random_state[63:32];
    endfunction

    function int random_range(int low, int high);
      return low + int'(random32() % (high - low + 1));
    endfunction

    // SCENE
    function void scene_random(int switch_at);
      switch_frame = switch_at;
      for (int pixel = 0; pixel < PIXELS; pixel++) begin
        int kind = random_range(0, 99);
        int rate = 0;
        photon_frame[pixel] = -1;
        if (kind < 15)
          rate = 0;
        else if (kind < 25)
          rate = 10;
        else if (kind < 45)
          rate = random_range(30, 220);
        else if (kind < 55)
          rate = 240;
        else if (kind < 62)
          rate = 256;
        else
          rate = -1;
        if (rate >= 0) begin
          rate_before[pixel] = rate;
          rate_after[pixel] = rate;
        end else begin
          rate_before[pixel] = random_range(0, 256);
          rate_after[pixel] = random_range(0, 256);
        end
      end
    endfunction

    function bit [63:0] segment_data(int row, int index);
      bit [63:0] data;
      int y = row + scene_dy;
      for (int i = 0; i < 64; i++) begin
        int x = 64 * index + i + scene_dx;
        int rate = 128;
        if (x >= 0 && x < 256 && y >= 0 && y < 256) begin
          int pixel = 256 * y + x;
          if (photon_frame[pixel] == scene_frame)
            rate = 256;
          else if (scene_frame < switch_frame)
            rate = rate_before[pixel];
          else
            rate = rate_after[pixel];
        end
        data[i] = int'(random32() % 256) < rate;
        if (64 * index + i == step_column)
          data[i] = scene_frame >= step_frame;
      end
      return data;
    endfunction

    // WORDS
    function stimulus_t junk_word(bit valid);
      stimulus_t word;
      word.reset = 0;
      word.valid = valid;
      word.sof = random32() % 2;
      word.sol = random32() % 2;
      word.pkt = random32() % 2;
      word.data = {random32(), random32()};
      return word;
    endfunction

    function void add_idle(int cycles);
      repeat (cycles)
        stimulus.push_back(junk_word(1'b0));
    endfunction

    function void push_word(stimulus_t word);
      stimulus.push_back(word);
      add_idle(spacing);
    endfunction

    function void add_packet(bit [63:0] data);
      stimulus_t word;
      word = '0;
      word.valid = 1;
      word.pkt = 1;
      word.sof = random32() % 2;
      word.sol = random32() % 2;
      word.data = data;
      push_word(word);
    endfunction

    function bit [63:0] packet_data(bit [3:0] opcode);
      bit [63:0] data = {random32(), random32()};
      data[63:60] = opcode;
      return data;
    endfunction

    function bit [63:0] shift_data(int dx, int dy);
      bit [63:0] data = packet_data(4'h1);
      data[13:7] = 7'(dy);
      data[6:0] = 7'(dx);
      return data;
    endfunction

    function bit [63:0] write_data(bit [7:0] address, bit [15:0] value);
      bit [63:0] data = packet_data(4'h2);
      data[55:48] = address;
      data[15:0] = value;
      return data;
    endfunction

    function bit [63:0] read_data(bit [7:0] address);
      bit [63:0] data = packet_data(4'h3);
      data[55:48] = address;
      return data;
    endfunction

    function void add_shift(int dx, int dy);
      add_packet(shift_data(dx, dy));
      scene_dx = dx;
      scene_dy = dy;
    endfunction

    function void add_write(bit [7:0] address, bit [15:0] value);
      add_packet(write_data(address, value));
    endfunction

    function void add_read(bit [7:0] address);
      add_packet(read_data(address));
    endfunction

    // Two junk words follow the reset pulse, because the synchronizer ignores the words
    // sampled in the two cycles after rst_n rises.
    function void add_reset(int cycles);
      repeat (cycles) begin
        stimulus_t word = junk_word(random32() % 2);
        word.reset = 1;
        stimulus.push_back(word);
      end
      stimulus.push_back(junk_word(1'b1));
      stimulus.push_back(junk_word(1'b1));
      scene_dx = 0;
      scene_dy = 0;
    endfunction

    function void add_frame(int segments = SEGMENTS, int idle_percent = 0, int extra = 0);
      for (int position = 0; position < segments; position++) begin
        stimulus_t word;
        while (idle_percent > 0 && random_range(0, 99) < idle_percent)
          add_idle(1);
        if (position == inject_position) begin
          add_packet(inject_data);
          inject_position = -1;
        end
        word.reset = 0;
        word.valid = 1;
        word.pkt = 0;
        word.sof = (position == 0);
        word.sol = (position % 4 == 0);
        if (position == 0 && sof_without_sol)
          word.sol = 0;
        foreach (flip_sol[i])
          if (flip_sol[i] == position)
            word.sol = !word.sol;
        word.data = segment_data(position / 4, position % 4);
        push_word(word);
      end
      repeat (extra) begin
        stimulus_t word = junk_word(1'b1);
        word.sof = 0;
        word.pkt = 0;
        push_word(word);
      end
      flip_sol.delete();
      sof_without_sol = 0;
      scene_frame++;
    endfunction

    // RUN: WORKLOAD
    function void build_workload();
      int dx = 0;
      int dy = 0;
      add_reset(8);
      scene_random(8);
      for (int frame = 0; frame < 18; frame++) begin
        dx = dx + random_range(-2, 2);
        dy = dy + random_range(-2, 2);
        dx = (dx > 20) ? 20 : (dx < -20) ? -20 : dx;
        dy = (dy > 20) ? 20 : (dy < -20) ? -20 : dy;
        add_shift(dx, dy);
        add_frame();
      end
    endfunction

    // RUN: SHIFTS
    function void build_shifts();
      int dx_list[20] = '{0, -64, 63, -64, 8, 8, 8, 8, 8, 8, 8, 8, -8, -8, -8, -8, 63, -20, -1, 1};
      int dy_list[20] = '{0, -64, 63, 63, 3, 3, 3, 3, 3, 3, 3, 3, -5, -5, -5, -5, -64, 40, 1, -1};
      int idle_list[20] = '{0, 0, 0, 5, 25, 0, 25, 0, 25, 0, 25, 0, 25, 0, 25, 10, 0, 30, 30, 0};
      add_reset(8);
      scene_random(10);
      for (int frame = 0; frame < 20; frame++) begin
        if (frame == 0 || dx_list[frame] != dx_list[frame - 1] || dy_list[frame] != dy_list[frame - 1])
          add_shift(dx_list[frame], dy_list[frame]);
        add_frame(SEGMENTS, idle_list[frame]);
      end
      add_read(8'h05);
    endfunction

    // RUN: ROWS
    function void build_rows();
      int dy_list[10] = '{10, 9, 7, 6, 4, 3, 2, 0, -2, -3};
      add_reset(8);
      scene_random(5);
      for (int frame = 0; frame < 10; frame++) begin
        if (frame == 5)
          add_write(8'h02, 16'h0001);
        add_shift(random_range(-9, 9), dy_list[frame]);
        add_frame();
      end
      add_read(8'h04);
    endfunction

    // RUN: CAP
    function void build_cap();
      add_reset(8);
      scene_random(8);
      add_write(8'h00, 16);
      for (int frame = 0; frame < 36; frame++) begin
        case (frame)
          15: add_write(8'h01, 16'h0100);
          16: begin
            add_write(8'h00, 511);
            add_write(8'h01, 16'h1000);
          end
          24: add_write(8'h00, 16);
          28: add_shift(24, 0);
          29: add_shift(0, 0);
          31: add_write(8'h01, 16'h0600);
          default: ;
        endcase
        add_frame();
      end
      add_read(8'h00);
      add_read(8'h01);
    endfunction

    // RUN: LLR
    // Kinds of pixel: dark with one photon in the second block, dark to bright, dark to dim,
    // bright to dark, a rise, steady, always on, always dark.
    function void build_llr();
      int first_rate[8] = '{0, 0, 0, 256, 77, 128, 256, 0};
      int second_rate[8] = '{0, 256, 40, 0, 180, 128, 256, 0};
      add_reset(8);
      switch_frame = 16;
      for (int pixel = 0; pixel < PIXELS; pixel++) begin
        int kind = random_range(0, 7);
        rate_before[pixel] = first_rate[kind];
        rate_after[pixel] = second_rate[kind];
        photon_frame[pixel] = (kind == 0) ? random_range(16, 31) : -1;
      end
      add_write(8'h00, 16);
      for (int frame = 0; frame < 36; frame++) begin
        // 1.5 restarts a frozen dark window at three photons, where 8.0 needs six
        if (frame == 31)
          add_write(8'h01, 16'h0300);
        if (frame == 32)
          add_write(8'h01, 16'h1000);
        add_frame();
      end
    endfunction

    // RUN: DITHER
    // A dither of 63 pixels in x leaves stabilized columns 0 to 62, every lane of segment 0 in every bank but lane
    // 7 of bank 7, uncovered in every odd frame, so their blocks are never tested and their windows are halved at
    // the cap.
    // Sensor column 0 is dark until frame 64 and lit from then on, so column 0's windows sit at the cap of 32 with
    // C = 0 when the light comes, and must still follow it. The other columns are random, so the halvings meet odd
    // counts, and the run goes on for two blocks after the watch.
    function void build_dither();
      add_reset(8);
      scene_random(96);
      step_column = 0;
      step_frame = scene_frame + 64;
      watch_column = 0;
      watch_from = scene_frame + 176;
      watch_until = scene_frame + 192;
      add_write(8'h00, 16'd32);
      for (int frame = 0; frame < 224; frame++) begin
        add_shift(63 * (frame % 2), 0);
        add_frame();
      end
      step_column = -1;
      add_read(8'h04);
    endfunction

    // RUN: SCAN TRAFFIC
    // A legal frame arrives during scan shift, and more words follow between the shift and the reset after it.
    // The outputs are not judged from the shift to that reset, and the traffic after it is checked.
    function void build_scan_traffic();
      add_reset(8);
      scene_random(6);
      add_write(8'h00, 16'd20);
      add_frame();
      add_idle(24);
      shift_from = longint'(stimulus.size());
      add_idle(4);
      add_shift(2, 1);
      add_frame();
      add_idle(6);
      shift_until = longint'(stimulus.size());
      add_idle(2);
      add_read(8'h04);
      add_frame(90);
      add_reset(4);
      add_shift(-3, 2);
      add_frame();
      add_frame(SEGMENTS, 10);
      add_read(8'h00);
      add_read(8'h03);
      add_read(8'h04);
    endfunction

    // RUN: WINDOW
    // Windows grow from reset to the 511 cap, so every log table entry is looked up.
    function void build_window();
      add_reset(8);
      scene_random(300);
      for (int frame = 0; frame < 516; frame++) begin
        if (frame % 128 == 100)
          add_read(8'h04);
        add_frame();
      end
      add_read(8'h04);
    endfunction

    // RUN: REGISTERS
    function void build_registers();
      add_reset(8);
      scene_random(2);
      for (int address = 0; address < 7; address++)
        add_read(8'(address));
      add_read(8'hff);
      add_write(8'h00, 16'd1000);
      add_read(8'h00);
      add_write(8'h00, 16'd5);
      add_read(8'h00);
      add_write(8'h00, 16'hffff);
      add_read(8'h00);
      add_write(8'h00, 16'd0);
      add_read(8'h00);
      add_write(8'h00, 16'd100);
      add_read(8'h00);
      add_write(8'h01, 16'h1234);
      add_read(8'h01);
      add_write(8'h02, 16'h0001);
      add_read(8'h02);
      add_write(8'h02, 16'h0000);
      add_read(8'h02);
      add_packet(packet_data(4'h0));
      add_idle(3);
      add_packet(packet_data(4'h7));
      add_read(8'h03);
      add_write(8'h03, 16'h000f);
      add_read(8'h03);
      add_write(8'h03, 16'h0010);
      add_read(8'h03);
      add_packet(packet_data(4'hf));
      add_write(8'h03, 16'hffff);
      add_read(8'h03);
      add_write(8'h04, 16'h0055);
      add_write(8'h05, 16'h1234);
      add_write(8'h40, 16'h4321);
      add_read(8'h04);
      add_read(8'h05);
      add_read(8'h40);
      add_shift(5, -3);
      add_read(8'h05);
      add_shift(-64, 63);
      add_shift(-6, 2);
      add_read(8'h05);

      // Responses right before the first word of a frame and right after its last word
      add_read(8'h00);
      add_frame();
      add_read(8'h04);
      add_read(8'h01);
      add_write(8'h01, 16'h0000);
      add_read(8'h01);
      add_frame(SEGMENTS, 10);
      add_write(8'h02, 16'h0001);
      add_read(8'h02);
      add_read(8'h04);
      add_frame();
      add_read(8'h02);
      add_read(8'h04);
      add_idle(2);
      add_write(8'h01, 16'h1000);
      add_write(8'h00, 16'd600);
      add_frame();
      for (int address = 0; address < 7; address++)
        add_read(8'(address));
    endfunction

    // RUN: MALFORMED
    function void build_malformed();
      stimulus_t word;
      add_reset(8);
      scene_random(4);

      // Segment before the first frame
      word = junk_word(1'b1);
      word.sof = 0;
      word.pkt = 0;
      push_word(word);
      add_idle(2);
      add_read(8'h03);
      add_frame();
      add_read(8'h04);
      add_write(8'h03, 16'h001f);
      add_shift(3, 2);
      add_frame();
      add_frame();

      // Short frame at a row boundary, then a frame that starts as after a clear
      add_frame(600);
      add_idle(5);
      add_frame();
      add_read(8'h03);
      add_read(8'h04);
      add_write(8'h03, 16'h0002);

      // Packets inside a frame
      inject_position = 300;
      inject_data = shift_data(-30, 20);
      add_frame(SEGMENTS, 0);
      add_read(8'h03);
      add_read(8'h05);
      add_write(8'h03, 16'h0001);
      inject_position = 700;
      inject_data = read_data(8'h00);
      add_frame();
      inject_position = 1000;
      inject_data = write_data(8'h00, 16'd16);
      add_frame();
      add_read(8'h00);
      add_read(8'h03);
      add_write(8'h03, 16'h0001);

      // Row markers out of place
      flip_sol.push_back(40);
      flip_sol.push_back(502);
      flip_sol.push_back(1023);
      add_frame(SEGMENTS, 5);
      add_read(8'h03);
      add_write(8'h03, 16'h0008);
      sof_without_sol = 1;
      add_frame();
      add_read(8'h03);
      add_read(8'h04);
      add_write(8'h03, 16'h0008);

      // Long frame
      add_frame(SEGMENTS, 0, 1);
      add_read(8'h03);
      add_read(8'h04);
      add_write(8'h03, 16'h0004);
      add_frame();
      add_read(8'h04);

      // Short frame inside a row, directly followed by the next frame
      add_frame(603);
      add_frame();
      add_read(8'h03);
      add_read(8'h04);
    endfunction

    // RUN: RESET
    function void build_reset();
      add_reset(8);
      scene_random(3);
      add_write(8'h00, 16'd100);
      add_write(8'h01, 16'h0200);
      add_shift(5, -7);
      add_frame();
      add_frame(SEGMENTS, 10);

      // Reset in mid-frame, then a frame start in the first accepted cycle
      add_shift(-4, 6);
      add_frame(500);
      add_reset(4);
      add_frame();
      add_read(8'h00);
      add_read(8'h05);
      add_read(8'h04);
      add_frame();

      // Reset between frames, then a packet in the first accepted cycle
      add_write(8'h00, 16'd200);
      add_write(8'h02, 16'h0001);
      add_idle(3);
      add_reset(3);
      add_read(8'h00);
      add_read(8'h02);
      add_shift(2, 2);
      add_frame();

      // Reset during idle cycles inside a frame
      add_frame(130, 20);
      add_idle(4);
      add_reset(1);
      add_idle(5);
      add_frame();
      add_read(8'h04);
    endfunction

    // RUN: NOSHIFT
    function void build_noshift();
      add_reset(8);
      scene_random(4);
      add_shift(20, -30);
      for (int frame = 0; frame < 5; frame++)
        add_frame();
      add_shift(-7, 12);
      for (int frame = 0; frame < 5; frame++)
        add_frame();
      add_read(8'h05);
    endfunction

    // RUN: RANDOM
    function void build_random();
      add_reset(8);
      scene_random(random_range(2, 20));
      // Events that clear the state wait for the first block end.
      for (int frame = 0; frame < 28; frame++) begin
        int packets = random_range(0, 4);
        int kind = random_range(0, 99);
        if (frame < 16 && kind < 16)
          kind = 16 + kind;
        for (int i = 0; i < packets; i++) begin
          int choice = random_range(0, 99);
          if (choice < 10)
            add_shift(random_range(-64, 63), random_range(-64, 63));
          else if (choice < 30)
            add_shift(random_range(-6, 6), random_range(-6, 6));
          else if (choice < 42)
            add_write(8'h00, (random_range(0, 4) == 0) ? 16'(random32()) : 16'(random_range(16, 40)));
          else if (choice < 55)
            add_write(8'h01, (random_range(0, 1) == 0) ? 16'(random_range(0, 40)) : 16'(random_range(0, 'h3000)));
          else if (choice < 80)
            add_read(8'(random_range(0, 7)));
          else if (choice < 83 && frame >= 16)
            add_write(8'h02, 16'(random_range(0, 1)));
          else if (choice < 90)
            add_write(8'h03, 16'(random32()));
          else if (choice < 93)
            add_packet(packet_data(4'(random_range(4, 15))));
          else
            add_idle(random_range(1, 3));
        end
        if (kind < 2)
          add_reset(random_range(1, 4));
        if (kind >= 2 && kind < 6) begin
          inject_position = random_range(1, 1023);
          inject_data = packet_data(4'(random_range(0, 15)));
        end
        if (kind >= 6 && kind < 10)
          flip_sol.push_back(random_range(1, 1023));
        if (kind >= 10 && kind < 13)
          add_frame(random_range(20, 1023), random_range(0, 1) * 10);
        else if (kind >= 13 && kind < 16)
          add_frame(SEGMENTS, 0, random_range(1, 3));
        else
          add_frame(SEGMENTS, (random_range(0, 3) == 0) ? random_range(1, 20) : 0);
      end
      for (int address = 0; address < 6; address++)
        add_read(8'(address));
    endfunction

    function bit build(string name);
      case (name)
        "workload": build_workload();
        "shifts": build_shifts();
        "rows": build_rows();
        "cap": build_cap();
        "llr": build_llr();
        "dither": build_dither();
        "scan_traffic": build_scan_traffic();
        "window": build_window();
        "registers": build_registers();
        "malformed": build_malformed();
        "reset": build_reset();
        "noshift": build_noshift();
        "random": build_random();
        default: return 0;
      endcase
      add_idle(48);
      return 1;
    endfunction

  endclass

  pce_stimulus generator;
  string test_name;
  int seed;

  // SCOREBOARD
  pce_model model;
  int failures;
  int words_checked;
  int responses_checked;
  int words_skipped;
  bit skip_to_sof;
  int place_index;
  int latency_max[8];
  longint frame_first[int];
  longint frame_last[int];
  int frame_words[int];
  int watch_reports;
  int watch_lit;
  longint judge_from;             // outputs are judged from this cycle on
  int unjudged;

  function automatic void fail(string message, longint cycle);
    failures++;
    if (failures <= 40)
      $display("MISMATCH cycle %0d: %s", cycle, message);
  endfunction

  function automatic void compare(pce_word word, longint cycle);
    if (cycle != word.due)
      fail($sformatf("%s at cycle %0d, expected at %0d", word.describe(), cycle, word.due), cycle);
    if (est_rsp !== word.response || est_sof !== word.first)
      fail($sformatf("%s: est_rsp %b est_sof %b, expected %b %b", word.describe(), est_rsp,
                     est_sof, word.response, word.first), cycle);
    if (word.response) begin
      responses_checked++;
      if (est_data !== word.data)
        fail($sformatf("%s: seen addr 0x%02h value 0x%04h upper %0s", word.describe(),
                       est_data[23:16], est_data[15:0], (est_data[167:24] == 0) ? "zero" : "nonzero"),
             cycle);
      return;
    end

    // Placement by t, f and dy
    if (word.first)
      place_index = 0;
    else
      place_index++;
    if (word.segment != (4 * (word.dy & 255) + place_index) % SEGMENTS
        || word.bank != (word.segment + word.frame) % 8)
      fail($sformatf("%s: word %0d of its frame is out of place", word.describe(), place_index), cycle);

    words_checked++;
    for (int lane = 0; lane < 8; lane++) begin
      logic [20:0] seen = est_data[21 * lane +: 21];
      logic [20:0] want = word.data[21 * lane +: 21];
      if (seen !== want)
        fail($sformatf("%s lane %0d pixel x %0d: E %0d L %0d, expected E %0d L %0d", word.describe(),
                       lane, 64 * (word.segment % 4) + 8 * lane + word.bank, seen[11:0], seen[20:12],
                       want[11:0], want[20:12]), cycle);
    end

    if (generator.watch_column >= 0 && word.frame_id >= generator.watch_from && word.frame_id < generator.watch_until
        && word.segment % 4 == generator.watch_column / 64 && word.bank == generator.watch_column % 8) begin
      logic [11:0] seen = est_data[21 * (generator.watch_column % 64 / 8) +: 12];
      watch_reports++;
      if (!$isunknown(seen) && seen != 0)
        watch_lit++;
    end

    if (cycle - word.arrival > latency_max[word.bank])
      latency_max[word.bank] = int'(cycle - word.arrival);
    if (!frame_first.exists(word.frame_id)) begin
      frame_first[word.frame_id] = cycle;
      frame_words[word.frame_id] = 0;
    end
    frame_last[word.frame_id] = cycle;
    frame_words[word.frame_id]++;
  endfunction

  function automatic void drop_missing(pce_word word, longint cycle);
    if (!word.late_reported)
      fail($sformatf("%s missing, expected at %0d", word.describe(), word.due), cycle);
    if (!word.response)
      place_index = word.first ? 0 : place_index + 1;
  endfunction

  function automatic void check_outputs(longint cycle);
    if (cycle < judge_from) begin
      unjudged++;
      return;
    end
    if (est_valid === 1'b1) begin
      if (skip_to_sof) begin
        if (est_sof !== 1'b1) begin
          words_skipped++;
          return;
        end
        skip_to_sof = 0;
      end
      // Words leave in input order, so a word whose successor is due already never came.
      while (model.expected.size() > 1 && model.expected[0].due < cycle && model.expected[1].due <= cycle)
        drop_missing(model.expected.pop_front(), cycle);
      if (model.expected.size() == 0) begin
        fail($sformatf("unexpected word est_sof %b est_rsp %b data 0x%042h", est_sof, est_rsp, est_data), cycle);
        return;
      end
      compare(model.expected.pop_front(), cycle);
      return;
    end
    if (est_valid !== 1'b0)
      fail("est_valid is unknown", cycle);
    if (model.expected.size() > 0) begin
      pce_word word = model.expected[0];
      if (cycle > word.due && !word.late_reported) begin
        fail($sformatf("%s missing, expected at %0d", word.describe(), word.due), cycle);
        word.late_reported = 1;
      end
      if (cycle > word.due + 64)
        drop_missing(model.expected.pop_front(), cycle);
    end
  endfunction

  // TIMESTAMP BUS
  logic [255:0] ts_history[4];

  // The stations may sit on scan chains, so a value that passed them during the shift is not judged.
  function automatic void check_timestamps(longint cycle);
    if (cycle > generator.shift_from && cycle < generator.shift_until + 3)
      return;
    if (cycle >= 4 && ts_north !== ts_history[(cycle - 3) % 4])
      fail($sformatf("ts_north 0x%064h, expected 0x%064h", ts_north, ts_history[(cycle - 3) % 4]), cycle);
  endfunction

  // FIGURES
  task automatic report_figures();
    longint frame_cycles = 0;
    int latency = 0;
    foreach (frame_first[id])
      if (frame_words[id] == SEGMENTS && frame_last[id] - frame_first[id] + 1 > frame_cycles)
        frame_cycles = frame_last[id] - frame_first[id] + 1;
    for (int bank = 0; bank < 8; bank++) begin
      $display("bank %0d latency %0d cycles (column %0d, %0s row)", bank, latency_max[bank], bank % 4,
               (bank < 4) ? "south" : "north");
      if (latency_max[bank] > latency)
        latency = latency_max[bank];
    end
    $display("FIGURE frame_cycles %0d", frame_cycles);
    $display("FIGURE latency_cycles %0d", latency);
  endtask

  // MAIN
  initial begin
    longint cycle;
    int reset_hold;
    bit in_reset;
    bit powered_up;
    bit after_shift;
    int lanes;
    stimulus_t word;

    rst_n = 1'b0;
    in_valid = 1'b0;
    in_sof = 1'b0;
    in_sol = 1'b0;
    in_pkt = 1'b0;
    in_data = '0;
    ts_south = '0;
    scan_en = 1'b0;
    scan_in = '0;

    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    lanes = 8;
    void'($value$plusargs("lanes=%d", lanes));
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    failures = 0;
    words_checked = 0;
    responses_checked = 0;
    words_skipped = 0;
    skip_to_sof = 0;
    place_index = 0;
    for (int bank = 0; bank < 8; bank++)
      latency_max[bank] = 0;
    watch_reports = 0;
    watch_lit = 0;
    judge_from = 0;
    unjudged = 0;
    if (lanes != 4 && lanes != 8) begin
      $display("BENCH FAIL %0d lanes, where the bench knows 4 and 8", lanes);
      $error("lanes %0d", lanes);
      $finish;
    end
    generator = new(seed, test_name);
    generator.spacing = (lanes == 4) ? 1 : 0;
    void'($value$plusargs("spacing=%d", generator.spacing));
    if (!generator.build(test_name)) begin
      $display("BENCH FAIL unknown test %s", test_name);
      $error("unknown test %s", test_name);
      $finish;
    end

    model = new();
    model.set_lanes(lanes);
    $display("test %s seed %0d: %0d cycles, period %0.3f ns, LN[511] %0d T[8] %0d T[1] %0d", test_name,
             seed, generator.stimulus.size(), period_ns, model.ln_table[511], model.t_table[8], model.t_table[1]);
    $display("%0d lanes, %0d empty cycles after every word", lanes, generator.spacing);
    if (model.ln_table[511] != 3193 || model.t_table[8] != -5678 || model.t_table[1] != -1915
        || model.ln_table[0] != -355)
      fail("log tables differ from their check values", 0);

    reset_hold = 0;
    in_reset = 0;
    powered_up = 0;
    after_shift = 0;
    for (cycle = 0; cycle < generator.stimulus.size(); cycle++) begin
      @(negedge clk);
      if (powered_up)
        check_outputs(cycle);
      check_timestamps(cycle);

      word = generator.stimulus[cycle];
      rst_n = !word.reset;
      scan_en = cycle >= generator.shift_from && cycle < generator.shift_until;
      scan_in = scan_en ? generator.random32() : '0;
      in_valid = word.valid;
      in_sof = word.sof;
      in_sol = word.sol;
      in_pkt = word.pkt;
      in_data = word.data;
      for (int i = 0; i < 8; i++)
        ts_south[32 * i +: 32] = generator.random32();
      ts_history[cycle % 4] = ts_south;

      // Outputs are judged once the power-up reset has acted, because gate-level runs start from
      // random states.
      if (!word.reset)
        powered_up = 1;

      // From scan shift to the reset after it nothing is judged, and two cycles of that reset's words follow.
      if (scan_en) begin
        after_shift = 1;
        judge_from = longint'(generator.stimulus.size());
        model.expected.delete();
      end
      if (word.reset) begin
        if (!in_reset) begin
          model.reset(cycle);
          if (after_shift)
            judge_from = cycle + 2;
          after_shift = 0;
        end
        in_reset = 1;
        reset_hold = 2;
        skip_to_sof = 0;
      end else if (reset_hold > 0) begin
        in_reset = 0;
        reset_hold--;
      end else if (!after_shift) begin
        model.accept(word.valid, word.sof, word.sol, word.pkt, word.data, cycle);
        if (model.short_event) begin
          model.short_event = 0;
          skip_to_sof = 1;
          for (int i = model.expected.size() - 1; i >= 0; i--)
            if (!model.expected[i].response)
              model.expected.delete(i);
        end
      end
    end

    if (model.expected.size() > 0)
      fail($sformatf("%0d words never came, first %s", model.expected.size(), model.expected[0].describe()),
           cycle);
    if (generator.watch_column >= 0) begin
      $display("column %0d: %0d of %0d reports in frames %0d to %0d have E > 0", generator.watch_column, watch_lit,
               watch_reports, generator.watch_from, generator.watch_until - 1);
      if (watch_reports == 0 || watch_lit != watch_reports)
        fail($sformatf("column %0d: %0d of %0d reports have E = 0", generator.watch_column,
                       watch_reports - watch_lit, watch_reports), cycle);
    end
    $display("checked %0d estimate words and %0d responses, %0d words unspecified after a short frame",
             words_checked, responses_checked, words_skipped);
    $display("model: %0d windows halved; %0d cycles not judged from scan shift to the reset after it",
             model.halvings, unjudged);
    $display("model: %0d block ends, %0d restarts, %0d uncovered pixel updates, %0d clears, longest window %0d",
             model.block_ends, model.restarts, model.uncovered_pixels, model.clears, model.longest_window);
    $display("model: error events: %0d packet in frame, %0d short, %0d long, %0d row marker, %0d bad opcode",
             model.events[0], model.events[1], model.events[2], model.events[3], model.events[4]);
    if (test_name == "workload")
      report_figures();
    if (words_checked == 0)
      fail("no estimate word checked", cycle);
    if (failures > 0) begin
      $display("BENCH FAIL %0d mismatches", failures);
      $error("%0d mismatches", failures);
    end else begin
      $display("BENCH PASS");
    end
    $finish;
  end

  // WATCHDOG
  // The stimulus is built at time 0, so its length is read 1 ns later. A wait on the generator's members may be
  // evaluated before the generator exists.
  initial begin
    #(1.0);
    if (generator == null || generator.stimulus.size() == 0) begin
      $display("BENCH FAIL no stimulus");
      $error("no stimulus");
      $finish;
    end
    #(period_ns * (generator.stimulus.size() + 1000)
      + 2.0 * SHIFT_HALF_NS * (generator.shift_until - generator.shift_from));
    $display("BENCH FAIL watchdog");
    $error("watchdog");
    $finish;
  end

endmodule
