# Spacing at short edges on M1 to M3
#
# KLayout DRC script. Sign-off runs it over the whole die of each level as
# an own deck (decks.own in the sign-off configurations), and
# `make check-spacing` runs it the same way outside sign-off:
#
#   klayout -b -r scripts/spacing.drc -rd input=X.gds -rd top_cell=TOP -rd report=X.lyrdb
#
# The kit's rules ask at least 18 nm between two M1, M2 or M3 edges
# whatever their lengths: 18 nm where both edges are over 36 nm (S.1),
# 25 nm where one is (S.2), 27 nm where both lie between 24 and 36 nm
# (S.3) and 31 nm where both are 24 nm or shorter (S.4-5). The flow's
# deck codes S.1 as a space check whose markers are dropped when they
# touch any edge shorter than 36 nm, and S.2 to S.4-5 drop theirs when
# they touch an edge of 36 nm or more, so a gap under 18 nm between a long
# edge and a short one, such as a wire's end beside a via's landing, is
# reported by none of them. This script measures every gap under 18 nm on
# these layers, between shapes and inside one shape, with the Euclidean
# metric and no filter on edge length. It does not measure the longer
# spacings of S.2 to S.4-5 (25 to 31 nm), and it reads only drawn shapes
# (datatype 0), as the flow's deck does.

source($input, $top_cell)
report("Spacing of M1 to M3 at every edge length", $report)
deep
threads(($threads || 1).to_i)

{ "M1" => 19, "M2" => 20, "M3" => 30 }.each do |name, number|
  input(number, 0).space(18.nm).output("#{name}.S.1",
    "#{name}.S.1 : Min. spacing between two #{name} edges of any length : 18nm (S.1 to S.4-5 ask at least this)")
end

puts "SPACING FINISHED"
