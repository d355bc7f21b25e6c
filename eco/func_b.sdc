# Functional mode constraints, revision B

# revision A's constraints
source constraints/func.sdc

# hold margin and transition limit of revision B
set_clock_uncertainty -hold 0.06 [all_clocks]
set_max_transition 0.8 [current_design]
