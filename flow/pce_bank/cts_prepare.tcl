# The platform prices clock wires at 51 ohm/um, more than any routing layer has. The tree runs on M4 and above,
# so it is sized with M5's 19 ohm/um.
set_wire_rc -clock -layer M5
