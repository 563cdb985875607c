scan_en on release 1.1's layout
===============================

Every sign-off mode of releases 1.0 and 1.1 holds ``scan_en`` constant (design review E2 and E3), so no run had
timed the change of ``scan_en`` between shift and capture. This run times it on release 1.1's final layout, in
capture mode, with the revision's capture constraints (``flow/rev2/pxr_chip_capture.sdc``), which time
``scan_en`` from its pad like any tester input. ``scripts/scan_en_case.sh`` (``make scan-en-case``) ran the
sign-off command's ``slack`` check on the release 1.1 build of commit 37a0519 (the release run's clone, its
``pxr_chip_eco1`` configuration with the capture mode alone), once with ``scan_en`` changing at the rising edge of
``clk`` and once within the tester's window of 5 to 10 ns after it.

At the clock edge, hold fails at every corner, and the worst endpoints are scan flops' test enables:

.. code-block:: text

   scan_en case edge: scan_en from 0.0 0.0 ns after the clk edge
   slow_1p08V_125C  Endpoint: u_core.u_vid_in.u_fifo.storage[184]$_DFFE_PN0P_       -1.8644   slack (VIOLATED)
   typ_1p20V_25C    Endpoint: u_core.u_vid_in.u_fifo.storage[184]$_DFFE_PN0P_       -1.4619   slack (VIOLATED)
   fast_1p32V_m40C  Endpoint: u_core.u_lbuf.g_bank[13].u_bank.capture_pending$_DFF_PN0_  -1.2275   slack (VIOLATED)
   SIGNOFF FAIL scan_en_edge (not signed off): 0 passed; failed: slack

Within the window, capture mode passes at every corner:

.. code-block:: text

   scan_en case window: scan_en from 5.0 10.0 ns after the clk edge
   figures: setup_slack_capture_slow_1p08V_125C_ns=1.0577 hold_slack_capture_slow_1p08V_125C_ns=0.39481
     setup_slack_capture_typ_1p20V_25C_ns=4.0641 hold_slack_capture_typ_1p20V_25C_ns=0.22612
     setup_slack_capture_fast_1p32V_m40C_ns=5.5723 hold_slack_capture_fast_1p32V_m40C_ns=0.11879
   SIGNOFF PARTIAL scan_en_window (not signed off): 1 passed

The worst hold paths of the window case no longer start at ``scan_en``. Since the input delay moves every path
from ``scan_en`` by the same amount, its own worst hold within the window is the edge case's plus 5 ns: +3.136 ns
at slow, +3.538 ns at typical and +3.773 ns at fast. Its worst setup at slow is +5.005 ns, into bank 7's falling-edge
``address_port[4]``, which takes ``scan_en`` at the falling edge 20 ns after the rising one.

.. list-table:: ``scan_en`` on release 1.1's layout, capture mode
   :header-rows: 1

   * - Case
     - Hold at slow
     - Hold at typical
     - Hold at fast
     - Worst ``scan_en`` setup at slow
   * - At the clock edge
     - -1.864 ns
     - -1.462 ns
     - -1.228 ns
     - +15.005 ns
   * - Within 5 to 10 ns
     - +3.136 ns
     - +3.538 ns
     - +3.773 ns
     - +5.005 ns

So release 1.1 meets the tester's window with several nanoseconds at each end, and would fail with a tester that
moves ``scan_en`` at the clock edge. The check of the ``scan_en`` tree's slew and load (review E4) was not part
of this run: the ``electrical`` check was left out, and the release's flow never repaired the tree against a mode
that times it. The revision times ``scan_en`` in its capture mode at sign-off and repairs its tree in that mode
(``flow/rev2/mode_limits.tcl``).
