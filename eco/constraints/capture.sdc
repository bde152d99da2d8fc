# Capture mode of release 1.2

source constraints/capture.sdc
source eco/constraints/readback.sdc
