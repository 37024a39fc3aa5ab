# Long nets cut by repeaters, then a buffer beside each partition pin
# The flow's estimate gave a 1.4 mm net from the strip to the spine crossing a 0.25 ns slew where sign-off's
# extraction, with 2.3 kOhm on it, found 0.71 ns against the 0.5 ns limit. No net of the spine runs longer
# than this length between repeaters.
repair_design -max_wire_length 400 -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)
source [file dirname [info script]]/../ostia_ddp/partition_buffers.tcl
