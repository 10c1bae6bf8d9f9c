# laypnr repair settings, kept in the database for every later stage

# The core has room, so repairs may trade area for period and close every end within reach.
set_opt_config -area_per_period 20 -close_reachable 1

# Keep a buffer at every port, which sign-off asks for and repairs would otherwise remove.
set_opt_config -keep_port_buffers 1
