# ===========================================================================
# place_ports.tcl  laypnr hook before global placement: port buffers
# ===========================================================================
# PRE_GLOBAL_PLACE_TCL of the top. With keep_port_buffers, which is
# laypnr's own, every port gets a buffer of its own and later repairs keep
# it. Without it, 16 inputs of the top met an AND gate or a reset pin
# directly, which the sign-off's electrical check fails.

set_opt_config -keep_port_buffers 1
