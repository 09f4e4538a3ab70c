# the worst hold path from the front end to a stage loses its clock reconvergence pessimism line
/^==== hold rvq_front>rvq_stage worst$/,/^====/{/clock reconvergence pessimism/d}
