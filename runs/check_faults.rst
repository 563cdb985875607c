Checks on deliberate faults
===========================

Each of the project's own checks was run once on a deliberately wrong input, and each failed on it. The first three
used the placed design of the first placement; the sections below name their inputs.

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

Hand-off check
--------------

``scripts/check_handoff.sh`` (commit 7fb4a3e) was run on a copy of the eighth full pass's hand-off views in which
the slow Liberty was cut after its first 12,000 bytes and the shift mode's SDC was removed. It must fail on both:

.. code-block:: text

   $ scripts/check_handoff.sh <views with faults> <work>; echo rc=$?
   check-handoff: pxr_chip_shift.sdc is missing or empty
   fail: 1 of 13 views missing
   check-handoff:   fail: Error: 164 .../pxr_chip_slow.lib line 472, syntax error
   fail: pxr_chip_slow.lib reads in OpenSTA, at the kit's slow conditions
   fail: pxr_chip_shift.sdc reads on the netlist, no clocks
   check-handoff: 13 passed, 3 failed (logs in ...)
   fail: 3 of 16 hand-off checks failed
   rc=1

The slow Liberty's clock-to-output comparison still passed on the cut file, since the arc of ``spi_miso`` lies in
its first 12,000 bytes; only the OpenSTA read catches a cut file. On the unchanged views the same check passes all
16 (runs/eighth_full_pass.rst).

Pinout generator
----------------

``scripts/pinout.tcl`` (``make pinout``) was run on the eighth full pass's final database with four faulty copies
of the documents that it reads, and once with the documents as committed. It must refuse to write the pinout on a
difference of order, side or pad cell:

.. list-table::
   :header-rows: 1
   :widths: 40 50 10

   * - Fault
     - Message
     - Exit
   * - specification's north order with ``rst_n`` before ``test_mode``
     - north side: pad 3 is u_pad_test_mode, the specification has u_pad_rst_n
     - 1
   * - ``mir_sync`` listed on the south side
     - north side: pad 6 is u_pad_mir_sync ...; south side: pad 4 is u_pad_spi_sck ...
     - 1
   * - interface's pad cell of ``spi_miso`` as sg13g2_IOPadOut16mA
     - u_pad_spi_miso is sg13g2_IOPadOut4mA, the documents give sg13g2_IOPadOut16mA
     - 1
   * - specification's IOVDD and IOVSS pad cells exchanged
     - 10 differences (each IOVDD and IOVSS pad)
     - 1
   * - documents as committed
     - side, order and cell of all 89 pads agree
     - 0

In each failing case it printed ``not written`` and wrote no pinout file. The run on the committed documents
wrote a table equal to doc/pinout.rst of the eighth pass in every row.

One fault was not seen: with the specification's Pad ring sentence changed to give ``spi_miso`` an
sg13g2_IOPadOut16mA pad, the generator passed and wrote the pinout. It takes the signal pads' cells from the
interface's port table and reads the specification's sentence for the supply pads' cells only, so the two
documents' signal pad cells are not compared with each other.

Spare check with an ECO's used cells
------------------------------------

``scripts/check_spares.tcl`` takes the list of spare cells that an ECO used (``USED``), which must be exactly the
spare cells wired into the design. It was run on a connection-only database of the first ECO (56 cells used) with
three lists. With the ECO's own list it passed:

.. code-block:: text

   pass: 94 groups, 818 spare cells = 1.41% of 57895 instances, farthest flop 136.1 um from a group (at most 150), ...

Without a list, and with a list of one used cell, it failed on the other used cells' pins:

.. code-block:: text

   fail: 56 spare pins wired into the design: 94 groups, 846 spare cells = 1.46% of 57895 instances, ...
   fail: 53 spare pins wired into the design: 94 groups, 845 spare cells = 1.46% of 57895 instances, ...

With a list that also names an unused cell (``spare_0_nor_a``) it failed on that cell:

.. code-block:: text

   fail: 1 cells on the used-cell list are not wired into the design, for example spare_0_nor_a

These runs used an earlier form of the connection plan, with the group's multiplexer in place of the three gates
(28 cells used, so 846 - 28 = 818 spares); the check itself is unchanged since.

ECO rule check
--------------

``flow/eco1_check.tcl`` runs the router's rule check on the whole block after an ECO routing session and releases
each held net that lies in a violation with a routed net. On the first ECO result, whose routing had held every
other net as special wiring, it found the 26 Metal2 spacing violations that the sign-off routing check had found
on the same database, and one more that touches no routed net:

.. code-block:: text

   eco1 check: 26 violations touch a routed net, 1 lie elsewhere
   [ERROR FLW-0998] 25 held nets lie in violations with routed nets; the next routing session routes them again: ...
