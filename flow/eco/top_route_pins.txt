u_back_end/u_reduction/g_lane\[1\].g_entry\[0\].value\[40\]$_DFFE_PP_/SE
u_back_end/u_scale_unit/s2_significand\[9\]$_DFF_P_/SE
