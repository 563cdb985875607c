Routing of the closure stage
============================

The closure stage (``make eco``) repairs the routed database in func, shift and capture, one session each, and then
routes only the nets that the repairs changed. Its first run stopped in detailed routing at 135 to 231 violations
(first_full_pass.rst). This record covers the diagnosis and the rewritten routing session of commit 8534d2e, tried on
the database of the first full pass (RTL of commit 8762c8e, flow of commit 573da7b with the differences listed in
first_full_pass.rst). Each trial ran its routing session alone at six threads, beside the layout run of the second
full pass.

First run and its diagnosis
---------------------------

.. code-block:: text

   eco route: 1459 nets to route again
   [INFO DRT-0199]   Number of violations = 9957.
   [INFO DRT-0199]   Number of violations = 53.
   [INFO DRT-0199]   Number of violations = 51.
   [INFO DRT-0199]   Number of violations = 231.

- The repair sessions legalized the whole design after their edits, which moved unchanged cells and so changed
  1,459 nets. Cells that keep their master are now held (LOCKED) around ``detailed_placement``: 764 nets then
  changed.
- With that alone, the router still stopped at 53 violations, all shorts of two nets with VDD and VSS on Metal4
  inside SRAM outlines (for example at x = 717 um, y = 1092 um, inside bank 2). Both nets had been cut by buffers
  that the repair put into the channels between SRAMs. The SRAM's Metal4 holds supply pins and obstruction bars
  across its whole height, so no Metal4 path crosses it; no signal wire of the first routing lies on Metal4 over an
  SRAM (read from its DEF).
- A Metal4 region adjustment over the SRAMs changed nothing (again 53), and neither did an obstruction. A small
  session showed why: ``global_route -start_incremental`` / ``-end_incremental`` in a session that starts from the
  routed database printed ``rerouting 0 nets`` whether the nets were marked by reconnecting a pin, by
  ``disconnect_pin``/``connect_pin``, by moving an instance or after ``read_guides``. The guides of a changed net
  stayed those of the first routing, and the new nets had none from this session.
- A plain ``global_route`` on that database plans only the nets without wires (``Routed nets: 329``, the nets that
  the repairs created), and leaves the guides of routed nets alone.

The routing session now
-----------------------

``flow/eco_route.tcl`` destroys the wires of every net whose pins, places or masters changed, reads the flow's layer
settings, runs ``pin_access`` and a plain ``global_route``, and routes with ten router iterations. Where violations
remain it destroys the wires of every net that they name, changed or not, and plans and routes again, at most four
rounds; a violation that names no signal net stops the session. An obstruction on Metal4 over each SRAM stands for
the session and is removed before the database is written. Antenna repair follows the same way.

.. code-block:: text

   eco route: 764 nets to route again
   Total          3084720         59848            1.94%             6 /  4 / 140
   [INFO GRT-0014] Routed nets: 764
   [INFO DRT-0199]   Number of violations = 11639.
   [INFO DRT-0199]   Number of violations = 2.
   eco route: round 1, 2 nets in violations to route again
   [INFO GRT-0014] Routed nets: 2
   [INFO DRT-0199]   Number of violations = 0.
   [INFO DRT-0199]   Number of violations = 2347.     (after antenna repair)
   [INFO DRT-0199]   Number of violations = 0.
   [INFO ANT-0002] Found 0 net violations.

The session took 33 minutes from the repaired database to the filled one. Only the routing session ran in these
trials; the final report, the GDS and sign-off of this trial database were not run, since the second full pass
(first_full_pass.rst lists its fixes) replaces that database.

In the second full pass (second_full_pass.rst) the session reached 0 violations without a reroute round, and the
antenna repair then stopped it: the repair reroutes the diodes' nets with the session's global router, which still
held the first plan's congestion, and the detailed router refused the guides (DRT-0352). Commit f62d028 drops the
wires of the diodes' nets and plans them with a new global route; the session then ran through in 28 minutes, with
7 nets still over the antenna ratio after its one antenna round.
