# SCAN
# Plain flop and the scan flop that takes its place, same drive and outputs.
set scan_partner {
  sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
  sg13g2_dfrbp_1  sg13g2_sdfrbp_1
  sg13g2_dfrbp_2  sg13g2_sdfrbp_2
}

# TRACKS
# Metal1 to Metal5 follow the cells' grid of 0.48 um sites and 0.42 um track rows.
set track_grid {Metal1 Metal2 Metal3 Metal4 Metal5}
set track_x_pitch 0.48
set track_y_pitch 0.42
