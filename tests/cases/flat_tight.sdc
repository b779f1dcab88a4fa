# Top functional constraints with more uncertainty than a period, so that every setup and hold check fails
source constraints/halfbeak_mtp.sdc
set_clock_uncertainty -setup 9.0 [all_clocks]
set_clock_uncertainty -hold 2.0 [all_clocks]
