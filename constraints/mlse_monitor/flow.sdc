source [file join [file dirname [info script]] func.sdc]

# The flow leaves the test controls free, so that repair buffers their nets
# and also sees the shift paths. Sign-off holds them in each mode. The scan
# enable changes at least one scan period (10 ns) before the edge that uses
# it, which against the core clock is an input delay of -8,750 ps. At 0 ps
# it cost 162 ps of setup and six hold buffers at the dwell registers' gates
# in C18. The test mode only selects the reset bypass and never changes
# during a test, so its paths are not timed here.
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports test_mode]
set_input_delay {*}$core -max -8750 [get_ports scan_en]
set_input_delay {*}$core -min 0 [get_ports scan_en]
set_false_path -from [get_ports test_mode]

# The partition's view sets no slew limit on its pins, so the long nets into
# the far columns are held to the library's limit here.
set_max_transition 320 [current_design]

# In shift mode one scan clock drives both domains, and the inputs count
# from the mean of all registers, which the core registers set. The AXI
# tree arrives up to 84 ps after them at SS, so the AXI inputs missed hold
# by 30.4 ps in shift mode in S-top3. The flow also holds them against the
# core registers, so that their hold is repaired for both modes.
set_input_delay {*}$core -min 0 -add_delay $axi_inputs

# With the test mode free, each reset pin also reaches every register of its
# domain through its synchronizer's bypass. That path exists only in test
# mode, where the shift constraints bound it to one scan period, so the flow
# bounds it so too, and keeps the functional bound on the synchronizers'
# clears.
set_max_delay -ignore_clock_latency 10000 -from [get_ports {rst_n s_axi_aresetn}]
set_max_delay -ignore_clock_latency 1250 -from [get_ports rst_n] \
  -to [get_pins {u_core_reset_sync.stage*/RESETN}]
set_max_delay -ignore_clock_latency 2500 -from [get_ports s_axi_aresetn] \
  -to [get_pins {u_axi_reset_sync.stage*/RESETN}]

# Hold at the partitions' inputs read about 21 ps worse in sign-off than in
# the flow's own extracted timing: -16.8 ps at SS in S-top3 after the flow
# had met 5 ps, and +4.6 ps in S-top4 after it had met 25 ps. The flow holds
# those checks alone 22 ps more, through the partitions' clock pins. An
# uncertainty on a pin replaces the clock's for both checks, so setup keeps
# the clocks' 35 ps there: with -hold alone, R17 to E7 read setup at the
# partitions' inputs with none, and V5 missed u_lane6/cap_stop by 42.6 ps
# with the sign-off constraints where the flow read 7.6 ps.
set_clock_uncertainty -setup 35 [get_pins u_lane*/clk]
set_clock_uncertainty -hold 30 [get_pins u_lane*/clk]
