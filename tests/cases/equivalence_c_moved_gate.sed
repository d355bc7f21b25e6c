# Netlist of revision C with the egress stream's first data byte gated by another enable

# keep the enable of the reorder buffer's drain registers
# A gate's pins follow its name on the same line or on the lines below, so each range ends at the gate's closing bracket.
# The drain gate comes first in both the synthesized and the layout netlist, which is what the hold space needs.
/\\u_reorder\.clockgate\$_4  *(/,/);/{
  /\.GATE(/{
    h
    x
    s/.*\.GATE(\([^)]*\)).*/\1/
    x
  }
}

# give that enable to the gate of m_axis_tdata[7:0]
/\\u_reorder\.u_buffer\.clockgate\$_1  *(/,/);/{
  /\.GATE(/{
    G
    s/\.GATE([^)]*)\(.*\)\n\(.*\)/.GATE(\2)\1/
  }
}
