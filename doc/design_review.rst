=============
Design review
=============

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 32 24

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - DR-1
     - dx = +8 for a whole block counts uncovered columns 0 to 7 as zeros, so a pixel at C = 128,
       L = 256 restarts and reports E = 0 in place of 0.69.
     - high
     - A coverage bit goes with every pixel. An uncovered pixel keeps C and L and sets k = 31,
       which skips that block's test.
     - Bench run shifts passes (run R04).
   * - DR-2
     - The platform's SRAM model ORs writes into the old word (k from 1 to 2 reads back 3) and
       reads X after a cycle without a read.
     - high
     - Our own model of ``fakeram_256x64`` overwrites, and the read-data registers load only in the
       cycle after a read.
     - Every bench run passes (runs R04, R05). ``tests/sram_model_tb.sv`` passes in Verilator and
       in the four-state simulator, and fails with the platform's model. It was run by hand, since
       no make target runs it yet.
   * - DR-3
     - A block-end frame that stops after 600 segments leaves k = 17, and a restart at C = 17,
       L = 16 wraps L - C to 511.
     - high
     - A short or long frame sets a sticky flag, and the next frame starts as after a clear. The
       bank asserts k <= 16 or 31, C <= L and L <= 511.
     - Bench runs malformed and random (seeds 3 and 4) pass (run R04). The bank's assertions on the
       invariants hold in every run (runs R04, R05).
   * - DR-4
     - 62% taken over the core less the macros gives a 16,500 um2 core, which utilisation_pct reads
       as 73% to 82%.
     - high
     - Utilization counts cells, taps and macros over the core, as sign-off does. The bank outline
       is 140.454 x 140.670 um (run R05).
     - The project's floorplan check passes on both levels, with 61.38% utilization on the routed
       bank (run R05).
   * - DR-5
     - At cap = 16 a restart writes L = 16 with sat clear, so L passes the cap and wraps (a
       lowered cap fails the same way).
     - medium
     - sat = (L >= cap) after every update and every restart. A window longer than the cap
       restarts at its next block end.
     - Bench runs cap and window pass (run R04).
   * - DR-6
     - dx = -8 with an idle cycle inside a row builds stabilized segment 0 from the idle word.
     - medium
     - The shifter is driven by ``in_valid`` and emits segment s when segment s + 1 has arrived.
       The planned latency becomes 15 cycles.
     - Bench run shifts passes (run R04).
   * - DR-7
     - After reset, with frame 0 at dy = 10 and frame 1 at dy = 9, frame 1 reads row 9 before its
       row-valid bit is set.
     - medium
     - The top samples a row's bit at its first segment and sets it when the row's last segment is
       issued. A clear bit reads as zeros over the bypass.
     - Bench run rows passes (run R04).
   * - DR-8
     - A cap written between frames reaches the column-3 lanes while they still process the
       previous frame.
     - medium
     - Each bank latches cap and threshold on the first segment of every frame.
     - Bench run cap passes (run R04).
   * - DR-9
     - About 320 east-west wires cross each column boundary, and a 12 um spine has about 220
       usable tracks.
     - medium
     - The spine is the top's own region, sized from its wires (28.08 um for 351). The 12 um limit
       applies to the channels between the partitions of a row.
     - The project's floorplan check passes on the top, with a spine of 28.08 um and channels of
       11.61 um (run R03). The top's global route after placement leaves 10 edges over by one track,
       all with free tracks beside them (run R03), and the routed top has no overflow and no router
       violation (runs R07, R14).
   * - DR-10
     - 96 SRAMs at 2 mW, on top of 1.345 pJ per clock edge, give about 1 W/mm2 before logic, and a
       2.0% and 1.0% split gave the margin to the wrong level.
     - medium
     - Top 2.2% and bank 0.8%. Each SRAM triple's clock is gated by its accesses.
     - Sign-off's ir check on the bank gives 0.32% against 0.8% (run R05), and on the top 1.76%
       against 2.2% (run R14), after the top's grid was widened and its bumps modelled as pads
       (run R13).
   * - DR-11
     - A scanned port register on ``scan_en`` stops every bank chain, and the first two reads after
       reset meet a bank still in reset.
     - medium
     - ``clk``, ``scan_en``, ``scan_in`` and ``scan_out`` are not registered at the bank. Each
       bank's reset ends at least two cycles before its first read command.
     - Bench run reset passes (run R04). The scan shift simulation through every chain passes
       (``make sim-scan-bank sim-scan-top``) on the 4 bank chains of 772, 770, 770 and 770 flops
       and the 32 top chains of 868 to 872 flops.
   * - DR-12
     - An 8 um pin channel keeps 336 um2 of rows, and its registers, multiplexers and hold buffers
       fill 61% of it before repair.
     - low
     - The pin channels are at least 12 um wide (12.658 um as built, run R02).
     - The bank's placement and routing leave no global-route overflow and 0 router violations
       (runs R02, R05).
   * - DR-13
     - At dy = 3 and f = 0 the first word is t = 12 from bank 4, so a receiver that counts from
       ``est_sof`` as t = 0 misplaces every word.
     - low
     - The interface states that the first word has t = 4 (dy mod 256) and comes from bank
       (t + f) mod 8.
     - The bench's scoreboard places every word by this rule, with dy other than 0 in workload,
       shifts, rows and random, and every run passes (run R04).
   * - SR-1
     - One photon restarts any frozen dark window, because ln 0 taken as a large negative constant
       makes the LLR of C = 0, k = 1 huge.
     - high
     - ln 0 is taken as ln(1/2) in the test only. C = 0, L = 511, k = 1 now gives LLR = 1633,
       below the threshold's reset value of 4096.
     - Bench run llr passes (run R04).
   * - SR-2
     - An over-cap window whose block had an uncovered frame could restart with C = 31, L = 16,
       which breaks C <= L.
     - high
     - Such a window restarts empty (C = 0, L = 0, k = 0, sat = 0).
     - Bench run cap passes (run R04).
   * - SR-3
     - The word reported on a frame with a restart could carry the state before or after the
       restart.
     - medium
     - The word carries C and L after this frame's update and before any restart.
     - Bench run llr passes (run R04).
   * - SR-4
     - The shift of a frame without a shift packet was undefined.
     - medium
     - dx and dy hold until a shift packet replaces them. Reset sets them to 0, and a clear keeps
       them.
     - Bench run noshift passes (run R04).
   * - EC-1
     - Bounds on cells_added and nets_rerouted taken from the cones of DROPPED and the read
       multiplexer miss about 80 existing nets that gain loads, the clock and scan nets, the
       repair and the neighbours that the router moves, and no target may be widened afterwards.
     - medium
     - The bounds come from a trial ECO run on a scratch copy, with a stated margin, before they
       are committed. The router's remedy for a pin without access on untouched nets is allowed
       and recorded.
     - The ECO's trial run, then its sign-off run with goals and [frozen] (run R21).
   * - EC-2
     - DROPPED = 5, then a WRITE to 0x06 inside a frame. Taken as a write it gives 0, and taken
       as a packet inside a frame it gives 6.
     - medium
     - Only a WRITE between frames clears DROPPED. Inside a frame the write is dropped, counts
       one and clears nothing. Drops and clears follow input order and never meet in one cycle.
     - Bench run malformed reads 5, then 6 after such a write. Bench run registers clears between
       drops in adjacent words and reads 65,535 after 65,536 stray segments in a row, from the
       ports. The bench fails on copies of the ECO's RTL in which the count wraps or a write
       inside a frame clears it, kept in ``tests/cases`` and run by ``make eco1-bench-selftest``
       (run R21).
   * - EC-3
     - Every ASAP7 scan flop inverts, and the chains are kept even so that none inverts end to
       end. Sixteen new flops split 7 and 9 between two chains invert both, and a shift
       simulation that compares each chain with its own trace still passes.
     - medium
     - New flops join the chains in even numbers per chain, and the chain table of the
       integration notes is renewed.
     - The scan shift simulation through every chain and the project's floorplan and scan check,
       on the top after ECO 1 (run R21).
   * - EC-4
     - The sign-off record holds rows of pce_bank and pce_top only, so a release run of the top
       after ECO 1 fails its record check, which has nothing to compare with.
     - low
     - A whole recording sign-off run of the ECO's configuration is committed before the clean
       release run.
     - The ECO's recording run (run R21), then its release run from a fresh clone (run R22).
   * - EC-5
     - The interface said that writes to read-only registers are ignored, so a bench written from
       it expects a write to DROPPED to leave the count.
     - low
     - DROPPED has its own access type (read, cleared by a write), named as the exception to
       that rule.
     - Bench run registers reads 0x06 right after the write that clears it. The bench fails on a
       copy of the ECO's RTL that ignores the write, kept in ``tests/cases`` and run by ``make
       eco1-bench-selftest`` (run R21).
   * - SP-1
     - Spare flops with a tied clock give 8 x 16 + 16 = 144 register clock pins that no clock
       reaches, and sign-off's ``constrained`` check, the flat timing and the hand-off timing fail.
     - high
     - Each spare flop's clock joins the leaf of its nearest flop. Its data, scan input and scan
       enable are tied low.
     - The spares check (``spare_flops_clocked``, 32 of 32 at each level), the skew of every changed
       leaf before and after (run R23), sign-off's ``clocks`` and ``constrained`` on both levels
       after spares (run R24).
   * - SP-2
     - The floorplan check and the scan shift pass only with every scan flop on a chain, and the
       bank after spares reads 3,082 chained flops of 3,114.
     - high
     - Both scripts exempt cells named ``spare_*``, as the floorplan check exempts the reset
       synchronizer. The spares check shows that every spare flop has its scan input tied and its
       output open.
     - Both scripts on the levels after spares (32 and 288 spare flops exempt) and a bad input to
       each with a functional flop left off its chain, which fails (``bank_bypassed``,
       ``scan_flop_bypassed``; run R23).
   * - SP-3
     - A 30 um reach in the south band puts clusters and tie nets on the path into station 1, which
       has +2.6 ps of flat setup.
     - medium
     - Clusters cover the spine and the north band outside station 3's fence. The channels and the
       south band have none, and the distance of their cells to the nearest cluster is reported.
       Every clock net without new pins is held while the stage routes.
     - The spares check's reach (25.3 um in the bank, 26.1 um in the top) and its report of the
       south band (176.2 um at worst), the clock wire comparison (165 and 276 clock nets keep their
       wires), and flat timing after spares (run R23). Flat setup still fell to +0.1 ps, because the
       register nearest the mean clock arrival changed (run R23).
   * - SP-4
     - Writing the bank after spares over release 1.0's views would rebuild release 1.0's top and
       ECO 1 against the new bank.
     - high
     - The bank after spares has folders of its own, ``pce_top_spares`` names it in its own macro
       entry, and its LEF must equal release 1.0's byte for byte (``make abstract-spares-bank``).
     - ``make signoff`` from a fresh clone checks release 1.0's and ECO 1's netlists and DEF files
       against run R22's SHA-256 (run R24).
   * - SP-5
     - Both spare stages, their views, flat timing and budgets add to the chain that sets CI's
       length, which was already 29 to 31 minutes.
     - medium
     - The bank's spare stage and views run beside the top's flow. The sign-off groups and checks of
       release 1.0's top and of ECO 1 moved to the release run.
     - A timed CI run from a fresh clone (run R24).
   * - E2-1
     - The flag flop drives only QN, so joining it to a chain of even length makes that chain invert
       from ``scan_in`` to ``scan_out``. The scan shift compares each chain only with its own
       netlist trace, and the floorplan check looks through inverters, so neither fails.
     - high
     - A spare inverter of the flag flop's cluster (``spare_c02_inv4_0``) goes between its QN and
       the next flop's scan input. The scan shift gains ``scan_polarity``, which fails on any chain
       that inverts.
     - The scan shift on the top after ECO 2 (32 of 32 chains not inverted, chain 1 with 873 flops),
       and the stage run again without the inverter, whose chain 1 inverts and fails the shift
       (``make eco2-scan-selftest``; run R25).
   * - E2-2
     - Flat setup after spares is +0.1 ps on ``ts_south[130]``, and the register that the port
       delays count from moves with any change of clock arrivals, while the plan asked for an
       explanation only above 1 ps.
     - high
     - Flat setup and hold of 0 ps or more at both corners was a condition of the trial before its
       goals were committed. New wires keep one track clear of the held clock wires, and every
       other net is held. The flat timing reports the reference register and its arrival.
     - Flat timing on the trial and on the top after ECO 2 at SS and FF (setup +1.4 ps, hold
       +5.8 ps), with the reference register before and after, in CI (run R25).
   * - E2-3
     - The count at 65,535 exists only as two half nets driven by x1 inverters on DROPPED's worst
       path, and ECO 2 may not resize. The plan timed only the new paths.
     - high
     - Each tapped net takes exactly one added pin. The first trial also tapped the term that
       leaves the word undropped, on ``dropped[8]``'s path, which lost 31 ps. The set term now
       takes the three error events from the ERRORS cones, which have slack to spare.
     - ``make eco2-timing``: every endpoint behind a tapped net at SS and FF before and after,
       DROPPED's 16 flops at +26.4 ps or more at SS (``dropped[8]``, +28.3 before) and +49.5 ps
       of hold or more at FF, and sign-off's slack group (run R25).
   * - E2-4
     - The ties as built give NAND functions from NAND2, AOI21 and AOI22 and NOR functions from
       NOR2 and OAI21. A patch written from the reverse builds the wrong function.
     - medium
     - The patch uses the ties as built and re-ties nothing. ``spare_c02_oai21_0`` keeps B high as a
       NOR, and ``spare_c03_aoi22_0`` keeps B1 and B2 low as a NAND.
     - The equivalence proof of the routed netlist against ECO 2's synthesis, and the spares check,
       which reports each used spare's tied pins and rails and fails on a listed pin left on its
       tie (run R25).
   * - G15-1
     - Station 1's flat setup slack at 666 ps is 666 - 25 - 390 - setup time + (station 1's clock
       arrival - reference arrival) - data path from the pin; a form with the clock terms reversed
       would clock station 1 earlier and lose margin.
     - high
     - The plan gives the equation in this form. The flat timing prints each term of the worst
       ``ts_south`` path into station 1, and of the worst path from station 3 to ``ts_north``.
     - The grade's routed reports of both stations, term by term, at SS and FF (runs R27 and R28).
       No placed report was taken flat: every flat report is of the routed grade.
   * - G15-2
     - The top alone and the flat timing count from different references, so a station closed to
       0 ps in the top's view can still miss flat.
     - high
     - The ``ts_south`` chains' repair aims on global routes are set from the measured gaps between
       global routes and flat timing (``flow/pce_top_1500/route_constraints.tcl``). After routing,
       the grade's repair gives each chain a floor for setup and for hold at both corners, the
       hold floor at SS covering the 18 ps by which flat timing read that hold worse than the top's
       view (``flow/pce_top_1500/eco.tcl``).
     - Each chain read in the top's view and flat at SS and FF, in five trials (run R28): in the
       kept build the worst chain reads setup +3.7 ps, hold +22.9 ps at SS and +6.8 ps at FF in
       the top's view, and +9.6, +8.6 and +11.4 ps flat; the flat timing passes 148 of 148.
   * - G15-3
     - Port registers must stay within 30 ps of the mean clock arrival, so most of station 1's
       margin must come from its data path, not its clock.
     - high
     - The clock of station 1 is left where release 1.3's tree puts it, and the flat timing prints
       the worst port register's offset from the reference at each corner.
     - Flat port register offsets of +16.0 ps at SS and -15.9 ps at FF (run R27), +16.4 ps and
       -11.4 ps in the kept build (run R28), and sign-off's clocks check on ``pce_top_1500``.
   * - G15-4
     - Kept at 450 ps at 666 ps, ``est_valid`` would leave the bank 191 ps.
     - high
     - The grade's bank gives ``est_valid`` 216 ps and the top 425 ps, from what the routed top of
       release 1.3 used (``constraints/pce_bank_1500.sdc``, ``doc/plan.rst``).
     - The bank's sign-off at 666 ps (SIGNOFF PASS, run R27) and the budgets at all eight placements
       of the routed grade, ``make grade-budgets`` (run R27).
   * - G15-5
     - CI and the release run would grow past their times with the grade.
     - medium
     - CI runs the grade's flow beside release 1.3's builds and leaves release 1.0 to 1.3's layout
       groups to the release run. ``make signoff`` writes each sign-off run's wall time and peak
       memory, and runs the grade's two runs beside release 1.0 to 1.3's.
     - The grade's two recording runs' wall time and peak memory (runs R27 and R28), and CI from a
       fresh clone in 44 min 40 s (run R28). ``make signoff`` from a fresh clone was stopped after
       its builds, which equalled runs R22, R24 and R25 (run R28); no whole release run is timed.
   * - G15-6
     - Spares set dont_touch before the clock tree stop the tree builder.
     - high
     - The clusters go in before the tree with every spare but the flops kept from the builder, and
       the flops join them once the tree is built, before any repair
       (``flow/spares_before_tree.tcl``, ``flow/spares_after_tree.tcl``).
     - The spares check on both routed levels of the grade, and its bad inputs on both: a spare
       without dont_touch and a spare flop without a clock (``make grade-spares-selftest``, run R27).
       The tree builder left spare flops on leaves of their own; the hook after the tree moves them
       to functional leaves, and the check passes 13 of 13 at both levels (run R28).
   * - PX-1
     - A first fix of the frozen edge windows imputed a photon for each uncovered frame at the
       window's rate and tested every block. The imputed bits dilute the covered frames: a window at
       C = 256, L = 511, uncovered in one frame a block, whose light steps to 1 meets LLR = 3,751
       at every block end and never restarts. With every other frame uncovered no change restarts
       it.
     - high
     - The imputed bits were dropped before layout. A block with an uncovered frame stays untested,
       and a window at the cap is halved at its end (HV-1).
     - Bench run dither (run R29).
   * - PX-2
     - Under imputation a restart kept the old rate's imputed bits. At CAP = 32 with a one-pixel
       dither a dark pixel that turns bright settles at C = 24, L = 32, E = 709 for good.
     - high
     - As PX-1. A window now takes photons only from covered frames.
     - Bench run dither (run R29).
   * - PX-3
     - Under imputation an empty window imputed 0, so a bright pixel coming into view in mid-block
       restarted at C = 8, L = 16 and stayed at E = 2,128.
     - high
     - As PX-1.
     - Bench runs shifts and dither (run R29).
   * - PX-4
     - Under imputation the thresholds followed (t + f) mod 8, so a shift with a period of 2, 4, 8 or
       16 frames imputed at fixed thresholds, and a steady pixel at rate 0.45 restarted 12 times as
       often as a covered one.
     - high
     - As PX-1.
     - Bench runs shifts and dither (run R29).
   * - PX-5
     - Under imputation a lowered CAP with a wholly uncovered block restarted the window from
       imputed bits (E from 1,796 to 4,095), and the plan's example claimed a restart at the first
       block end also for a change late in the block.
     - low
     - As PX-1. A lowered CAP restarts such a window empty, as before.
     - Bench run cap (run R29).
   * - HV-1
     - Halving with C and L both rounded down keeps one miss for good at an even cap. A bright edge
       pixel at CAP = 32 with a one-pixel dither cycles between C/L = 15/16 and 31/32 and never
       reads above LN[32] = 1,774.
     - high
     - Photons and misses are halved apart, a remainder of one half going to the even neighbour.
       The same pixel reads full scale from its twelfth block after the change.
     - Bench run dither (run R29).
   * - HV-2
     - Rounded down, each halving lost half a photon on average, so a dim edge pixel read low and
       depended on its history (CAP = 511, one photon in 256 covered frames, E of 0.61 or 2.05
       against 2.0). At CAP = 511, a window with one miss (C = 510, L = 511) became full.
     - low
     - The rounding of HV-1 removes the loss for counts of two and more. A lone photon or a lone miss
       is still dropped at a halving, which the plan states. An unbiased rounding needs a random
       bit that the bank and the model both follow, and was not done.
     - Not covered by a run. The plan's figures were worked by hand.

The plan was reviewed before design work by reviewers who had only the requirements and the plan.
They worked concrete cases through it and reported only the faults they could show, DR-1 to
DR-13. A second review of the corrected plan found SR-1 to SR-4, all in the pixel rules and the
shift rule. Every fix is part of the specification (``plan.rst``) and the
interface (``interface.rst``).

The change of release 1.1 (ECO 1, the DROPPED register) had a review of its own, by a reviewer
who had the requirements, the interface as built, the RTL that the change touches and the plan.
It found EC-1 to EC-5, in the specification of DROPPED, the ECO's goals, the scan chains and
the sign-off record.

The bench runs are the twelve runs of the self-checking testbench: workload, shifts, rows, cap,
llr, window, registers, malformed, reset, noshift, and random with seeds 3 and 4. The random runs
mix all of the cases above. All twelve pass on the RTL (run R04), and on the bank's netlists in its
sign-off, 24 of 24 (run R05), and on the top's netlists in its sign-off, 24 of 24 (run R14). The
top's ir check, fed at the bump pads of the power plan, passes at 1.76% (run R14).

In release 1.1 the registers, malformed, reset and random runs also check DROPPED. Every read is
compared with the model, and the reads of the cases above also with a value that the run states
itself.

Release 1.2 (spare cells) had a review of its own, by a reviewer who had the requirements, the plan
of the change, the integration notes, the record of ECO 1 and the project's configurations and flow
settings. It found SP-1 to SP-5, in the clocking and scan of the spare flops, their reach beside the
timestamp inputs, the build folders and the time of CI.

The plan of release 1.3 (ECO 2, ERRORS bit 5 in metal alone) was reviewed once by reading. It found
E2-1 to E2-4, in the scan polarity of the flag flop, the flat margin, the taps on DROPPED's worst
path and the ties of the spares.

The pixel rules of release 1.5 were reviewed twice by a reviewer who had only the requirements and
the plan. The first review found PX-1 to PX-5 in a rule that imputed photons for uncovered frames,
which was dropped before layout. The second found HV-1 and HV-2 in the halving that replaced it,
and HV-1 is fixed in the rule that was laid out. The other mends of release 1.5, the last segment
at ``LANES`` = 4, the reset synchronizer's output register and the assertions in scan shift, change
no architecture and were not reviewed.

The plan of release 1.4 (the 1,500 MHz grade) was reviewed once by reading. It found G15-1 to G15-6,
in the timestamp stations' timing, the port registers' skew, the bank's budget of ``est_valid``, the
run times and the spares before the clock tree.

In release 1.3 the bench has a thirteenth case, the overflow run, which fills DROPPED twice and
checks ERRORS bit 5 (run R25). Sign-off takes at most twelve runs, so ECO 2's design file runs
shifts and noshift one after the other in one simulation.

