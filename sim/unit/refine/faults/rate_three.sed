# file: ght_refine_port.sv
# bench: unit
s/assign recent  = {history, accept};/assign recent  = {history[3:0], accept};/
