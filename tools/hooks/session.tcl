# ============================================================================
# session.tcl  Router settings for every layout session
# ============================================================================

# Wire estimates follow the kit's extraction rules
set_extraction_rules_file -flow $::platform_dir/rcx_patterns.rules

# The reset nets are designed against crosstalk and held against repair,
# and the router's crosstalk cures turned them into chains of buffers, so
# those cures stay off
set_signoff_parts -noise_cures 0

# Placement and repair price the power of the workload case, glitches
# included, from the ports' activity in a simulation of the RTL
set_power_test -input_vcd $::env(ACTIVITY_VCD) -scope d2d_tb/dut
