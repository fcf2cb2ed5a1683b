# s_axis_tuser[26] at its place in the routed A0 layout of release-1 (build/fhrx/6_final.def)
place_pin -pin_name {s_axis_tuser[26]} -layer M5 -location {207.0840 112.2780} -pin_size {0.024 0.084}
