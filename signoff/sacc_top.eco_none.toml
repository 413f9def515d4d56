# No ECO: the build's own layout, with nothing to compare it with
