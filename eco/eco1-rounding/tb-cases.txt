# name          kind            beams samples seed  T0  Q0    T1  Q1    Cc   y0  y1   x0   x1   revision

# rounding: whole-frame rectangles, so that the sums give each stage's mean, and frames that
# saturate at zero and at full scale; with T = 128 a half code needs only F = 4096 (mod 8192)
round_phantom   phantom         32    128     75    128 1106  128 1106  64   0   255  0    511  A
round_random    random          12    48      72    255 50    200 300   255  0   255  0    511  A
round_checker   checker:3       9     24      74    200 1106  255 1106  128  0   255  0    511  A

# statistics: the speckle scale that the bench computes from stats_a's stage 1 sums when the update
# rounds (stats_b carries the scale of the truncating update)
stats_b_round   phantom         16    512     52    48  4017  48  4017  64   2   7    0    511  A
