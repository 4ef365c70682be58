# Sourced by the timing views (flow/timing.mk) after read_db and before flow/signoff_view.tcl.
#
# laypnr's timer by default counts the inputs of a gate that carry one signal as switching
# together, which adds delay where one net drives several pins of one gate: 2.55 ps on an
# OA331x1's A1 at TT (report_dcalc's "Inputs that switch together" line), the 3.5 ps by which the
# view's func TT setup read under the sign-off's. The sign-off's timer counts such inputs one by
# one, so the views do too.
set_joint_inputs 0
