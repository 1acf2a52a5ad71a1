# OUTLINE
# Release 1.0's tile in sites and rows, so that either grade fits the top.
dict set settings tile_outline {1092 437}
