# functional mode
set clock_period 10.0
set ring_clock_period 40.0
set test_level 0

# port budgets by edge
set west_budget 4.0
set east_budget 5.0
set north_budget 18.0
set south_budget 5.0

# load on the west output
set west_load 0.010

source [file join [file dirname [info script]] osrad_common.sdc]
