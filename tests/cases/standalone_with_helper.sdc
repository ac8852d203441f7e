# The lane's functional clock and input bus, with the budget still counted by the sign-off helper.
# The standalone read-back must refuse the file before it reads it.
source /opt/signoff/sdc.tcl
create_clock -name clk -period 909 [get_ports clk]
set_propagated_clock [get_clocks clk]
set outside [at_mean_arrival clk]
set_input_delay {*}$outside -max 636.3 [get_ports {in_up in_valid in_kind[*] in_last in_data[*]}]
set_input_delay {*}$outside -min 40 [get_ports {in_up in_valid in_kind[*] in_last in_data[*]}]
