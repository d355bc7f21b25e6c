# Netlist with the reset of CONTROL.enable cut

# tie the flop's RESET_B high, so that it keeps its unknown start value
/\\u_registers\.enable\$_DFF[A-Z0-9_]* /,/;/s/\.RESET_B([^)]*)/.RESET_B(1'b1)/
