# No hold buffer allowed for the layout measurement

set hold_share_limit 0.0
