===============
R11: RTL freeze
===============

The RTL is frozen at commit 8aefe73, its last change (the assertions start after the first full reset,
R05). Both levels have been routed, signed off or run through sign-off, and simulated as netlists from
this RTL: the bank passes every check (R05), and the top's open items are in its layout, not in its
logic (R10). A later RTL change needs a reason from a report, a review or a failing test, and a run
record that names it.

The outlines are fixed with the RTL, from the routed layouts of R05 and R10:

=========  ==========================  ==========================  ==========
level      die (um)                    core (um)                   source
=========  ==========================  ==========================  ==========
pce_bank   140.454 x 140.670           138.294 x 138.510           R05
pce_top    617.382 x 329.940           616.302 x 328.860           R10
=========  ==========================  ==========================  ==========

The top is 1.87 times as wide as tall. Its banks stand on a 152.064 um column pitch with 11.61 um
channels and a 28.08 um spine (R03). The bank's pins, the top's pins and the bank places are part of the
freeze, and the project's floorplan check holds them.
