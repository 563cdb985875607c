Fifth full pass of the revision (stopped in the closure stage)
==============================================================

``make signoff`` ran from a clean clone of commit 9d8fd37 with no build folder, on eleven threads
(``NUM_CORES=11``), under ``env -i`` with an empty home, from 20:49 UTC on 2026-12-29, on a machine with 15 cores
of an Intel Xeon at 2.0 GHz. At 20:57, during placement, the clone was brought to commit 33c9096, which sizes up the drivers of
the nets named in the routed input's violations in the closure stage before they are routed again; besides the
closure stage's files it moves one procedure, unused before the closure stage, into flow/netlist_queries.tcl,
which the tree stage also reads. The stages up to routing therefore ran the same commands as at 9d8fd37 and at the
fourth pass's c0ba900. No step was run by hand. The route stage ended at 01:39 and the pass was stopped after
01:48 in the closure stage's first repair session. Commit d39c2cf took 33c9096
back until a pass had judged it, and a5e68ff restored it; its closure stage was then run on this pass's routed
database (runs/rev2_fifth_pass_closure.rst).

What it showed
--------------

The stages up to global routing reproduced the fourth pass (runs/rev2_fourth_pass.rst) to the last printed digit
on this machine:

.. code-block:: text

   tree stage     balance: clk, 5828 sinks from 2.728 to 5.266 ns, target 4.942 ns (percentile 97)
                  balance: clk, pass 3, 7 buffers, sinks from 4.640 to 5.221 ns; 568 buffers in all
   global route   repair_timing final WNS -0.452 ns, u_core.u_sample_path.u_hfilt.inner_product[47]
                  hold repair: 17 hold buffers, final -0.062 ns at tile_cache.cache_line[433]
                  252 jumpers for 197 nets, then 18 for 16 and 2 for 2

Times on this machine, from the flow's logs:

.. code-block:: text

   synthesis to detailed placement    20:49 to 21:00
   tree stage (4_1_cts)               33 min 50 s
   global route (5_1_grt)             32 min 41 s, ending 22:10
   detailed route, iterations 0 to 3  22:10 to 23:33 (iteration 0: 22 min 37 s), 2,971 violations left

Detailed routing then followed the fourth pass as well (its log, 5_2_route.log):

.. code-block:: text

   first routing        0 violations, 4,695,359 um of wire, about 23:55
   antenna round 1      384 diodes, routed again to 3 violations (4,693,011 um), ending about 00:33
   antenna round 2      17 diodes, routed again to 6 violations, ending about 01:02
   antenna round 3      1 diode, routed again to 9 violations
   antenna round 4      1 diode, routed again to 12 violations, 4,694,783 um of wire; route stage ended at 01:39

Those are the fourth pass's counts (384, 17, 1 and 1 diodes; 3, 6, 9 and 12 violations). The route stage's violation
report (5_route_drc.rpt) lists 12 shorts, as the fourth pass's did. Detailed routing took 3 h 29 min on this machine
(22:10 to 01:39), against 1 h 43 min for the fourth pass's on its machine.

The closure stage of 33c9096 started at 01:43 and was stopped in its func limits session, whose log ends at 01:48. Its log to
there reads as the fourth pass's closure stage: before repair, worst setup -1.935 ns, worst hold 0.272 ns, 48 slew
and 33 load misses at slow in func; and, new in 33c9096, place21471 (the driver of net21470) sized from buf_1 to buf_4.
