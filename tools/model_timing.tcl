# Router settings for the block's timing models (VIEW_MODEL_SETUP), sourced by flow/timing_model.tcl

# The router's timer takes the inputs of a gate that one net drives as switching together, and the
# sign-off's flat timing takes them one by one. Time them one by one, so that a model's arcs keep
# the flat timing.
set_joint_inputs 0
