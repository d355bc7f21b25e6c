# Register block that takes CONTROL writes with bits set above enable

# refuse only a write of 0 while enabled
s/assign refuse_control = access_data\[31:1\] != 31'd0 || (enable && !access_data\[0\]);/assign refuse_control = enable \&\& !access_data[0];/
# set enable on any write with bit 0 set
s/access_address == ADDRESS_CONTROL && access_data\[0\] && !refused_now) begin/access_address == ADDRESS_CONTROL \&\& access_data[0]) begin/
