# Global routing settings

# Setup repair at this stage strings single-fanout rebuffer cells on side paths (see
# buffer_chains.tcl), so it sizes, swaps, clones and splits but buffers no further.
set ::env(SETUP_MOVE_SEQUENCE) "unbuffer,sizedown,sizeup,swap,clone,split"
