Closure stage with a buffer beside each stuck logic driver
==========================================================

Commit 44d68de, in a scratch checkout whose build folder holds hard links to the fourth pass's results
(runs/rev2_fourth_pass.rst), with ``make eco-repair`` and then ``make eco-route`` on four threads (``NUM_CORES=4``).
It is a trial on that pass's routed database, not a full pass, and the sign-off command was not run on it.

Repair sessions
---------------

.. code-block:: text

   eco func limits slow: limits round 2, 4 drivers of nets over a limit, 0 sized up, 4 at their largest size or fixed
   eco func limits slow: 4 logic drivers at their largest size still over a slew or load limit
   eco shift hold both, capture too: 4 logic drivers given a buffer beside them
   eco shift hold both, capture too: after repair, changed nets estimated, worst setup 0.485, worst hold -0.116,
     33 slew and 33 load misses

The four drivers are ``_62556_`` (o21ai_1), ``_63430_``, ``_65251_`` (nor3_2) and ``_85105_``. The first start of the
trial stopped in the last session on its own check (FLW-0976): the resizer makes a buffer's given name unique, so
the buffer is now found as the driver's only load.

Routing and judgement
---------------------

The reroute reached 0 violations after one round on the two nets named in the routed input's violations (the 12
shorts of the fourth pass), then two antenna rounds (19 and 1 nets). Judgement against the input, by
``flow/eco_compare.tcl`` (excerpt of eco_judgement.rpt):

.. code-block:: text

   func     slow   setup worst (ns)       -1.935       -0.498     +1.437  ok
   func     slow   max slew misses            48           33        -15  ok
   func     slow   max cap misses             33           34         +1  WORSE
   func     fast   hold worst (ns)        -0.044        0.011     +0.055  ok
   shift    slow   hold worst (ns)        -0.758        0.043     +0.801  ok
   shift    slow   max cap misses             33           34         +1  WORSE
   capture  fast   hold worst (ns)        -0.133       -0.117     +0.016  ok
   eco compare: FAIL, 2 of 36 figures worse than the input
   eco: result rejected, the routed input goes on unchanged

Against the fourth pass's own closure result (-0.759 ns, 54 slew misses), the buffers took func setup at slow to
-0.498 ns and left only the 33 board-facing pad pins over the slew limit. The result was still rejected, on one
load miss more than the input's at slow. Which pin it is was not read in the session; on the pass's own result the
extra load miss was the buf_1 driver of net21470 after that net was routed again to clear its shorts. Capture hold
at fast stays at -0.117 ns. The sign-off command was not run on this result.
