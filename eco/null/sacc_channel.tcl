# Null ECO: a spare buffer's input moves from its cluster's tie-low to the tie-high
eco_connect spare_c00_buf_0 A spare_c00_high_0
