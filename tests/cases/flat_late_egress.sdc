# Leaves egr_valid 84 ps after the clock edge, far less than any register reaches it in.
set_output_delay -max 800 -clock clk -add_delay [get_ports egr_valid]
