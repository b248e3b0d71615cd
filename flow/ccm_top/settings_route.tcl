# ccm_top settings of the detailed-route stage

# The kit's LEFs have no antenna rules and no diode cell
set antenna_diode ""
set antenna_ratio_margin 20
# Iterations of the detailed route, 0 to 16. On the first detailed route of
# the 1.6:1 outline (run record top-route-2) iterations 0 and 1 took an hour
# each at 8 threads, and by iteration 14, four hours in, 9 violations were
# left, in stubborn-tile iterations of 4 to 13 minutes each. The default of
# 64 would spend hours more on a handful of violations, which the sign-off
# DRC then lists.
set droute_end_iteration 17
