# PORTS
# Repair takes out port buffers that do not pay for themselves in slack, and the sign-off wants a
# buffer at every port that switches: they are kept.
set_opt_config -keep_port_buffers 1

# SETUP REPAIR
# The core has about a third of its area free, so repair may spend area on period further than the
# default price allows.
set_opt_config -area_per_period 10

# The slot allocation loop misses the core period by a tenth at the slow corner after routing, so repair
# runs its longer rounds.
set_opt_config -effort high
