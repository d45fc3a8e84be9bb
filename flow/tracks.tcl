# SIGNAL LAYERS
# One grid of 0.48 um by 0.42 um on Metal1 to Metal5 matches the cells' pins, where the kit's own pitches miss them.
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0.0 -x_pitch 0.48 -y_offset 0.0 -y_pitch 0.42
}

# SUPPLY PIN LAYER
# TopMetal1 gets tracks for the supply pins alone. TopMetal2 gets none, because it belongs to the chip.
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
