# CLOCK WIRES

# The platform's clock wire (51 ohm/um) is far above M5 (19 ohm/um), where the trunk runs,
# and an estimate that high lengthens the tree for nothing.
set_wire_rc -clock -layer M5
