# Timer settings for writing the macro's timing models, sourced by
# scripts/write_views.tcl after the database is read.
#
# laypnr by default times the inputs of a gate that switch together as one
# event (multi-input switching), which lengthens late arcs of AO and OA gates
# by up to 8 ps at SS. The sign-off timer times each input alone. The models
# are written for a top that the sign-off timer times, so each input is
# timed alone here too: the packet inputs' arcs then agree with the macro's
# own timing within 0.1 ps, where they were 5 to 13 ps pessimistic (run r13).
set_joint_inputs 0
