# ----------------------------------------------------------------------
# adders.mk  Adders kept as blocks through synthesis
# ----------------------------------------------------------------------
# Each carry-propagate add of the lanes' accumulators, the MRC's sums, the
# search's squares, the FFT's product sums and its butterflies' imaginary
# parts is an orx_adder, kept as a block and drawn in library cells, since
# ABC relaxed these adds to ripple carries in the flat core (runs 32 to 34)
# and inside a kept block written as a + b (run 35).
ORX_LANE_ADDERS = u_position_add u_phase_add
ORX_ADDERS = $(foreach adder,u_real_add u_imag_add u_rot_real_add u_rot_imag_add,u_mrc.$(adder)) \
  u_search.u_square_real_add u_search.u_square_imag_add \
  $(foreach lane,0 1,$(foreach adder,u_product_add u_sum_im_add u_diff_im_add,g_lane[$(lane)].u_lane.u_fft.$(adder))) \
  $(foreach served,g_lane[0].u_lane.g_element[0] g_lane[0].u_lane.g_element[1] \
    g_lane[1].u_lane.g_element[2] g_lane[1].u_lane.g_element[3], \
    $(foreach adder,$(ORX_LANE_ADDERS),$(served).g_served.$(adder)))
ORX_ADDER_COUNT = $(words $(ORX_ADDERS))
