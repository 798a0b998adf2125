# Sourced by the top's timing view sessions right after the constraints.

# The routed database keeps the layout's sign-off aim, and the model writer
# counts its stack term in full on every input arc, as if each gate's other
# inputs switched with it. At SS, with 20 ps edges, the view then asked
# 78 ps more setup of ahb_haddr[5] than plain timing, where the same aim
# adds 11 ps on the timed path. The views are written from plain timing, as
# the chip's flat timing reads the top.
set_signoff_aim -off
