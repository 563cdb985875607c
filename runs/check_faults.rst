Checks on deliberate faults
===========================

Each of the flow's own checks was run once on a deliberately wrong input made from the placed design of the first
placement, and each stopped the flow.

Floorplan check, on a database with the lowest macro turned upright (R0) and two west pads swapped, and with
``MACRO_PIN_HALO=40`` on the command line:

.. code-block:: text

   FAIL: the pin-edge halo setting is 40 um (at most 10.0)
   FAIL: u_core.u_lbuf.g_bank\[0\].u_bank.u_memory.u_macro is R0 with its pins on the bottom edge (expected MX, top)
   FAIL: channel of -49.64 um between u_core.u_lbuf.g_bank\[0\].u_bank.u_memory.u_macro and u_core.u_lbuf.g_bank\[1\].u_bank.u_memory.u_macro
   FAIL: the west pads follow the pad table's order
   [ERROR FLW-0960] 20 floorplan and scan checks failed.

Constraint check, with a copy of the functional SDC that names a port ``spi_clk`` and lacks the output delay on
``las_clk``:

.. code-block:: text

   [WARNING STA-0366] port 'spi_clk' not found.
   constraints: 1 names in func_bad.sdc match nothing
   Warning: There is 1 unconstrained endpoint.
     las_clk
   [ERROR FLW-0950] The placed design's constraints fail: see above.

Supply check, with a power grid script that leaves out the global connection of ``VDDARRAY!``. Note that
check_power_grid passed on its own, so the flow also looks at every supply pin:

.. code-block:: text

   [INFO PSM-0040] All shapes on net VDD are connected.
   supply: u_core.u_lbuf.g_bank\[0\].u_bank.u_memory.u_macro/VDDARRAY! is on no net
   [ERROR FLW-0930] 14 supply pins are on no net.

==================  ===========================  ================  =================
Check               Fault                        On the fault      On the design
==================  ===========================  ================  =================
check-floorplan     flipped macro, pads, halo    20 failures       102 passes
check-constraints   unknown port, no delay       fails             passes
power grid step     VDDARRAY! unconnected        fails (FLW-0930)  passes
==================  ===========================  ================  =================

Closure judge
-------------

The closure stage's comparison (``flow/eco_compare.tcl``, commit d3cc415) was run on a folder without figures,
where it must stop the flow (exit 2), and on the fifth full pass's closure figures, where the result was worse than
the input and must be rejected (exit 1):

.. code-block:: text

   $ tclsh flow/eco_compare.tcl /tmp/empty input result /tmp/x.rpt; echo rc=$?
   eco compare: FAIL, no figures for input in func at slow (/tmp/empty/input_func_slow.figures)
   rc=2
   $ tclsh flow/eco_compare.tcl <fifth pass>/eco input result /tmp/x.rpt; echo rc=$?
   ...
   eco compare: FAIL, 1 of 36 figures worse than the input
   rc=1
