# The lane's input bus budget moved 0.1 ps later than its mode gives it, which the standalone
# read-back must find.
s/ -max 636\.3 \(\[get_ports {in_up \)/ -max 636.4 \1/
