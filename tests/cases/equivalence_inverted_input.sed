# Netlist with dfi_init_complete inverted inside

# declare the inverted net
/^ *input  *dfi_init_complete *;/a\
  wire dfi_init_complete_inverted;

# move every reader of the port to the inverted net
s/(dfi_init_complete)/(dfi_init_complete_inverted)/g

# add the inverter
/^endmodule/i\
  sg13g2_inv_1 dfi_init_complete_inverter (.A(dfi_init_complete), .Y(dfi_init_complete_inverted));
