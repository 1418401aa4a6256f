# scan shift, both clocks at 20 MHz from the tester
set clock_period 50.0
set ring_clock_period 50.0
set test_level 1

# port budgets by edge
set west_budget 10.0
set east_budget 10.0
set north_budget 10.0
set south_budget 10.0

# load on the west output
set west_load 0.020

source [file join [file dirname [info script]] osrad_common.sdc]
