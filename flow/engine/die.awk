# Die, lane columns and lane rows of the engine from the lane's LEF size, in nm.
# Columns sit on the M5 pitch (48 nm). The north row (N) starts on the M6 pitch (64 nm) and the
# south row (MX) ends 32 nm above it, so that the lane's M6 tracks land on the top's in both.
# The core is a whole number of sites (54 nm) and rows (270 nm). It starts one row above the die's
# south edge and ends one row below its north edge, so that no rail lies on the die's edge.
function up(value, pitch) { return pitch * int((value + pitch - 1) / pitch) }
/^MACRO mee_lane/ { inside = 1 }
inside && $1 == "SIZE" {
  width = int($2 * 1000 + 0.5)
  height = int($4 * 1000 + 0.5)
  column = up(width + channel * 1000, 48)
  west = up(west_zone * 1000, 48)
  south = ((32 - height) % 64 + 64) % 64
  while (south < 270)
    south += 64
  north = up(south + height + spine * 1000, 64)
  top = up(north + height, 270)
  printf "%.3f %.3f %.3f", up(west + 3 * column + width + east_zone * 1000, 54) / 1000, top / 1000, (top + 270) / 1000
  for (i = 0; i < 4; i++) printf " %.3f", (west + i * column) / 1000
  printf " %.3f %.3f\n", south / 1000, north / 1000
  exit
}
