# Sourced by the timing view sessions of both levels right after the
# constraints.

# The routed database keeps the layout's sign-off aim, which the model
# writer would count into the views. At SS the top's view then asked 78 ps
# more setup of ahb_haddr[5] than plain timing, because the writer counts
# the aim's stack term in full on every input arc, and the tile's asked
# 56 ps more hold of scan_in[1], the crosstalk that the aim forecasts. The
# views are written from plain timing, as the chip's flat timing reads both
# levels.
set_signoff_aim -off
