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

@@ROUTE@@
