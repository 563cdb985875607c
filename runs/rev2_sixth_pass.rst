Sixth full pass of the revision
===============================

``make signoff`` ran from a clean clone of commit 84aa278 with an empty build folder, on fourteen threads (the
Makefile's default, ``NUM_CORES=14``), under ``env -i`` with an empty home, from 23:47 UTC on 2026-12-30, on a
machine with 15 cores of an Intel Xeon at 2.0 GHz. At 00:40 on 2026-12-31, in global routing, the clone was
brought to commit 6b10629 and at 01:17, in detailed routing, to 72238f2, which add the closure stage's hold delay
within a setup budget (flow/eco_hold_budget.tcl); they change only files of the closure stage and a trial script, so the layout stage's
key, computed when the stage started, is the same at all three commits (3e3f95bc...), and its stamp names 72238f2,
the clone's commit when the stage ended. The closure stage of 72238f2 started at 02:46 and was stopped by hand at
04:13 in its first antenna round, since 192309c had replaced it (below). An earlier start of the same layout, at
3abb8fc, was stopped before its end with the machine it ran on; nothing from it is used here.

The closure stage of 192309c then runs in ``make signoff`` from a clean clone of that commit, from 03:04, in a build
folder that holds a copy of this pass's layout stage with its stamp, which the stage reuse takes since the key is
the same (the layout stage is not run again).

The head's layout changes since the last layout that ran to the end (the fifth pass's route stage and the closure
run of a5e68ff, runs/rev2_fifth_pass_closure.rst) are:

- a buf_8 beside each clock gate whose output wire reaches beyond 60 um (flow/clock_gate_drivers.tcl);
- a far-sink reach of 250 um in place of 400 um (flow/clock_far_sinks.tcl);
- antenna repair at global route with a 30% ratio margin, and none after detailed routing (flow/grt_antennas.tcl);
- in the closure stage, delay cells within the func setup slack at slow, less 0.10 ns, of each endpoint that the hold
  repair keeps off (flow/eco_hold_budget.tcl; the endpoints under 1.0 ns at 72238f2, every endpoint of a held net,
  under 1.5 ns, at 192309c).

Layout
------

Times on this machine, from the flow's logs:

.. code-block:: text

   synthesis                 1 min 1 s
   global placement          5 min 35 s; synthesis to detailed placement 23:47 to 00:04
   tree stage (4_1_cts)      28 min 32 s
   global route (5_1_grt)    15 min 39 s, ending 00:50
   detailed route (5_2_route) 1 h 56 min 55 s; layout stage ended at 02:45:41 (2 h 58 min in all)

Figures, from the same logs:

.. code-block:: text

   tree stage       sram inputs: 416 buffers and 250 repeaters on 146 nets whose SRAM pins span more than 300 um
                    cts: 5 clock gates buffered beyond 60 um (_85375_ 282 um, _85403_ 268 um, three of 62 to 77 um)
                    cts: 169 buffers for sinks beyond 250 um on 153 clock nets
                    balance: clk, 5828 sinks from 2.705 to 4.506 ns, target 4.304 ns (percentile 97);
                    608 + 173 + 40 buffers, sinks from 4.161 to 4.480 ns (fifth pass: target 4.942 ns,
                    sinks from 4.640 to 5.221 ns)
                    worst slack max -0.10, worst slack min 0.12 (placement estimate)
   global route     no overflow, 5,682,196 um (Metal2 27.5%, Metal3 18.7%, Metal4 18.1%, Metal5 4.7%);
                    repair_timing from -1.648 to -0.535 ns (WNS), ending on
                    u_sample_path.u_hfilt.inner_product[47], as on the fourth and fifth passes;
                    hold repair from -0.087 to -0.041 ns, 12 hold buffers;
                    antennas at a 30% margin: 291, 108, 6, 4, 1 and 0 violations, 438 + 37 diodes
                    and 264 + 2 + 1 jumpers; 0 antenna violations at the plain ratio afterwards
   detailed route   violations by iteration 54,315, 31,954, 30,375, 2,930, 570, 275, 238, 177, 177, 139, 78,
                    3 and 0 (iteration 12); 4,571,410 um of wire; no antenna round; the violation report is empty
                    (the fifth pass: 0 at iteration 21, then four antenna rounds ending at 12 shorts)

The tree's target insertion delay fell by 0.64 ns against the fifth pass, and its last sink by 0.74 ns.

A timing session on the tree stage's database (``make stage-timing STAGE_ODB=4_cts.odb``, placement estimate)
read func setup -0.265 ns at slow, from ``u_pos_gen.xy_row[1]`` (launched through clock gate ``_85463_``) to
``u_tile_cache.check_present[2]``, through a 0.655 ns hold delay cell of the tree stage's hold repair; func hold
+0.077 ns at slow and +0.120 ns at fast; shift and capture setup +1.311 ns at slow; shift hold +0.311 and
+0.109 ns, capture hold +0.262 ns at slow. On the global-route database at typical (global-route estimate), four
clock gates' clock pins read 202, 160, 149 and 122 ps of slew (``_85434_``, ``_85377_``, ``_85360_``,
``_85438_``), each a load of a clk_core leaf whose net reaches balance buffers up to about 800 um away; no
register's clock pin read over 84 ps.

Closure-stage hold delay, tried on the tree stage's database
------------------------------------------------------------

scripts/try_hold_budget.tcl ran the closure stage's procedure on 4_cts.odb at slow with placement parasitics:
1,732 endpoints had under 1.0 ns of func setup slack; 22 of them (``u_mirror_sync.stage1`` and every 80th of the
others) were given delay cells in capture toward a hold margin of 1.0 ns, set high so that some would need cells.
Eight read under 1.0 ns of hold. Seven took eight cells in all, each endpoint within its budget less 0.10 ns
(``u_mirror_sync.stage1``: hold +0.989 to +1.539 ns, 0.644 of 0.797 ns spent); ``mirror_period[14]``, with a budget
of 0.172 ns, had no cell that fitted. No endpoint's hold fell, and every cell taken out gave its endpoint's setup
slack back to within 0.1 ps (the procedure stops with an error otherwise).

Closure stage
-------------

The judge on the routed input (extracted, every mode at slow and fast) read: func setup -0.691 ns at slow; func
hold -0.064 ns at fast; shift hold -0.017 ns at slow and -0.203 ns at fast; capture hold +0.070 ns at slow and
-0.091 ns at fast; shift and capture setup +0.911 ns at slow.

The repair sessions, on the input's extraction with the changed nets estimated (eco_*.log):

.. code-block:: text

   func limits slow    setup -0.691 ns, then by sizing in four rounds -0.196, -0.098, -0.098, -0.098 ns
                       2,087 endpoints under 1.0 ns of setup slack, 23,327 nets under 1.5 ns held from hold repair
   func hold fast      hold -0.064 to +0.121 ns
   shift hold both     (capture too) hold -0.203 ns before repair; worst after the hold repair's rounds
                       u_mirror_sync.stage1/D at -0.068 ns, its net held and its endpoint not among the 2,087

At 72238f2 the budget step read 0 of 2,087 endpoints (``u_mirror_sync.stage1`` had 1.046 ns of func setup slack, over
the 1.0 ns guard, while its net was under the 1.5 ns of the held nets); the session ended at worst hold -0.064 ns.
192309c gives a budget to every endpoint under 1.5 ns (3,388): the same session put one delay cell on
``u_mirror_sync.stage1/D``, hold -0.064 to +0.178 ns, 0.664 of 1.046 ns spent, and ended at worst hold +0.120 ns,
setup +0.911 ns (estimates before the reroute).

At 72238f2, the reroute of 1,530 changed nets (02:57 to 03:45) ended with no violation; check_antennas then found
159 nets over the ratio, and the first antenna round, with diodes on those nets and 800 nets replanned, stood at
1,523 violations when it was stopped at 04:13. The closure stage of 192309c reroutes 1,532 nets.

The antenna nets come from detailed routing, not from the closure stage's reroute: ``check_antennas`` on the route
stage's database (5_2_route.odb, one thread) finds 156 nets over the ratio (180 pins; 158 violations on Metal4, 33
on Metal3, 3 on Metal2, all on the cumulative area ratio), and 151 of the 159 nets of the closure stage's first
check are among them. The repair at global route, to a ratio 30% under the limit on the global routes, left 0 nets
over the plain ratio there; the detailed routes of those nets carry more Metal4 than their global routes did.
The closure stage of 192309c read the same 159 nets after its reroute (03:18 to 04:21, 0 violations). Its first
antenna round routed from 7,874 violations to 0 by 05:02 and left 7 nets over the ratio; its second round, on 7 nets
with 82 replanned, was running at 05:10, when this record was written.
