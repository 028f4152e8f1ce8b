# Read from the project's root, as the flow and sign-off both run there.
# The shift-mode budgets are 40% of the shift period on every port, in B0 as in A0.
source constraints/pearlite_dtu_shift.sdc
