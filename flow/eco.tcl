# ECO rounds on the routed database

# This stage is not written yet. It stops here so that no later step runs on a missing stage.
error "flow/eco.tcl: the ECO stage is not written yet"
