# Routing tracks

# Lay the kit's track pitches, with the M5 grid 3 nm from the M3 grid modulo
# 6 nm instead of 3 nm from the M3 grid's mirror image. Partitions are placed
# mirrored left to right in the east column, and a mirrored copy's pins land
# on the top's M3 and M5 tracks at once only when the two layers' offsets
# agree modulo 6 nm at both levels. M5 is above every cell pin, so its
# offset is free.
foreach { layer x_offset x_pitch y_offset y_pitch } {
  M1  0.009 0.036 0.009 0.036
  M3  0.009 0.036 0.009 0.036
  M4  0.009 0.036 0.012 0.048
  M5  0.003 0.048 0.012 0.048
  M6  0.012 0.048 0.016 0.064
  M7  0.016 0.064 0.016 0.064
  M8  0.116 0.080 0.116 0.080
  M9  0.116 0.080 0.116 0.080
  Pad 0.116 0.080 0.116 0.080
} {
  make_tracks $layer -x_offset $x_offset -x_pitch $x_pitch -y_offset $y_offset -y_pitch $y_pitch
}

# Lay M2 in seven grids a row, one for each of its tracks across a 0.27 um row
foreach y_offset {0.045 0.081 0.117 0.153 0.189 0.225 0.270} {
  make_tracks M2 -x_offset 0.009 -x_pitch 0.036 -y_offset $y_offset -y_pitch 0.270
}
