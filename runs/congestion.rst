Congestion over the forward columns
===================================

Global routing of the five-bank layout reported one Metal2 gcell edge over
its derated capacity by one track, with real tracks still free there. It sat
on a forward product column at (1368, 418) um, and the tightest area
was 112% at (2088, 130) um. The placement script had stacked the forward
register columns east of x = 1317 um at the least pitch, a flop of 16.8 um
plus a column gap of 10 um, so the product and accumulator buses of
neighbouring columns crossed the same gcells.

The column gap went to 12 um. After that the tightest area was 105%, the
flow's setup slack at the final stage rose from +0.318 to +0.435 ns, and the
one-track excess moved to the MAC band at (1368, 266) um, again with free
tracks. Detailed routing ended with no violation. A fixed count of 100
global-route rounds changed nothing and was dropped again.
