# Functional mode constraints, revision C

# revision A's constraints
source constraints/func.sdc

# hold margin and transition limit of revisions B and C
set_clock_uncertainty -hold 0.06 [all_clocks]
set_max_transition 0.8 [current_design]
