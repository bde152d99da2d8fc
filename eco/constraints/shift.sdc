# Shift mode of release 1.2

source constraints/shift.sdc
