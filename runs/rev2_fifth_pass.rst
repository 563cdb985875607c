Fifth full pass of the revision (not finished)
===============================================

``make signoff`` ran from a clean clone of commit 9d8fd37 with no build folder, on eleven threads
(``NUM_CORES=11``), under ``env -i`` with an empty home, from 20:49 UTC on 2026-12-29, on a machine with 15 cores
of an Intel Xeon at 2.0 GHz. At 20:57, during placement, the clone was brought to commit 33c9096, which sizes up the drivers of
the nets named in the routed input's violations in the closure stage before they are routed again; besides the
closure stage's files it moves one procedure, unused before the closure stage, into flow/netlist_queries.tcl,
which the tree stage also reads. The stages up to routing therefore ran the same commands as at 9d8fd37 and at the
fourth pass's c0ba900. No step was run by hand. The pass was stopped in detailed routing, before the closure stage,
when the session's time was nearly out (below), and commit d39c2cf takes 33c9096 back until a pass has judged it.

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

Detailed routing then followed the fourth pass as well (its log, 5_2_route.tmp.log):

.. code-block:: text

   first routing        0 violations, 4,695,359 um of wire, about 23:55
   antenna round 1      384 diodes, routed again to 3 violations (4,693,011 um), ending about 00:33
   antenna round 2      17 diodes, routed again to 6 violations, ending about 01:02
   antenna round 3      1 diode, being routed when the pass was stopped

Those are the fourth pass's counts (384, 17, 1 and 1 diodes; 3, 6, 9 and 12 violations). At about half an hour a
round, the route stage would have ended near 02:00 and the whole pass, with the closure stage and the sign-off,
some three hours later, past the session's end; the closure stage of 33c9096 was therefore not reached. Detailed routing
to the end of its second antenna round took 2 h 52 min on this machine, against 1 h 43 min for the fourth pass's
whole detailed routing on its machine.

Since each stage so far matched the fourth pass, its routed database is expected to be that pass's, with the same
12 shorts; that is an expectation from the matching figures, not a reading of this pass's routing.
