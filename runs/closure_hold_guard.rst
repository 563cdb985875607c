Closure stage: hold repair kept off near-failing func setup paths
=================================================================

The closure stage (``make eco``) was run three times on the routed database of the revision's second full pass
(runs/rev2_second_pass.rst, clean clone of 0a02558), each time in a scratch checkout whose build folder held hard
links to that pass's results, with four threads and ``env -i``: ``make eco-repair`` and then ``make eco-route``.
Figures are the closure stage's own judge (``eco_judgement.rpt``: each corner extracted once, each mode timed in a
session of its own); the sign-off command was not run on these databases.

Cause
-----

On the second pass the stage's result was rejected at -2.010 ns of func setup at slow against -0.610 ns on its
input. Timing the rejected database (``report_checks`` at slow on its own extraction) showed three delay cells
(``hold27309`` to ``hold27311``, 2.3 ns together) on the nets from ``u_pos_gen.xy_column[1]`` to
``g_lane[0].u_vfilt_lane.window[110]``. The last session repairs the hold of shift and capture, whose 40 ns period
leaves every path nanoseconds of setup, and the endpoint guard (no hold repair at endpoints under 1.0 ns of func
setup slack at slow) does not stop a buffer on a shared net that serves another endpoint's hold.

Runs
----

======  ==================================================================  ==============  ==========  =========
Run     Hold sessions                                                       func setup      func TNS    Verdict
                                                                            at slow (ns)    (ns)
======  ==================================================================  ==============  ==========  =========
input   routed database of the second pass                                  -0.610          -17.981
0a02558 endpoint guard only (the second pass)                               -2.010          -26.311     rejected
2d1e5c5 nets of the four worst paths into each guarded endpoint held        -0.790          -10.143     rejected
b14af17 every net under 1.5 ns held, then a second round, its buffers       -0.216          -0.408      taken
        onto loads under 1.5 ns taken out again
======  ==================================================================  ==============  ==========  =========

Run 2d1e5c5 held 7,793 nets dont_touch during ``repair_timing -hold``; no new buffer hung on one of them, so the
repair honours the hold. Its result still carried two delay cells (``hold27640``, ``hold27779``, 1.46 ns) on
another path into ``g_lane[0].u_vfilt_lane.window[197]``, which was not among the four worst at the input.

Run b14af17 names 23,233 of 55,972 timed nets (driver under 1.5 ns of func setup slack at slow, after the limits
session's sizing) and 38,534 of their loads under the same slack. The first hold round with those nets held left
shift hold at -0.049 ns; the second round with the nets free added 5 buffers in func at fast and 52 in shift and
capture, and one of each was taken out again for feeding a named load. Its judgement, against the input:

.. code-block:: text

   mode     corner figure                  input       result     change  verdict
   func     slow   setup worst (ns)       -0.610       -0.216     +0.394  ok
   func     slow   setup TNS (ns)        -17.981       -0.408    +17.573  ok
   func     fast   hold worst (ns)         0.013        0.116     +0.104  ok
   shift    fast   hold worst (ns)        -0.442        0.037     +0.480  ok
   capture  fast   hold worst (ns)        -0.097        0.116     +0.213  ok
   func     slow   max slew misses            36           35         -1  ok
   eco compare: PASS, none of 36 figures worse than the input (2 ps allowed on times)
   eco: result taken

Every hold figure is met in every mode at both corners. The sizing rounds read -0.258 ns on the input's
extraction, and the rerouted result -0.216 ns. Timed on its own extraction at slow, the result's two worst paths
(-0.216 and -0.192 ns) run from ``u_lbuf.bist_address_port[3]`` on the falling edge into ``A_BIST_ADDR[3]`` of
banks 11 and 9: the SRAM input nets that the repeater chain of commit 9d1790f (flow/sram_input_buffers.tcl)
rebuilds at the tree stage, which this database, placed before it, does not have. The third full pass runs the stage of commit b14af17.
