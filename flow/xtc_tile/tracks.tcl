# Tile routing tracks

# Align every layer with the cell pins: 0.48 um columns and 0.42 um rows
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0.0 -x_pitch 0.48 -y_offset 0.0 -y_pitch 0.42
}
