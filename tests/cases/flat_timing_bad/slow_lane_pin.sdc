# =============================================================================
# slow_lane_pin.sdc    A 300 ps edge behind one lane W0 pin of u_bank2
# =============================================================================

# The edge is set on the first gate behind u_bank2/lane_w0_in[100]. 300 ps
# is over the 250 ps limit of a partition input pin and under the cells'
# 320 ps, so only the partition pin limit can catch it, and only in the row
# of lane W0 at u_bank2.
set_assigned_transition 300 [get_pins -of_objects [get_nets {u_bank2/lane_w0_in[100]}]]
