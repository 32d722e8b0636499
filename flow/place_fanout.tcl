# FANOUT LIMIT
# In run full-w6b, six buffers that the placement's repair inserted drove 58
# to 112 loads each over long M2 and M3 wires. Their routed delay exceeded
# the estimate by 20 to 40 ps, and their nets account for 142 of the 148
# endpoints whose routed slack differed from the global-route estimate by
# more than 50 ps. The placement's repair_design splits every net above 32
# loads. The limit is the flow's own and is not part of the specification's
# SDC; clock nets are left to the tree builder.
set_max_fanout 32 [current_design]
