# name	file	sed script on the revision B copy's RTL

# rounding constant one bit low and high, and one below and above half a code
round_quarter	osrad_update.sv	s/40'sd524288/40'sd262144/
round_whole	osrad_update.sv	s/40'sd524288/40'sd1048576/
round_below_half	osrad_update.sv	s/40'sd524288/40'sd524287/
round_above_half	osrad_update.sv	s/40'sd524288/40'sd524289/

# saturation: full scale one bit too high, so that 65536 wraps to 0, and none at zero
full_scale_wraps	osrad_update.sv	s/final_sum\[38:36\] != 3'b0/final_sum[38:37] != 2'b0/
zero_wraps	osrad_update.sv	s/value <= '0;/value <= final_sum[35:20];/
