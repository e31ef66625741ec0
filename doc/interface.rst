=====================
Obihiro-PCE interface
=====================

The block takes one-bit frames and packets on the ``in_`` port, one word a cycle, and returns
one word per segment, and one per read packet, on the ``est_`` port. It passes the timestamp bus
from ``ts_south`` to ``ts_north``. There is no back-pressure on either side. Every input is
sampled at the rising edge of ``clk``, and every output comes from a register clocked by it. In
this note "edge n" is the rising edge at which the block samples an input, and an output said to
be at edge n is the value that a receiver samples at edge n.

Ports
=====

============  ===  =====  ==============================================================
port          dir  width  meaning
============  ===  =====  ==============================================================
clk           in   1      clock, 709 ps in ``func``, 5 ns in ``shift``
rst_n         in   1      reset, asynchronous, active low
in_valid      in   1      input word valid
in_sof        in   1      first segment of a frame (comes with ``in_sol`` = 1)
in_sol        in   1      first segment of a row
in_pkt        in   1      the word is a packet (wins over ``in_sof`` and ``in_sol``)
in_data       in   64     pixels (bit i is sensor column 64s + i) or a packet
est_valid     out  1      output word valid
est_sof       out  1      first estimate word of a frame
est_rsp       out  1      the word is a register read response
est_data      out  168    eight estimates, or a response
ts_south      in   256    timestamp bus from the south neighbour
ts_north      out  256    timestamp bus to the north neighbour, three cycles later
scan_en       in   1      scan enable, 0 in ``func``
scan_in       in   32     scan chain inputs
scan_out      out  32     scan chain outputs
============  ===  =====  ==============================================================

A word with ``in_valid`` = 0 is ignored whatever the other inputs carry. ``est_sof``, ``est_rsp``
and ``est_data`` have meaning only while ``est_valid`` = 1.

Frames
======

A frame is 1,024 segments, sensor rows r = 0 to 255 in order and four segments s = 0 to 3 in each
row. Segment s of row r carries sensor pixels x = 64s to 64s + 63, with bit i as pixel 64s + i. A
segment is a word with ``in_valid`` = 1 and ``in_pkt`` = 0. ``in_sof`` = 1 marks segment 0 of row
0 and starts a frame, and ``in_sol`` = 1 marks segment 0 of every row. The segments of a frame are
numbered 0 to 1,023 in arrival order, and the frame ends with its 1,024th segment. Between frames
the block is idle and accepts packets.

Idle cycles (``in_valid`` = 0) may come anywhere, inside rows too. The block accepts a word in
every cycle, so a frame takes 1,024 cycles when its segments come back to back, and each packet
takes one more cycle between frames.

The figures of this note are for ``LANES`` = 8, the size that is built. At ``LANES`` = 4 every
other input cycle must be empty, packets included, so a frame takes at least 2,048 cycles.

The frame count n is the number of frames started since reset or the last clear. A frame that
starts gets the index f = n (16 bits, wrapping), and n then increments. A frame with
f mod 16 = 15 is a block-end frame.

Shift and coverage
==================

Each frame uses the shift (dx, dy), 7-bit two's complement values from -64 to +63, latched at its
``in_sof`` segment. dx and dy hold until a SHIFT packet replaces them. Reset sets both to 0, and a
clear leaves them unchanged.

- Stabilized pixel (x, y) takes sensor pixel (x - dx, y - dy). It is covered when
  0 <= x - dx <= 255 and 0 <= y - dy <= 255. Otherwise it has no data (bit 0, coverage 0).
- Sensor row r is processed as stabilized row y = (r + dy) mod 256. When r + dy lies outside 0 to
  255, the whole stabilized row is uncovered.
- Every stabilized pixel is updated exactly once in every frame, covered or not.

Output words
============

Words leave in input order. A segment of sensor row r gives the word of stabilized row
y = (r + dy) mod 256 and stabilized segment t = 4y + s. So the first word of a frame, with
``est_sof`` = 1, belongs to row dy mod 256 and segment t = 4 (dy mod 256), and the rows follow as
dy + 1, dy + 2 and so on, wrapping at 256. Bank b = (t + f) mod 8 reports segment t, and its word
carries the pixels x = 64s + 8j + b of row y for lanes j = 0 to 7. Each pixel is therefore
reported once in every eight frames. The words carry no index, and the host places them from t
and f and its own shifts.

=========================  ==========================================
field                      estimate word (``est_rsp`` = 0)
=========================  ==========================================
est_data[21j+11:21j]       E of lane j, 12 bits, unsigned Q3.9
est_data[21j+20:21j+12]    L of lane j, 9 bits
=========================  ==========================================

E and L follow the pixel rules of the specification (``plan.rst``, *Pixel rules*), which also
fix the state that a word reports on a frame with a restart.

A read response has ``est_valid`` = 1, ``est_rsp`` = 1 and ``est_sof`` = 0, with
``est_data[15:0]`` the register value, ``est_data[23:16]`` the address and ``est_data[167:24]``
zero. SHIFT and WRITE packets, dropped packets and dropped segments produce no word.

Latency
-------

A read packet sampled at edge n gives its response at edge n + 15. The last segment of a row
(s = 3) sampled at edge n gives its word at edge n + 15. Segment s < 3 waits for segment s + 1 of
the same row, so when that segment is sampled at edge m, the word of segment s is at edge
m + 14. With no idle cycles every word is therefore at edge n + 15, for every bank. An idle cycle
delays only the word of the segment before it, and a response never meets an estimate word,
because every output slot belongs to one input word.

At ``LANES`` = 4 a response is at edge n + 16, the word of segment s < 3 at m + 15 and the word of
segment 3 at n + 17. With the empty cycle that every segment needs, the word of segment s < 3 is
then at n + 17 too.

Packets
=======

A packet is a word with ``in_valid`` = 1 and ``in_pkt`` = 1, legal only between frames. Packets
are processed in input order.

=======  ======  ============================================================================
opcode   name    fields and action
=======  ======  ============================================================================
4'h1     SHIFT   dy in ``in_data[13:7]``, dx in ``in_data[6:0]``, used from the next frame
4'h2     WRITE   address in ``in_data[55:48]``, data in ``in_data[15:0]``
4'h3     READ    address in ``in_data[55:48]``, response in the packet's own output slot
other    none    dropped, sets BAD_OPCODE
=======  ======  ============================================================================

The opcode is ``in_data[63:60]``. Other bits of a packet are ignored.

Registers
=========

Registers are 16 bits wide with 8-bit addresses. A read returns the value after all earlier
input words, segments included, so a write followed by a read returns the new value even in
consecutive words. CAP and
THRESHOLD reach the banks at the next frame start, which latches them for the whole frame.

=======  ===========  ======  =======  ==============================================================
address  name         access  reset    meaning
=======  ===========  ======  =======  ==============================================================
0x00     CAP          RW      511      window cap in bits [8:0]. The written 16-bit value is clamped
                                       to 16 to 511 as an unsigned number, and a read returns the
                                       clamped value.
0x01     THRESHOLD    RW      0x1000   LLR restart threshold, unsigned, in units of 1/512 (8.0 at
                                       reset)
0x02     CONTROL      RW      0        bit 0 CLEAR. Writing 1 requests a clear at the next frame
                                       start, and the bit returns to 0 when that frame starts.
                                       Writing 0 cancels the request. Bits [15:1] read 0.
0x03     ERRORS       R/W1C   0        sticky error flags (below). Writing 1 to a bit clears it.
                                       Bits [15:6] read 0. Bit 5 was added in release 1.3 by
                                       ECO 2.
0x04     FRAME_COUNT  RO      0        frame count n. A clear, whatever its cause, takes effect
                                       when the next frame starts.
0x05     SHIFT        RO      0        {2'b0, dy, dx} for the next frame, as the last SHIFT packet
                                       set them
0x06     DROPPED      R/WC    0        number of dropped input words (below). A write between
                                       frames clears it, whatever its data. Added in release 1.1
                                       by ECO 1.
=======  ===========  ======  =======  ==============================================================

Unlisted addresses read 0 and ignore writes. Writes to read-only registers are ignored, with
DROPPED as the one exception, because a write clears it. None of these sets an error flag.

Error flags
===========

===  =============  ===========================================================================
bit  name           set when
===  =============  ===========================================================================
0    PKT_IN_FRAME   a packet arrives inside a frame (after ``in_sof`` and before the 1,024th
                    segment). The packet is dropped whatever its opcode, with no response.
1    SHORT_FRAME    ``in_sof`` arrives before the current frame's 1,024th segment
2    LONG_FRAME     a segment without ``in_sof`` arrives outside a frame, after the 1,024th
                    segment or before the first ``in_sof`` after reset. The segment is dropped.
3    ROW_MARKER     ``in_sol`` differs from (segment number mod 4 = 0) for a segment inside a
                    frame, or ``in_sof`` comes without ``in_sol``
4    BAD_OPCODE     a packet between frames has an opcode other than 1, 2 or 3
5    DROP_OVERFLOW  a word that DROPPED counts is dropped while DROPPED holds 65,535, so the
                    count has lost that word. Added in release 1.3 by ECO 2.
===  =============  ===========================================================================

Every flag is raised by one input word, and flags are set and cleared in input order. A W1C
write clears the flags raised by earlier words and leaves a flag raised by a later word set. An
event and a write never reach the register in the same cycle, because each cycle decodes exactly
one input word, and a word that writes ERRORS raises no flag.

Dropped words
=============

DROPPED counts the input words that the block has dropped since reset or since it was last
cleared. These are the segments outside a frame (LONG_FRAME), the packets inside a frame
(PKT_IN_FRAME) and the packets with a bad opcode (BAD_OPCODE), and each such word counts once.
The count is 16 bits, unsigned, and holds at 65,535 rather than wrapping.

- A WRITE packet to 0x06 between frames clears the count.
- A WRITE packet to 0x06 inside a frame is dropped like any packet there. It counts one and
  clears nothing.
- Reset clears the count. A frame clear by CONTROL bit 0 leaves it unchanged.
- A dropped word that finds the count at 65,535 sets DROP_OVERFLOW (ERRORS bit 5). A clear of
  DROPPED leaves that flag set, and only a W1C write or reset clears it.
- Drops and clears take effect in input order, as for ERRORS. A clear removes the drops of
  earlier words, and a drop by a later word counts. A read returns the count after all earlier
  input words, segments included.

Malformed frames and packets
============================

- A short frame ends at the early ``in_sof``. That segment starts a new frame, which starts as
  after a clear.
- A segment outside a frame is dropped, and the next frame starts as after a clear.
- A row-marker fault changes nothing else. The segment is processed by its position in the frame,
  and an ``in_sof`` without ``in_sol`` still starts a frame.
- A packet inside a frame is dropped and the frame goes on. A packet with a bad opcode between
  frames is dropped.
- A frame that starts as after a clear has the row-valid map cleared, so every pixel starts from
  an empty state, and gets f = 0. dx, dy, CAP, THRESHOLD, ERRORS and DROPPED are unchanged, and
  a pending CLEAR request is consumed.
- After a frame that ends short, the number and content of the output words from the edge of the
  early ``in_sof`` up to the ``est_sof`` word of the frame that it starts are unspecified, and
  ``est_sof`` may be 1 among them. Everything from that word on is specified.

Where requests meet
===================

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - case
     - outcome
   * - Write, then read of one register between the same frames
     - The read returns the written value (CAP clamped), also in consecutive words.
   * - Several writes or SHIFT packets between the same frames
     - The last one before the frame start is used, and reads in between see each value in turn.
   * - Read response and estimate words
     - They never meet, because a response takes its packet's output slot and each segment takes its
       own.
   * - SHIFT packet and the frame start
     - A SHIFT packet sampled at any edge before the ``in_sof`` edge, the one just before included,
       applies to that frame. Inside a frame it is dropped and changes nothing.
   * - CLEAR and the bypass
     - The first frame after a clear reads every pixel as empty, also rows whose last update is
       still in flight when dy decreases. That frame's update is written after the pending one.
   * - CLEAR written, then 0, before the frame start
     - No clear takes place.
   * - dy decreasing between frames
     - The rows shared by both frames build on the previous frame's result, so no update is lost.
       This also holds for the first two frames after reset or a clear.
   * - CAP lowered below a window's length
     - The window grows in at most one more covered frame, then stops, and restarts at its next
       block end, empty if that block had an uncovered frame.
   * - Error event and a W1C write of that flag
     - Input order decides, as above. They never reach the register in the same cycle, because
       each cycle decodes exactly one input word, and a word that writes ERRORS raises no flag.
   * - Dropped word and a write that clears DROPPED
     - Input order decides, as above. They never reach the register in the same cycle, because
       each cycle decodes exactly one input word, and a word that clears DROPPED is not dropped.
   * - ``in_pkt`` together with ``in_sof``
     - The word is a packet.

Reset
=====

The block has one clock domain, and ``rst_n`` resets all of it except the timestamp stations.

- ``rst_n`` is asserted asynchronously and must stay low across at least one rising edge. With
  E the first rising edge after it falls, the input word sampled at E is still taken in and is
  lost with the rest of the traffic, and no input word is accepted from E + 1 on. A receiver
  samples ``est_valid`` = 0 from edge E + 2 on, and every word that it samples before, at E and
  E + 1 among them, is whole. Where ``rst_n`` falls within the synchronizer's setup and hold
  window at E, these edges may each come one cycle later. Words in flight are lost, and the frame
  in progress is abandoned.
- In reset every register takes its reset value, the row-valid map is cleared, the frame count
  is 0, dx = dy = 0, and the block is between frames.
- ``rst_n`` is released through a two-flop synchronizer. If it rises between edges E0 and E1,
  clear of the synchronizer's setup and hold window at E1, the words sampled at E1 and E2 are
  ignored and the word sampled at E3 is the first one accepted. It is accepted also when it is an
  ``in_sof`` segment or a packet. ``est_valid`` stays 0 until the first word after reset reaches
  the east pins.
- A segment without ``in_sof`` after reset is outside a frame and sets LONG_FRAME.
- The timestamp stations have no reset and keep passing ``ts_south`` to ``ts_north`` during
  reset, because the bus carries its own qualifiers and belongs to the neighbours. After power-up
  the first three cycles of ``ts_north`` are unknown.
- After scan shift (``scan_en`` = 1) the block must be reset before it is used.

Timestamp bus
=============

``ts_south`` sampled at edge n is on ``ts_north`` at edge n + 3, bit for bit, through exactly
three registers and no other logic.

Scan
====

In ``shift`` mode ``scan_en`` is 1 and ``clk`` runs at 5 ns. Chain i runs from ``scan_in[i]`` to
``scan_out[i]``. Chains 4b to 4b + 3 pass through bank b and a share of the top's registers. The
chain lengths are set in layout. In ``shift`` the clock gates are forced on and every SRAM's chip
enable is held off. In ``func`` ``scan_en`` must be 0.

Bank partition ports
====================

Each ``pce_bank`` copy has these ports. "Cycle n" is the edge at which the bank samples a port.

================  ===  =====  ===============================================================
port              dir  width  meaning and timing
================  ===  =====  ===============================================================
clk               in   1      clock, not registered
rst_n             in   1      synchronous reset, active low, registered at the port
scan_en           in   1      scan enable, not registered
scan_in           in   4      scan chain inputs, not registered
scan_out          out  4      scan chain outputs, not registered
seg_rd            in   1      read command, cycle n
seg_rd_row        in   8      stabilized row y (SRAM address), cycle n
seg_rd_seg        in   2      segment s (selects triple s), cycle n
seg_valid         in   1      pixel beat of the same segment, exactly cycle n + 2
seg_pix           in   8      pixel bit of lane j in bit j
seg_cov           in   8      coverage of lane j in bit j
seg_row_valid     in   1      row-valid bit (0 reads the state as zeros, over the bypass)
seg_sof           in   1      first segment of a frame, latches ``cfg_cap`` and
                              ``cfg_threshold``
seg_blk_end       in   1      this frame is a block-end frame
seg_report        in   1      this bank reports this segment
cfg_cap           in   9      cap, 16 to 511
cfg_threshold     in   16     threshold
est_valid         out  1      exactly 5 cycles after ``seg_valid`` with ``seg_report`` = 1,
                              0 otherwise
est_data          out  168    lane j in bits [21j+20:21j], laid out as at the top
================  ===  =====  ===============================================================

Every port except ``clk``, ``scan_en``, ``scan_in`` and ``scan_out`` is registered at the pin.
``seg_valid`` and the other beat signals follow ``seg_rd`` by exactly two cycles in legal
operation. When ``rst_n`` at the bank pin is high from cycle m on, the top sends ``seg_rd`` no
earlier than cycle m + 2. During reset ``est_valid`` is 0 and no SRAM is enabled. After a
malformed frame two reads of one triple may fall within four cycles, and the bank must then
neither hang nor lose a write of a legal sequence. A beat without its read command, a read
command without a beat, and the cap and threshold that the bank uses before its first ``seg_sof``
are specified in ``plan.rst`` (*Memory organization* and *Pixel rules*). The port budgets are
derived in the specification (``plan.rst``, *Period split at the bank ports*).
