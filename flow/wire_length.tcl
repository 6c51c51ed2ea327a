# Repeaters on long wires, on the placement estimate

repair_design -max_wire_length $::env(MAX_WIRE_LENGTH) -slew_margin $::env(SLEW_MARGIN)
