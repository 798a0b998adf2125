# Sourced by every layout stage right after the constraints are read.

# Timing, repairs and reports read the design as sign-off will, so that
# placement and repair aim at sign-off's slack rather than the plain tables.
set_signoff_aim
