# The strip between the keep-out and column 1 has no rows at the keep-out's
# height nor in its mouths, this far beyond the keep-out's ends (um). The
# floorplan cuts the rows, and the stages that move cells out of row-less
# ground read the same figure.
set strip_mouth_um 20.0
