# Output without a budget
# Expect: unconstrained endpoints
unset_output_delay -clock clk [get_ports rt_valid]
