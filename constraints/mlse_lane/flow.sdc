source [file join [file dirname [info script]] func.sdc]

# The flow leaves the test controls free, so that repair also sees the scan
# paths. Sign-off holds them in each mode instead.
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports test_mode]
set_input_delay {*}$outside -max 400 [get_ports {scan_en test_mode}]
set_input_delay {*}$outside -min 0 [get_ports {scan_en test_mode}]

# The top times the sample ports against its own registers' mean clock. Its
# 5% derates on about 860 ps of its tree and 460 ps to this partition's
# clock pin, which the partition does not see, cost about 66 ps at SS, and
# the pins see up to 160 ps of slew. The flow closes the sample ports with
# 100 ps more on setup and 30 ps more on hold than the sign-off budgets.
set_input_delay {*}$outside -max 640 $sample_inputs
set_input_delay {*}$outside -min -30 $sample_inputs
set_output_delay {*}$outside -max 640 [get_ports smp_ready]
set_output_delay {*}$outside -min -30 [get_ports smp_ready]
set_input_transition 160 $sample_inputs
