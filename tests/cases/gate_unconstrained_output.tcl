# Output without a budget
# Expect: check_setup reports
unset_output_delay [get_ports rt_valid]
