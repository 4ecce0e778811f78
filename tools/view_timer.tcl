# Sign-off times each arc from its own table. laypnr by default times the
# inputs of a gate that one signal reaches by several ways as switching
# together, which left the views up to 15.6 ps pessimistic at the ports.
set_joint_inputs 0
