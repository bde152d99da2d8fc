# Functional mode of release 1.2

source constraints/func.sdc
source eco/constraints/readback.sdc
