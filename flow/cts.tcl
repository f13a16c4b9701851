# Clock tree synthesis

# This stage is not written yet. It stops here so that no later step runs on a missing stage.
error "flow/cts.tcl: the clock-tree stage is not written yet"
