# laypnr's own settings for the timing models of flow/views.tcl

# Inputs of a gate that share one net are timed one by one, as the tables and
# sign-off time them. Timed as switching together, release 4.0's OA332x1 on
# the paddr[8] to prdata[4] path read 119.8 ps from A2 at SS against the
# table's 100.4 ps, and the model carried the slower arc.
set_joint_inputs 0
