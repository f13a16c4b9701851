# Fill, final checks and hand-off views

# This stage is not written yet. It stops here so that no later step runs on a missing stage.
error "flow/finish.tcl: the finishing stage is not written yet"
