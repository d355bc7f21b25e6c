# DFI read path whose header check ignores disagreeing halves

# take a header as good whenever one half is valid
s/header_good <= (|half_valid) && (!(&half_valid) || halves_agree);/header_good <= (|half_valid);/
