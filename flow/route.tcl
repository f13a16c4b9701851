# Global and detailed routing

# This stage is not written yet. It stops here so that no later step runs on a missing stage.
error "flow/route.tcl: the routing stage is not written yet"
