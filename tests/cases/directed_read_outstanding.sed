# DFI read path that counts a read as outstanding from its issue

# count the read two cycles before its command reaches the DFI
s/outstanding + {{POINTER_BITS{1'b0}}, read_history\[2\]} -/outstanding + {{POINTER_BITS{1'b0}}, read_issue} -/
