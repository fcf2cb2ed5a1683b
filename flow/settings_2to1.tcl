# Duduk-FHRX on the 2:1 outline: settings that differ from A0's, by stage
#
# The derivative is A0's netlist laid out anew on a slot of width to height
# 2:1 between the same neighbours. Its floorplan and pins are scripts of its
# own (flow/floorplan_2to1.tcl, flow/pins_2to1.tcl), and so is the report of
# the nets that cross the SRAMs; every other stage is A0's with these settings.

# placement
# The detector's port buffers go over their pins, above the SRAM row.
set port_buffer_scripts {flow/port_buffers_2to1.tcl}
set crossing_output_buffer BUFx12f_ASAP7_75t_L
set crossings_script flow/crossings_2to1.tcl

# outline
# One row of twelve upright SRAMs along the south edge sets the core width;
# the height follows from 52% utilization and the die's 2:1 aspect. Empty
# sizes them from the netlist: core area = (growth x cell area with scan
# flops + SRAM area) / utilization, and width = 2 x height + 2 x margin, so
# that the die is 2:1. The first routed layout of the derivative grew the
# synthesized cell area with scan flops from 6,040 um2 to 8,016 um2 with taps,
# a factor of 1.327, against A0's 1.26: hold repair to the 10 ps uncertainty
# took 494 um2.
set outline_style row
set growth_allowance 1.33
set target_aspect 2.0
set core_rows ""
set core_width ""
set die_aspect_range {1.94 2.06}
set die_area_range {48700 50300}

# SRAM row
# Six mirrored pairs {half 0, half 1} of word w, each facing its channel,
# group 0 in the west half (word 0 at the west end) and group 1 in the east
# half (word 0 at the east end), flush with the core's south edge. What the
# core has beyond the row's 6 x 50.72 um lies between the two groups.
set sram_row_bottom 0.0

# pins
# Each edge carries its ports in the order listed, every bus in ascending bit
# order (west to east on the north and south edges, south to north on the
# west edge), one pin every pin_pitch along the edge, alternating between the
# edge's two layers. The north edge is centred on the clock pins, which sit
# in the middle of the die. The south edge starts in the middle of the
# channel that south_channel names (group and word), so that the detector's
# inputs, first in its order, have tapped rows over their pins for their
# buffers. The west edge starts pin_west_above over the SRAM row.
set pin_pitch 0.096
# The detector's nets cross the SRAM row to their pins, and at 0.096 um the
# router took one of them 52 um down the gap between the groups on M3 (117 ps
# at the pin). At twice the pitch each pin has eight M5 or six M7 tracks.
set south_pin_pitch 0.192
set clock_pin_pitch 1.152
set north_order {s_axis_tdata clk_core clk_cfg rst_core_n rst_cfg_n s_axis_tuser s_axis_tlast s_axis_tvalid s_axis_tready}
set north_centre_on {clk_core clk_cfg rst_core_n rst_cfg_n}
set south_order {det_tile_release det_req_valid det_req_beam det_req_prb det_req_ready det_tile_ready det_tile_tag
    det_rsp_valid det_rsp_data}
set south_channel {0 2}
set west_order {scan_en scan_in scan_out s_axil_awvalid s_axil_awready s_axil_awaddr s_axil_wvalid s_axil_wready
    s_axil_wdata s_axil_wstrb s_axil_bvalid s_axil_bready s_axil_bresp s_axil_arvalid s_axil_arready s_axil_araddr
    s_axil_rvalid s_axil_rready s_axil_rdata s_axil_rresp}
set pin_west_above 2.16

# power grid
# M8 and M9 are re-pitched so that a whole number of straps spans the die's
# height and width at about A0's 13.5 um; the M5 to M7 straps keep A0's
# widths and pitches.
set m8_pitch ""
set m9_pitch ""
set top_strap_pitch 13.5

# repair
# Setup is repaired 45 ps beyond zero. At zero, the s_axis_tvalid enable path
# came out between +36.8 and +46.6 ps routed, against A0's +44.7 ps, because
# the 10 ps hold uncertainty pads it with more hold buffers; at 45 ps it was
# +64.1 ps for 0.2% more utilization.
set setup_margin 45

# The derivative's limits are the revised ones: 10 ps hold uncertainty and
# 90 ps data transition. Data slew is repaired to 88 ps with no capacitance
# margin, as on the 1228.8 MHz grade, whose routed repair held its target on
# extracted wires. Hold is repaired 4 ps beyond the 10 ps uncertainty.
set slew_margin 2
set cap_margin 0
set hold_margin 4
