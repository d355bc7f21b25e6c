# Netlist with the parameters it was synthesized with

# Declare each NAME=VALUE of parameters after the module header, and stop the simulation if a bench overrides it
# with another value, since the netlist holds only the synthesized one.
{
  print
}

!declared && /\);$/ {
  count = split(parameters, settings, " ")
  for (n = 1; n <= count; n++) {
    split(settings[n], pair, "=")
    printf "  parameter %s = %s;\n", pair[1], pair[2]
    printf "  initial if (%s != %s) $fatal(1, \"netlist synthesized with %s = %s\");\n", pair[1], pair[2], pair[1], pair[2]
  }
  declared = 1
}
