Release Build of Commit 37f969b (route14)
-----------------------------------------

route14 is ``make signoff SIGNOFF_FLAGS=--record`` at commit 37f969b from a
clean clone with an empty build folder, at 8 threads, started at 04:31. It
was stopped in the base layout's detailed route at 06:55, in its second
iteration, because at the speed measured it could not end within the
working session: route13 took 6 h 54 min to reach sign-off, and route14's
steps took as long or longer (global placement 9 min, tree 24.5 min, global
route 18 min, detailed route past 91 min at the stop, against route13's 6,
21, 17 and 117 min). Checks beside it slowed its placement.

Commit 37f969b changes only the bench, the documents and the run records
against commit 9a404e9, whose clean build is route13, so route14 was to
give route13's layout again. Up to the stop it did: the synthesised netlist
(``1_2_yosys.v``) and the placed, tree and global-route databases
(``3_place.odb``, ``4_cts.odb``, ``5_1_grt.odb``) have the same MD5 sums as
route13's, every key of the stages' metrics from synthesis to global route
is equal, and the detailed route's first iteration left 29,980 violations,
as route13's did. The flow repeats exactly at its pinned thread count, and
route13's layout is the layout of a clean build of commit 37f969b; it is not
the product of one uninterrupted ``make signoff`` at that commit.
