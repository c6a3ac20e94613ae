# Lugger-IQ functional mode, production revision

# Base constraints
source [file join [file dirname [info script]] func.sdc]

# Production hold uncertainty
set_clock_uncertainty -hold 10 [get_clocks clk]

# Production transition limits
set_max_transition 180 [current_design]
set_max_transition -clock_path 120 [get_clocks clk]
