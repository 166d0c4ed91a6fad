# Sourced by the hand-off check's model session of laypnr (flow/handoff_flow_timing.tcl,
# TIMER_MODEL): laypnr's timer set to OpenSTA's model of a gate's inputs.
#
# laypnr times the inputs of a gate that carry one signal as switching
# together (set_joint_inputs 1, its default, under which the flow's stages
# and its final timing ran); OpenSTA times them one at a time. With the
# model set alike the two timers are compared on the same hand-off folder.
set_joint_inputs 0
