===============================
R08: top level margins won back
===============================

Commits 2f77b5a to 1fbb11c, with the bank's routed views unchanged. The causes found in R07 were each
fixed in the top's flow scripts. The outline, the bank places, the spine, the channels and the pin sides
did not change, and the floorplan check passes all 23 items.

Causes and fixes
================

- The tree builder aimed each bank at the late clock path of the bank's timing view, while the bank's
  registers sit near the middle of its early and late paths (205 ps at SS and 111 ps at FF behind the
  pin, against a middle of 206 and 114 ps). The banks are now aimed at that middle value, behind a branch
  buffer.
- The centre tap drove stations 1 and 3 through small buffers on 150 um wires down the channels. Each
  timestamp station now has a tap buffer inside its own fence, fed from the die centre on wide wires.
- The taps are balanced on global routes at both corners, and trimmed after routing by changing only the
  threshold voltage of their clock buffers, against an extraction made the way sign-off makes it.
- The reset synchronizer has a two-row fence at the west end of the spine, beside the ``rst_n`` pin.
- The router's crosstalk repair is turned off from the floorplan on.
- A one-site row under the westmost bank fills each gap in the rows, so the detailed placement check no
  longer crashes on the station fences, and the fences stay in the final database.

Before and after
================

=====================================  ============  ============
figure                                 R07           R08
=====================================  ============  ============
setup slack, SS (sign-off)             +5.3 ps       +23.0 ps
hold slack, FF (sign-off)              +5.0 ps       +10.9 ps
port register skew, SS                 29.3 ps       12.8 ps
clock skew                             37.5 ps       21.9 ps
``rst_n`` recovery, SS                 +21.1 ps      +133.1 ps
buffers added at global route          4,432         15
hold buffers in the top                1,999         4,158
placed cells                           19,299        17,308
flat hold, FF                          -2.9 ps       +10.0 ps
flat setup, SS                         +16.0 ps      +13.9 ps
=====================================  ============  ============

The flat check passes 148 of 148 items. A partial sign-off run (placement, slack, electrical, routing,
constrained, clocks, sdc) passed every check. The aim of 15 ps on every figure is not met by the top's
hold at FF (``scan_in[16]`` into bank 4, +10.9 ps) and by flat setup at SS (``ts_south[154]``, +13.9 ps).
After routing the bank registers sit about 6 ps (SS) and 10 ps (FF) behind the top's, which the trim
cannot correct because the bank branch buffers are already the fastest flavour. Results move by about
5 ps with any change of placement.
