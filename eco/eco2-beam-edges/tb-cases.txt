# name          kind            beams samples seed  T0  Q0    T1  Q1    Cc   y0  y1   x0   x1   revision

# beam edges: one input each with EDGE_REPLICATE clear (A) and set (B), at the minimum and the maximum
# frame height, with first and last beams that differ from their neighbours
edge_min_clear  random          4     16      81    255 1106  255 1106  64   0   255  0    511  A
edge_min_set    random          4     16      81    255 1106  255 1106  64   0   255  0    511  B
edge_tall_clear phantom         256   16      82    255 1106  128 1106  64   0   255  0    511  A
edge_tall_set   phantom         256   16      82    255 1106  128 1106  64   0   255  0    511  B

# commits that change EDGE_REPLICATE alone; stage 1 starts a frame 3·W + 37 cycles after stage 0
edge_flip_clear random          12    64      83    200 1106  200 1106  128  2   9    4    59   A
edge_flip_set   random          12    64      83    200 1106  200 1106  128  2   9    4    59   B
