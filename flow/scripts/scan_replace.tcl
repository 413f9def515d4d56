# Full scan: every flop becomes its scan twin before the power grid is built,
# since scan_replace fails on IHP once the grid exists.
scan_replace
