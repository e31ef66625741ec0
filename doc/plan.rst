=========================
Obihiro-PCE specification
=========================

Obihiro-PCE estimates the photon flux of every pixel of a 256 x 256 SPAD imager from its
one-bit frames. It runs on one clock, ``clk``, at 1.41 GHz (709 ps) in ASAP7. The design is a
top level, ``pce_top``, with eight copies of one hardened bank partition, ``pce_bank``, placed in
two rows of four on a horizontal spine. Each bank keeps 24 bits of state for 8,192 pixels in 12
single-port SRAMs (``fakeram_256x64``, 256 words of 64 bits), so the design holds 96 SRAMs. The
specification estimates about 310,000 placed cells, 36,000 in each bank and 20,000 in the top.

Planned size
------------

The cell figures are estimates, and the design comes out below them. By sign-off's count, which
leaves out the SRAMs and the banks, synthesis gives 22,201 cells in a bank and 9,037 in the top (run
R29). Placed and routed, a bank holds 25,397 cells and the top 17,828, spares included (run R29), so
the block places about 221,000 cells against the estimate of about 310,000. ``LANES`` = 8 is the top
of its range, so the size parameter cannot bring the count nearer. Most of a lane is its three
512-entry log tables, and most of the top is registers (run R01). No logic was added to reach the
estimate. The sign-off's planned-size ceiling is set at twice the estimates (72,000 cells for the
bank and 40,000 for the top), and both levels are well inside it.

A frame arrives as 256 rows of four 64-pixel segments, one segment a cycle, so a frame takes
1,024 cycles. Every segment updates 64 pixels and produces one 168-bit output word with the
estimates of eight pixels from one bank. The input has no back-pressure, so the design never
stalls. What the host sees at the pins and registers is specified in ``interface.rst``, and
chip integration is described in ``integration.rst``.

Frames and accumulation
=======================

We take the input format and the way of accumulating from YAO et al., *An Ultra High-speed
Object Location Processor for SPAD Spike Image Sensors*, Acta Photonica Sinica 51(11), 2022.

- The sensor uses row-rolling exposure and delivers each frame as a one-bit image, row by row
  (Section 1.1). A row is read out over several cycles, with frame and row markers (Section 3.1).
  Our rows are 256 pixels in four 64-bit segments, marked by ``in_sof`` and ``in_sol``.
- Intensity is recovered by accumulating one-bit frames over a window (Section 2.1). Because each
  frame contributes one bit per pixel, the accumulation needs additions only (Section 2.2).

We keep the add-only accumulation but not the paper's sliding window, which subtracts the oldest
frame and so must store it. Our window only grows, up to a cap, and a likelihood-ratio test
restarts it when the scene changes. The state per pixel is then a count and a length, and no
frame history is kept.

The host stabilizer sends a whole-pixel shift (dx, dy) for every frame. The shifter places each
sensor pixel at its stabilized position, and a stabilized pixel without a source is marked as
uncovered, which keeps its window unchanged.

Data flow
=========

- The input stage at the west end of the spine registers the stream, tracks the frame, row and
  segment position, decodes packets, and holds the registers and the 256-bit row-valid map.
- The shifter applies dx and dy. The vertical shift changes only the row address,
  y = (r + dy) mod 256, and a sensor row that falls outside the sensor becomes an uncovered row.
  The horizontal shift is a funnel shift over up to three consecutive segments of one row. The
  shifter is driven by ``in_valid``. Stabilized segment s leaves when sensor segment s + 1 has
  arrived, or at once for the last segment of a row, so idle cycles inside a row are allowed.
- Four column stations along the spine carry the shifted segment east, one register stage per
  bank column. Station c hands bank b the eight pixels whose stabilized column x has
  x mod 8 = b. Banks 0 to 3 form the south row and banks 4 to 7 the north row, with bank b in
  column b mod 4.
- With every segment the top sends each bank the stabilized row, the segment index, eight pixel
  and eight coverage bits, the row-valid bit and the frame-start, block-end and report flags. The
  SRAM read command for the segment goes out two cycles ahead of its pixels.
- The estimate chain runs east through the same four stations. Station c passes the word from
  the west or takes the word of its reporting bank. A word from any column crosses five spine
  stages in all, so every bank has the same latency and the chain needs no arbitration.
- The output stage at the east end registers the word and drives the ``est_`` port.

Reporting is staggered on the stabilized segment index t = 4y + s and the frame index f. Bank b
reports segment t when (t + f) mod 8 = b, so exactly one bank reports in each cycle, and each
pixel is reported once in every eight frames whatever the shifts do.

Bank partition
==============

A bank has ``LANES`` lanes, a package constant (range 4 to 8). The RTL supports 8 and 4. At 4
lanes each lane takes two pixels and the input must leave every other cycle empty, so the frame
rate halves. The bank holds no bank number. Everything that differs between copies arrives on its
ports.

We set ``LANES`` = 8 after the first synthesis (run R01). It is the only size that keeps one frame
per 1,024 cycles. At 4 lanes a frame takes 2,048 cycles and the bank latency grows to 6. The last
segment of a row then waits one cycle more in the shifter, so that its two beats follow those of
segment 2, and with the empty input cycle that every segment needs, a word leaves 17 cycles after
its segment, one over the specification's limit of 16, which the built size of 8 lanes meets.
Both sizes stay well below the specification's 36,000 cells (21,046 at 8 lanes, 12,594 at 4 by
the synthesis tool's count with the SRAMs, run R01), so the cell count does not decide it.

State word
----------

============  ========  =========================================================
field         bits      meaning
============  ========  =========================================================
C             [8:0]     photons in the window
L             [17:9]    frames in the window, up to the cap (at most 511)
k             [22:18]   photons in the current 16-frame block (0 to 16), or 31
                        when the block had an uncovered frame
sat           [23]      the window reached the cap and has stopped accumulating
============  ========  =========================================================

Every state written must keep k at most 16 (or exactly 31), C at most L, and L at most 511. The bank
asserts these invariants in simulation, except from the first cycle of scan shift until the reset
that must follow it, since the lanes then compute from stale read data.

Memory organization
-------------------

The memory is organized by segment. SRAM triple s (three SRAMs side by side, 192 bits) holds
segment s of every row for all eight lanes, at address y, with lane j in bits 24j to 24j + 23.
A segment reads only its own triple, two cycles before its pixels reach the lanes, so no row
buffer is needed, and the lanes write the result back to the same triple.

- A read always wins the port. A waiting write sits in a one-entry write buffer per triple until
  the next free cycle, which exists because each triple is read and written at most once in four
  cycles.
- A read whose row and segment are still in the lane pipeline or in the write buffer takes the
  newer state by bypass. This happens only across a frame boundary when dy decreases, because
  the last rows of one frame are then the first rows of the next.
- A row whose row-valid bit is clear is read as all zeros, and this takes priority over the
  bypass. The top samples a row's bit at the row's first segment, sends it with all four
  segments, and sets it when the row's last segment is issued. Reset, a clear and a malformed
  frame clear the whole map, so the SRAMs are never initialized and need no reset sweep.
- After a malformed frame two reads of one triple can fall within four cycles. The bank must then
  neither hang nor lose a write that belongs to a legal sequence, and the invariants must still
  hold.
- Every beat at the top follows its read command. A beat at the bank ports without a read
  command two cycles before it is still processed and gives its estimate word when ``seg_report``
  is set, but nothing is written back. It starts from an all-zero state when its row-valid bit is
  clear, and its word is otherwise unspecified. A read command without a beat only loads the
  read-data register of its triple.

The platform's simulation model of ``fakeram_256x64`` ORs each write into the old word and reads X
after a cycle without a read. We therefore use our own model (the LEF's pins, an ordinary
overwrite, the old word on a write cycle, output held while ``ce_in`` is 0) and name it as the
macro's model. The read-data registers load only in the cycle after a read. Each triple's clock
is gated by its accesses, because the SRAM's Liberty charges 1.345 pJ on every clock edge and
sign-off adds the 2 mW per SRAM on top of that.

Pixel rules
-----------

Every stabilized pixel is visited exactly once per frame, with its bit p and coverage bit c. The
bank latches the cap and the threshold on the first segment of each frame, so a frame is processed
with one setting throughout. From reset until the first beat with ``seg_sof`` the bank uses the
registers' reset values, a cap of 511 and a threshold of 4096 (8.0). All table values are integers
in units of 1/512.

1. Update.

   - Covered: k' = 31 if k = 31, else k + p. If sat is clear, C' = C + p and L' = L + 1, else
     C' = C and L' = L.
   - Uncovered: k' = 31, C' = C, L' = L.
   - In both cases sat' = (L' >= cap).

2. Report, if the pixel's bank reports this segment. E is taken from C' and L', after this frame's
   update and before any restart. E = 0 if L' = 0, E = 4095 if C' = L' > 0, and otherwise
   E = LN[L'] - LN[L' - C']. The word carries E (12 bits, unsigned Q3.9) and L'.

3. Block end, on frames with f mod 16 = 15, in this order.

   - If L' > cap, the window restarts. With k' = 31 it restarts empty (C = 0, L = 0, k = 0,
     sat = 0), otherwise as the block (C = k', L = 16, k = 0, sat = (16 >= cap)).
   - Else, if k' = 31, the test is skipped. A window at the cap (sat' = 1) is halved, C = h(C'),
     L = h(C') + h(L' - C'), k = 0 and sat = 0, where h(x) = x div 2, plus 1 when x mod 4 = 3
     (half of x, a remainder of one half going to the even neighbour). Otherwise C', L' and sat'
     are kept and k = 0.
   - Else LLR = T[k'] + 16 (LN[L'] - LN[L' - C']) - k' (LN[C'] - LN[L' - C']). If LLR exceeds
     the threshold (a signed compare, the threshold taken as non-negative), the window restarts
     as the block (C = k', L = 16, k = 0, sat = (16 >= cap)). Otherwise C', L' and sat' are kept
     and k = 0.

   On other frames C', L', k' and sat' are written.

The tables are LN[x] = round(512 ln x) for x = 1 to 511, and T[k] = round(512 (k ln(k/16) +
(16 - k) ln(1 - k/16))) for k = 0 to 16, with 0 ln 0 = 0 and round(v) = floor(v + 0.5). In the
test only, ln 0 is taken as ln(1/2), so LN[0] = -355. The report never reads LN[0], because
C' = L' gives full scale there. The LLR lies between -3,313 and 56,768 and fits 19 bits signed.
Check values are LN[16] = 1420 and LN[511] = 3193.

=====  =====  =====  =====  =====  =====  =====  =====  =====
k      0, 16  1, 15  2, 14  3, 13  4, 12  5, 11  6, 10  7, 9
T[k]   0      -1915  -3087  -3953  -4607  -5088  -5420  -5614
=====  =====  =====  =====  =====  =====  =====  =====  =====

T[8] = -5678. With these rules a window with C = 0 and k = 0, or with C = L and k = 16, gives
LLR = 0. A frozen dark window (C = 0, L = 511) that meets one photon in a block gives LLR = 1633,
well below the threshold's reset value of 4096 (8.0), where a large negative ln 0 would restart
every such window.

A block with an uncovered frame is not tested, because k then counts the photons of an unknown
number of frames, and the 24 bits of state hold no count of covered frames. A pixel at the edge of a
jittering shift is uncovered in some frame of every block, so its window is never tested. Without
the halving such a window would stay fixed once it reached the cap, whatever the light did. Halved
at the cap, it keeps its rate, grows again from its covered frames and is halved again when it
reaches the cap, so the old light's weight halves each time. Photons and misses are halved apart.
Rounding both down would keep a single miss for good at an even cap, so that a bright edge pixel at
CAP = 32 never read above LN[32] = 1774. With the rounding to the even neighbour a lone photon or a
lone miss is dropped at a halving, which reads the darkest and brightest edge pixels a little darker
and brighter. With a one-pixel dither at CAP = 32 (eight covered frames a block), a dark window (C =
0, L = 32) that turns bright is halved at the first block end, reads C/L = 8/24 at the second and
30/32 at the ninth, and full scale from the twelfth on. At CAP = 511 each halving takes 32 blocks
with that dither, and 512 blocks with one covered frame a block, so the estimate of such a pixel
follows a change over a few thousand to a few tens of thousands of frames, where a covered pixel's
window restarts at the first block end with enough covered frames. A pixel that is out of view for a
whole block at the cap loses half its window once, and keeps the rest until it is covered again.

Top level
=========

Packets are single words with ``in_pkt`` set, legal only between frames. They carry a shift for
the next frame, a register write or a register read. Writes and shifts take effect at the next
frame start. A read response takes the output slot of its own packet word, which is always free
because a packet word carries no pixels. The registers hold the cap, the threshold, a clear
command, sticky error flags, the frame count, the current shift and, from release 1.1 (ECO 1),
the number of dropped input words. From release 1.3 (ECO 2) a sixth error flag, DROP_OVERFLOW,
is set when a word is dropped while that count holds at 65,535, so the host learns that the count
has lost words. A frame that ends short, a segment beyond the 1,024th and the clear command all
make the next frame start with the row-valid map and the frame count cleared.

The timestamp bus enters at ``ts_south``, passes exactly three registers of the top, and leaves at
``ts_north``. It has no other logic and no reset. Station 1 sits at the south end of the central
channel of the south row, station 2 in the spine at the die centre, and station 3 at the north end
of the central channel of the north row.

Clocks, resets and modes
========================

- One clock, ``clk``, enters on the west edge beside the spine. The top's tree runs a trunk to
  the die centre and an H-tree along the spine to a tap per column. Each tap drives its station
  and, behind a branch buffer, the two bank clock pins of its column. Each timestamp station has
  a tap of its own inside its fence, fed from the die centre on wide wires, because small buffers
  on the 150 um wires down the channels made stations 1 and 3 late. The top's tree is balanced
  against the bank's own insertion delay, aimed at the middle of the early and late clock paths of
  the bank's timing view, where the bank's registers sit, so that registers on both sides of each
  bank port are aligned. The taps are trimmed after routing by the threshold voltage of their
  buffers alone (run R08). Port registers lie within 35 ps of the mean clock arrival at each
  level (7.1 ps in the bank, 8.0 ps at the top, runs R05 and R14).
- ``rst_n`` is asynchronous and active low at the top. It is synchronized behind
  ``pce_reset_sync`` and then distributed as a synchronous reset, pipelined through the stations.
  Only the synchronizer's first flop is cleared by ``rst_n`` itself. Its second flop is a plain
  register, so the fall reaches every synchronous reset behind it at a clock edge, the port
  registers' among them, and all flags of an output word change at the same edge. The release
  takes two edges, as before, and the assertion one. Each bank's reset ends at
  least two cycles before the top can send it a read command. No port accepts a transfer in
  reset. Every other register has a synchronous reset or none, because ASAP7's scan flops have
  no asynchronous reset. The design has one clock domain, so a reset always resets all of it,
  except the timestamp stations.
- The modes are ``func`` (709 ps) and ``shift`` (scan shift, ``clk`` at 5 ns, ``scan_en`` = 1).
  In ``shift`` the clock gates are forced on through their test enable and every SRAM's chip
  enable is held off.
- Each bank has four scan chains. The top has 32, each made of one bank chain and a share of the
  top's registers. The reset synchronizer is not scanned.
- SRAMs sit behind ``pce_sram_256x64``, clock gates behind ``pce_clock_gate`` (ICG cell, test
  enable on ``scan_en``) and the synchronizer behind ``pce_reset_sync``.

Floorplan
=========

The south row holds banks 0 to 3 in orientation R0 with their pins on the north edge. The north
row holds banks 4 to 7 mirrored about the x axis (MX), so their pins face the spine too. The
spine between the rows holds the stations and all top logic. It is the region given to the top
logic and not a channel between partitions.

Both outlines are built, and from here on they are fixed (RTL freeze). The bank is 140.454 x
140.670 um (runs R02, R05) and the die 617.382 x 329.940 um (run R03). The derivations below give
the figures as built.

=========================  =========================================================
edge                       what
=========================  =========================================================
west, at the spine         ``in_`` port, ``clk``, ``rst_n``, ``scan_en``, ``scan_in``
east, at the spine         ``est_`` port, ``scan_out``
south, middle 200 um       ``ts_south``
north, middle 200 um       ``ts_north``
=========================  =========================================================

Bank outline
------------

Utilization is counted as sign-off's utilisation_pct counts it on the routed bank: standard
cells (taps included, fill and decap excluded) and macros over the core area. The outline is sized
from the synthesized bank (run R02), with flops counted as the scan flops that replace them and a
fifth added for taps, placement repair, the clock tree and the hold buffers at the SRAM inputs.

==============================  ===============  ==========================================
item                            um2              basis
==============================  ===============  ==========================================
12 SRAMs                        8,426.9          16.72 x 42.0 um each
standard cells                  2,858.5          synthesized, as scan flops (run R02)
growth                          571.7            a fifth of the standard cells
total                           11,857.1
core at 62%                     19,124.4         11,857.1 / 0.62, 138.29 um square
core as snapped                 19,155.1         138.294 x 138.510 um (run R02)
==============================  ===============  ==========================================

The core width is snapped up to the 0.054 um site and the height up to the 0.27 um row, which gives
2,561 sites by 513 rows. The outline adds 1.08 um on every side to keep the pins off the core's
supply straps, so the bank is 140.454 x 140.670 um (runs R02, R05). The routed bank fills 61.38% of
its core (run R05). The row count is odd, which is harmless, because the top meets a bank only at
its symmetric M6 straps and keeps its own rows 2 um clear of the banks.

- The SRAM band lies along the edge away from the spine, with SRAM m of every triple in memory
  column m. It holds two rows of SRAMs of 42.0 um, one cell row (0.27 um) apart. The rows cannot
  abut, because the SRAM's lowest pin (``rd_out[0]``) lies 0.048 um above its edge and M4 needs
  0.072 um beside the wide obstruction of the SRAM below (run R05). Each column is a back-to-back
  pair (MY and R0) whose pin edges face a pin channel. Six SRAMs and three channels of 12 um would
  need 136.32 um, and the core is wider, so the channels take the rest, (138.294 - 6 x 16.72) / 3 =
  12.658 um each (run R02).
- The pin channels hold the read-data registers, the write multiplexers and the hold buffers that
  the SRAM inputs need. Their rows are narrower than 14 um, where the stock tap insertion places
  no tap inside a row beside a macro. Each such row still ends in a tap cell on both sides, which
  the platform uses as its end cap.
- The logic band between the SRAMs and the spine edge is about 54 um tall. Lane j is best placed
  beside the memory column that holds most of its bits (lanes 0 to 2 by column 0, 3 and 4 by
  column 1, 5 to 7 by column 2). The floorplan gives the lanes, the control and the port registers
  no region, and the placer places them from their nets and the pins.
- All signal pins (64 inputs, 173 outputs) lie on the spine edge on M5, in lane order, with the
  shared control, configuration, clock and scan pins between lanes 3 and 4. An output register
  then sits near its lane, and each station's bit slice sits above its pins. A mirrored copy keeps
  the same x positions.
- The M6 supply straps are symmetric about the bank's horizontal centre line, so the same top
  grid meets them in R0 and in MX.

Spine height
------------

Over a bank the top has only M7, which runs north-south, so every east-west wire runs in the
spine. The wires that cross one column boundary set its height.

==============================================  =======
group                                           wires
==============================================  =======
estimate chain (valid, sof, rsp, 168 data)      171
segment pixels and coverage                     128
read command, row, segment, flags, f mod 8      18
cap and threshold                               25
reset                                           1
top scan (estimate)                             8
total                                           351
==============================================  =======

The spine's east-west layers are M2 (36 nm pitch), M4 (48 nm) and M6 (64 nm). We count a quarter
of the M2 tracks, since the cells' pins and rails take the rest, and half of the M4 and M6 tracks,
after the router's reserve, the supply via stacks and the turns into the bank pins. That gives
6.94 + 10.42 + 7.81 = 25.17 tracks per um. The through wires may fill half of them, so that the
local nets of the top logic keep the other half, 12.59 per um. The spine then needs
351 / 12.59 = 27.9 um, and we take 28.08 um (104 rows, run R03). The first global route of the
placed top left 10 edges over by one track, all with free tracks beside them (run R03).

Channels, edge bands and die
----------------------------

Channels between the partitions of a row are at most 12 um wide by the specification. The banks
are placed on a 0.432 um grid in x (the common multiple of the site width and the M5 pitch), so
that their M5 pins fall on the top's tracks.

- The column pitch is 140.454 + 12 um snapped down to the grid, 152.064 um, so every channel is
  11.61 um wide (run R03). The central channel of each row carries the timestamp bus on M3, M5 and
  M7, which give 322 + 241 + 181 = 744 tracks, so the 256 wires use 34%. Timestamp stations 1 and
  3 sit at its ends, and the side channels hold no cells.
- The ``ts_south`` and ``ts_north`` pins are spread over the middle 200 um of their edges. An edge
  band along the south and the north edge carries half of the bus from each side into the central
  channel, 128 wires, which by the spine's rule need 128 / 12.59 = 10.2 um, so the band is 10.26
  um (38 rows). The banks sit the same distance, snapped to the grid (10.368 um), from the west
  and east edges.
- The top's core lies two rows (0.54 um) inside the die.

The die is 2 x 10.368 + 3 x 152.064 + 140.454 = 617.382 um wide and
10.26 + 140.67 + 28.08 + 140.67 + 10.26 = 329.94 um tall (0.204 mm2, 1.87 to 1, run R03). The bank
columns start at x = 10.368, 162.432, 314.496 and 466.56 um. The south row starts at y = 10.26 um,
the spine at 150.93 um and the north row at 179.01 um. The central channel runs from x = 302.886
to 314.496 um, inside the middle 200 um (208.691 to 408.691 um).

The west and east pins lie within the spine's height on M4 and M6 (103 pins on the west, 203 on
the east), and the clock pin sits on the spine's centre line.

Budgets
=======

Top ports
---------

The top's own ports take the specification's delays: ``in_`` 285 ps and ``ts_south`` 390 ps on
inputs, ``est_`` 355 ps and ``ts_north`` 320 ps on outputs, minimum 0, with a BUFx4 (RVT) driver and
a 5 fF load. The ``in_`` and ``est_`` registers sit at their pins. A timestamp station at the end of
the central channel is up to about 100 um of edge-band wire from its farthest pin. After 25 ps of
uncertainty and 35 ps of skew, ``ts_south`` leaves 259 ps for that wire and the station's setup, and
``ts_north`` leaves 329 ps for the station's clock-to-output and the wire.

Period split at the bank ports
------------------------------

Each bank port group has a register on either side, a station register in the top and a port
register in the bank. The scan ports have scan flops of their chains instead, or the top's own scan
ports on the top's side. We split the period between the two once, at the bank pin, for every group.
Both shares count from the mean clock arrival at the bank's own registers, which the bank's
constraints take as the reference of every port delay (``at_mean_arrival``), so any offset between
the stations' clock and the bank's mean counts against the top's share.

====================================  ======  ========  =========  ====================
port group                            period  top (ps)  bank (ps)  earliest change
====================================  ======  ========  =========  ====================
``seg_*``, ``cfg_*``, ``rst_n`` (in)  709 ps  450       234        at the mean
``est_data`` (out)                    709 ps  300       384        10 ps after the mean
``est_valid`` (out)                   709 ps  450       234        10 ps after the mean
``scan_in`` (in, ``shift``)           5 ns    2,500     2,475      20 ps before the mean
``scan_out`` (out, ``shift``)         5 ns    2,500     2,475      25 ps after the mean
====================================  ======  ========  =========  ====================

- The 25 ps of setup uncertainty comes off the bank's share in both directions, because the bank's
  constraints apply it, so the bank keeps 709 - 300 - 25 = 384 ps of an output and 234 ps of an
  input. The top's share of an input was first 300 ps. Its stations took up to 323 ps of it in
  one routed top, and its reset tree 370 ps in another (run R17), while the bank needs about
  100 ps behind its pins, so the top has 450 ps. On an input that share holds
  the bank's input buffer and the port register's setup, and on an output the port register's
  clock-to-output and the buffer to the pin, each with the port register's own offset from the
  mean.
- The top's share of an input is the station's clock-to-output and its wire to the pin, and of an
  output the wire, the station's three-way multiplexer and its setup. ``est_valid`` selects all 168 multiplexers of its station, so its share is a
  buffer tree rather than a wire. It took 368 to 429 ps in two routed tops against a share of 300
  (run R17), so it has 450 ps, and the bank, which needs about 210 ps, keeps 234.
- Hold takes its 8 ps of uncertainty at the capturing register. An input may change at the
  bank's mean arrival, and ``scan_in`` 20 ps before it, because the top's scan ports reach the
  first bank of each row with little wire. A bank output holds for 10 ps after the mean, and
  ``scan_out`` for 25 ps, because the top's paths from them are short (run R17). At the fast corner the
  top's stations see the clock up to 19 ps ahead of the bank's registers, so a floor of 20 ps after
  the mean failed at every placement (run R17), and the bank's hold repair covers the inputs from
  the mean on.
- In ``shift`` the chip drives ``scan_in`` 1,500 ps after the top's mean arrival and takes
  ``scan_out`` 1,500 ps ahead of the next edge, which leaves 1,000 ps of the top's share for its
  wires between its scan ports and the farthest bank. The bank keeps 5,000 - 2,500 - 25 = 2,475 ps
  for its buffers and the first or last scan flop of each chain.
- In the bank's own timing each input is driven by a BUFx4_ASAP7_75t_R and each output drives
  5 fF, which stand in for the station's cell and wire.
- The top's tree must reach each bank's ``clk`` pin one bank insertion delay ahead of the top's
  registers, so that both sides see the same mean arrival. The routed bank's registers sit 205 ps
  (slow corner) and 112 ps (fast corner) behind its ``clk`` pin, which its views record beside
  their Liberty for the top's tree. In the routed top the clock reaches the banks' ``clk`` pins
  339 to 352 ps (slow) and 231 to 238 ps (fast) after the ``clk`` port, on the late path (run
  R17).

``make check-budgets`` measures every group's share at all eight placements on the routed top read
flat, against each bank's own mean arrival, with setup at the slow corner and hold at the fast one
(run R17).

Period split of the 1,500 MHz grade
-----------------------------------

This grade is release 1.4, which keeps the RTL from before release 1.5's mends and is built at
commit e1cf5a6. The grade runs the same function at 666 ps, in the same outlines and pins. The port
delays stay in picoseconds, because the neighbours' and the host's own logic and wires set them. The
bank's budgets are set before the grade's bank is built, from the split that the routed top of
release 1.3 measured at all eight placements (``make eco2-budgets`` on the release 1.3 build):

====================================  ======  ========  =========  ===================================
port group                            period  top (ps)  bank (ps)  release 1.3 used (top, bank)
====================================  ======  ========  =========  ===================================
``seg_*``, ``cfg_*``, ``rst_n`` (in)  666 ps  450       191        295, about 100
``est_data`` (out)                    666 ps  300       341        218, under 384
``est_valid`` (out)                   666 ps  425       216        380.3, 144.7
====================================  ======  ========  =========  ===================================

- The top's share of an output is the period less the uncertainty less the time after the bank's
  mean at which the top needs it: at its worst placement the top needed ``est_valid`` 303.7 ps after
  the bank's mean, so it used 709 - 25 - 303.7 = 380.3 ps. The bank's side of ``est_valid`` met its
  234 ps with 89.3 ps to spare at its sign-off, so it used 144.7 ps.
- Kept at 450 ps, ``est_valid`` would leave the bank 666 - 25 - 450 = 191 ps. With 425 ps for the
  top and 216 ps for the bank each side has about 45 and 70 ps more than it used at 709 ps, and
  ``est_valid`` stays a class of its own in the closure of both levels. The other groups keep their
  budgets: the top used at most 295 ps of 450 on the inputs and 218 ps of 300 on ``est_data``.
- The scan groups keep their budgets in the 5 ns shift period.

The timestamp inputs count from the reference register of the flat timing (``at_mean_arrival``),
so station 1's setup slack is::

    666 - 25 - 390 - setup time + (station 1's clock arrival - reference arrival) - data path from the pin

A later station 1 clock and an earlier reference gain margin. Station 1's flops are port registers,
which sign-off keeps within 30 ps of the mean arrival, so most of the margin comes from the data
path. Its hold slack at either corner is the data path from the pin less (station 1's clock
arrival - reference arrival) less the 8 ps of uncertainty and the hold time, with the clock arrival
taken late and the reference early, so the same offset counts twice over with the clock derates at
the slow corner. Station 3 into ``ts_north`` is the mirror image. The flat timing prints each term
of the worst path of both stations at both corners (run R27).

Latency
-------

Latency is counted from the edge that samples a segment at the west pins to the edge at which a
receiver samples its word at the east pins, with no idle cycles. The testbench measures 15 cycles
for every bank, 0 to 7 (run R04).

=======================================  ===========
stage                                    cycles
=======================================  ===========
west input register                      1
shifter (waits for the next segment)     3
spine stations to column c               c + 1
bank input register                      1
lane (update, log look-up, estimate)     3
bank output register                     1
estimate chain, column c to the east     4 - c
east output register                     1
total, every bank                        15 (limit 16)
=======================================  ===========

The SRAM read (218 ps clock-to-output, 240 ps with the 10% derate of its typical-only view) is
registered beside the macro, within the two cycles by which the read command precedes the pixels.

IR drop, threshold voltages and layers
--------------------------------------

- Static IR drop is limited to 3% per rail, shared as 2.2% in the top and 0.8% in the bank,
  because the drops add. The top's grid carries the current of all eight banks from the bumps,
  while a bank's path from its M6 straps to its cells is short. Each SRAM counts 2 mW on top of
  its Liberty power, 192 mW for the 96, or about 0.9 W/mm2 of the die before any logic. With the
  logic the block draws 494 mW in the workload run, about 2.4 W/mm2.
- The block sits on the logic die of a stacked sensor, whose face is bonded to the sensor die, so
  its supply can come in through bumps over the whole area rather than from the die's edge. We
  use bumps on 16 um pads in a regular array on M9, in which VDD and VSS columns alternate 27 um
  apart, so that each net has a bump every 54 um in both directions. Micro-bumps of this size on
  this pitch are common between stacked dies, and a hybrid bond could be finer still, so the array
  asks nothing unusual of the stack.
- The top's grid is M8 and M9, joined through M7 to the banks' M6 straps and to the spine's rows.
  M8 and M9 carry only the supply, so their straps are 2 um wide, the widest that the rules
  allow, with a strap of each net every 6 um. Each pad meets the three M9 straps of its own net
  beneath it. The drop analysis takes a bank's whole current at the middle of its M6 straps, so a
  VDD and a VSS strap on M7 stand as a close pair astride every bank's centre line.
- The bank's drop is 0.32% (run R05). The top's is 1.51% on VDD and 1.37% on VSS, and is set by
  the M1 and M2 rails of the top's rows between two M7 straps, under the dense repair buffers of
  the timestamp stations.
- SLVT cells may be at most 32% of the cells of each level. Synthesis uses LVT, RVT and SLVT.
- The bank routes signals and supply on M1 to M6, the top routes signals up to M7, and the top's
  supply is on M8 and M9.

Sizes
=====

The outlines, the spine, the edge bands and the channels are fixed from RTL freeze on. The
specification's cell estimates stay as they are, beside the counts that the runs give.

===========================  ==============================  =================================
size                         value                           status
===========================  ==============================  =================================
lanes per bank               8                               set by run R01
bank outline                 140.454 x 140.670 um            built, fixed (runs R02, R05)
bank core                    138.294 x 138.510 um            built, fixed (run R02)
SRAM pin channels            12.658 um                       built, fixed (run R02)
die outline                  617.382 x 329.940 um            built, fixed (run R03)
column pitch                 152.064 um                      built, fixed (run R03)
channels                     11.61 um                        built, fixed (run R03)
spine height                 28.08 um                        built, fixed (run R03)
edge bands                   10.26 um                        built, fixed (from run R03)
bank cells                   22,201 synthesized (sign-off)   run R29 (36,000 estimated)
bank cells, routed           25,397                          run R29
top cells                    9,037 synthesized (sign-off)    run R29 (20,000 estimated)
bank utilization             61.48%                          routed bank, run R29
latency                      15 cycles                       measured on RTL, run R04
===========================  ==============================  =================================
