# TIMER
# laypnr's timer by default takes the inputs of a gate that switch together as one event and adds a
# delay and slew that no Liberty table holds (7 to 9 ps on an FAx1 carry arc at SS). Sign-off's
# OpenSTA reads each arc from its table alone, so sessions that write views time arcs the same way.
set_joint_inputs 0
