source [file join [file dirname [info script]] port_buffers.tcl]

# TRANSITION MARGIN
# Placement repair runs without the margin that global routing's repair takes. With 15% here, run 8's first
# placement buffered long wires in chains of BUFx2 and its setup WNS fell from run 7's -35 ps to -302 ps.
set ::env(SLEW_MARGIN) 0
set ::env(CAP_MARGIN) 0
