# Shift keeps the base's 40% on every port, since the ECO revision's budgets
# are shares of the functional cycle.
source flow/sdc/adige_hsr_shift.sdc
