Clock balance trial
===================

Before the third full pass, ``flow/clock_balance.tcl`` was tried on the second pass's placement. That placement
(``3_place.odb`` of the base layout, clock gates on groups of 8 registers) was taken through the flow's tree step
alone (``do-4_1_cts`` with the project's tree settings, no repair hook), and the balance was run on the result in a
session of its own at the slow corner with placement estimates. ``scripts/clock_report.tcl`` then read the clocks
without extracted parasitics, so its figures are estimates and it reported them as a fail for that reason.

The tree builder's ``-balance_levels`` option was tried first, on the same placement:

.. code-block:: text

   [WARNING CTS-0132] -balance_levels is obsolete.
   [INFO CTS-0033] Balancing latency for clock clk
   [INFO CTS-0036]  inserted 0 delay buffers

So the builder's own latency balance left the gated subtrees as they were. The balance was then run with the
platform's wire values, and again with ``flow/layer_rc.tcl`` (runs/rc_correlation.rst). With the second:

.. code-block:: text

   balance: clk, 5795 sinks from 2.170 to 3.023 ns, target 2.893 ns (percentile 97)
   balance: clk, pass 1, 219 buffers, sinks from 2.611 to 2.992 ns
   balance: clk, pass 2, 168 buffers, sinks from 2.776 to 2.992 ns
   balance: clk, pass 3, 6 buffers, sinks from 2.797 to 2.992 ns
   balance: u_core.u_vid_clk_mux.u_mux, 314 buffers in all
   balance: u_core.u_spi_sck_mux.u_mux, 3 buffers in all
   balance: u_core.u_vid_clk_mux.u_mux tree 2.640 ns, clk wanted at 0.253 ns, tap moved to clk_core, 0 buffers, arrival 0.442 ns

=================================  ===========================  ===========================
Clock report (slow, estimates)     Tree builder alone           After the balance
=================================  ===========================  ===========================
func, clk rising edge              2.170 to 3.023 ns, 0.853     2.928 to 3.120 ns, 0.192
func, clk falling edge             2.971 to 3.224 ns, 0.253     3.505 to 3.638 ns, 0.133
func, vid_clk                      not read                     2.889 to 3.051 ns, 0.162
func, spi_sck                      not read                     1.513 to 1.608 ns, 0.095
shift, clk rising edge             not read                     2.682 to 3.227 ns, 0.546
=================================  ===========================  ===========================

The balance took 155 s and added 710 ``sg13g2_buf_4``. A first version padded the tree's dummy loads, which have
no sink below them, on every pass (106 buffers on ``clk_half`` with no change in its sinks), and measured
falling-edge registers on the wrong edge; both were corrected before the figures above.

Not yet seen: the balance inside the flow, where timing repair, legalization, routing and extraction follow it,
and the fast corner.
