# ----------------------------------------------------------------------
# adders.mk  Adders kept as blocks through synthesis
# ----------------------------------------------------------------------
# Each carry-propagate add of the lanes' accumulators, the MRC's sums, the
# search's squares and the FFT's product sums (rtl/orx_adder.sv) is kept as a
# block, so that ABC maps it for its own carry path. In the flat core it
# relaxed them to ripple carries (runs 32 to 34).
ORX_LANE_ADDERS = u_position_add u_phase_add
ORX_ADDERS = $(foreach adder,u_real_add u_imag_add u_rot_real_add u_rot_imag_add,u_mrc.$(adder)) \
  u_search.u_square_real_add u_search.u_square_imag_add \
  g_lane[0].u_lane.u_fft.u_product_add g_lane[1].u_lane.u_fft.u_product_add \
  $(foreach served,g_lane[0].u_lane.g_element[0] g_lane[0].u_lane.g_element[1] \
    g_lane[1].u_lane.g_element[2] g_lane[1].u_lane.g_element[3], \
    $(foreach adder,$(ORX_LANE_ADDERS),$(served).g_served.$(adder)))
ORX_ADDER_COUNT = $(words $(ORX_ADDERS))
