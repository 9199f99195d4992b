# TIMING MODEL HOOK
# Sourced by flow/handoff.tcl in the session that writes a timing model, after the layout, the
# constraints and the extracted wires are read and before write_timing_model.
#
# laypnr times the inputs of one gate that carry one signal as switching together (set_joint_inputs
# 1, its default), which makes such a gate faster than its Liberty tables give. The sign-off timer
# and the open timer that reads the models take each input one by one. A model written with the
# default holds that speed-up in its port arcs, where the block's own timing does not: at
# host_ats_tx_ready, whose inverted copy drives two inputs of one OA331, the rising arc is 14.4 ps
# faster and the model's hold at SS read 17.6 ps worse than the flat block's. The models are
# therefore written with the inputs taken one by one, as sign-off reads the block.
set_joint_inputs 0
