# Sourced by every layout stage of the top right after the constraints are read.

# As in the tile, timing and repairs read the design as sign-off will, but
# without the crosstalk model. With it every net that crosses a tile asked
# for edges of 71 ps, and repair cut such nets into buffers about 40 um
# apart, up to 7,000 in one stage. Those buffers can stand only in the
# strips, and each legalized away from its wire added a detour, so that one
# stream took 22 buffers and 580 ps on its way to a tile. Sign-off then read
# the worst path 48 ps worse than this model, about 6% of its data path, so
# late data count 6% more than the model's default share.
set_signoff_aim -coupling 1 -share 1.0

# Setup repair goes on past the worst end to every end within reach, with
# more rounds, because the top's last misses are a few long one-cycle paths
# that the default pricing of area against period left 15 ps short.
set_opt_config -effort high -close_reachable 1
