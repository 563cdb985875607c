Divider clock net
=================

With an early version of the netlist, in which ``pulse_phase`` drove 20 datapath loads beside the test clock mux,
timing-driven global placement aborted in its first timing round:

.. code-block:: text

   stl_vector.h:1130: ... Assertion '__n < this->size()' failed.
   Signal 6 received
    6# sta::RequiredCmp::requiredsSave(sta::Vertex*, sta::StaState const*)
   10# rsz::Rebuffer::fullyRebuffer(sta::Pin*)
   11# rsz::Resizer::findResizeSlacks(bool)
   12# gpl::TimingBase::executeTimingDriven(bool)

The same placement with only one corner crashed too. Dropping constraints one at a time showed the cause: with the
generated clock ``clk_half`` removed the placement completed, and with it present the crash followed the rebuffering of
the net from the divider register to the mux, which is both the start of ``clk_half`` and a data net. The same run
with ``set_dont_touch`` on that net completed.

``flow/netlist_edits.tcl`` now moves the divider's data loads behind a buffer at the floorplan and marks the net
between the divider, the mux and that buffer untouchable. At commit 3738c7f ``pulse_phase`` has 7 data loads, and a
placement without this edit also completed; the edit stays, because timing repair after the tree may rebuffer the net.

===============================  ======================  ======================
Netlist                          Without the edit        With the edit
===============================  ======================  ======================
Early, 20 data loads             aborts (signal 6)       completes
Commit 3738c7f, 7 data loads     completes, -0.825 ns    completes, -0.569 ns
===============================  ======================  ======================
