# Fanout limit for design repair

# Neither Liberty nor the SDC limits fanout, and on r6 placement repair left
# 99 loads on one BUFx10 in the normalizer. Its far loads read 314 ps at SS
# and 327 ps at FF against Liberty's 320 ps, while the driver's own output
# slew was 100 ps at SS and 18 ps at FF: the wire's RC, which the drive
# tables do not see, made the rest. The limit is set where a BUFx4, the
# usual repair buffer, stays near 90 ps from its SS table (74 ps at 23 fF,
# 141 ps at 46 fF) with 32 loads of 0.53 to 0.65 fF and about 1.5 um of
# wire each, which leaves more than two thirds of the limit for the wire.
# The flow sets it before placement repair (PRE_RESIZE_TCL), before timing
# repair on the tree (post_cts.tcl) and before global-route repair
# (post_grt.tcl). It is a flow setting and stays out of the block's SDC.
set_max_fanout $::env(MAX_FANOUT) [current_design]
puts "max_fanout: design repair keeps nets to $::env(MAX_FANOUT) loads"
