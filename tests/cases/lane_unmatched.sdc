source constraints/mee_lane.sdc

# A misspelt port name: the placement gate must stop on a constraint that matches nothing.
set_input_delay -clock clk -max 100 [get_ports in_valdi]
