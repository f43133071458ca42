# ----------------------------------------------------------------------
# place_repair.tcl  Setup repair on the global placement
# ----------------------------------------------------------------------
# The stock place step only repairs slew and load. Setup repair here, before
# legalization, sizes and buffers the high-fanout selects and long channel
# wires that placement alone leaves slow.
repair_timing_helper -setup -skip_last_gasp -max_passes 3
