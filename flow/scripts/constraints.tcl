# Flow constraints

read_sdc $::env(FLOW_SDC)

# Free scan_en so that shift paths get hold repair. scan_en itself changes
# only at the tester's 40 ns rate, so paths from the port get five clk
# periods with the hold check kept at the launch edge. test_mode keeps its
# functional value, because freeing it would time rst_n through the reset
# bypass against the 7.5 ns clock.
unset_case_analysis [get_ports scan_en]
set_multicycle_path 5 -setup -from [get_ports scan_en]
set_multicycle_path 4 -hold -from [get_ports scan_en]
# The same holds where scan_en reaches pclk registers, which the crossing
# bound from clk to pclk would otherwise take.
set_max_delay 37.5 -from [get_ports scan_en] -to [get_clocks pclk]

# Repair to a data slew well under the kit's 2.5 ns, because a long wire that
# a small gate drives at the kit's limit costs over a nanosecond at the slow
# corner, and the reset and decode trees would otherwise be left unbuffered.
set_max_transition 0.75 [current_design]
