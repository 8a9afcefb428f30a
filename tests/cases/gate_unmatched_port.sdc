# Misspelled port name
# Expect: constraint matches nothing
set_input_delay -clock clk -max 420 [get_ports xb_opcode*]
