Closure stage trials on the seventh pass's layout
=================================================

The seventh full pass (runs/seventh_full_pass.rst) left func setup at slow at -0.495 ns and one SRAM input at fast
9.5 ps over its slew limit. Both came from the closure stage, and both were tried again on that pass's routed
database (``make eco WORK_HOME=<the pass's build/flow> ECO_VARIANT=<name>`` from a clone with the changed files,
so that the pass's own results stayed as they were).

Setup sizing on the extraction
------------------------------

The stage's limits session sizes for setup with ``repair_timing -setup -sequence sizeup``, reading the input's
extracted parasitics. The pass's log showed it at -0.011 ns after sizing, and its routed result at -0.495 ns. The
session's output database, timed in a fresh session on the same extraction, read -0.223 ns on the sizing's worst
path (``load_bank[0]`` to ``cache_line[261]``). The resizer estimates the nets of the cells it resizes from their
routed wires, without coupling, and the ``nor3_2`` on that path drives a 0.178 pF net beside the macro column that
its estimate read lighter. The extraction itself was not the cause: the same net read 0.172 pF before the stage and
0.172 pF after its reroute.

The session now reads the input's extraction again after each round of sizing and sizes again while a round gains
more than 5 ps, up to eight rounds:

.. code-block:: text

   eco func limits slow: setup round 1, worst setup -0.223 on the input's extraction
   eco func limits slow: setup round 2, worst setup -0.132 on the input's extraction
   eco func limits slow: setup round 3, worst setup -0.070 on the input's extraction
   eco func limits slow: setup round 4, worst setup -0.059 on the input's extraction
   eco func limits slow: setup round 5, worst setup -0.059 on the input's extraction

The session's last figure came within 28 ps (ecoR) and 44 ps (ecoT) of the routed result. The stage as committed
(commit 1e7d82c) also reads the mode's constraints again after each round, as it already did after the sizing for
limits, since a swapped master can drop constraints set on its arcs. The trials ran without that step.

A buffer beside an SRAM input
-----------------------------

The SRAM input over its limit at fast, bank 0's ``A_BIST_ADDR[5]``, is driven by ``wire26285``, a buf_16 that the
global-route repair placed at (586, 905) um. It feeds three group buffers of the tree stage and place20175 as
well, up to y = 1866 um, with 0.59 pF of wire: 0.578 ns at the pin at slow, 0.3895 ns at fast. Sizing cannot help a
driver at its largest size. The limits session now lists the SRAM inputs still over its aim after sizing, and the
last hold session puts a buf_4 beside each listed pin, so that the long net keeps its route and the pin gets a short
net of its own. The aim at slow was lowered from 0.54 to 0.50 ns, since the fast corner read 0.67 to 0.72 times the
slow one on these pins and its limit is 0.38 ns.

.. code-block:: text

   eco func limits slow: 1 SRAM inputs still over 0.50 ns at slow
   eco shift hold both, capture too: 1 SRAM inputs buffered beside their pins

Results
-------

Each trial's judge, against the same input (the routed database, func at slow -1.028 ns):

==================  ==============  ==============  ==============
Figure              Pass (eco)      Rounds (ecoR)   All (ecoT)
==================  ==============  ==============  ==============
func slow setup     -0.495          -0.087          -0.103
func slow TNS       -5.884          -0.621          -0.754
func fast setup     +1.215          +1.207          +1.281
hold, worst         +0.109          +0.109          +0.110
slew misses, fast   33              33              32
verdict             taken           taken           taken
==================  ==============  ==============  ==============

ecoR has the sizing rounds alone (at most four), and ecoT the rounds, the 0.50 ns aim and the buffer beside the
pin. A third trial with at most eight rounds (ecoU) stopped its sizing after the fifth round, which gained
nothing, and was stopped during its routing. The 32 slew misses left at fast are the laser pads, whose board load the sign-off judges under its
macro-pin settings. On ecoT's result at fast no SRAM input is over its limit (worst ``g_bank[9]`` ``A_DIN[26]`` at 0.265 ns, bank 0's
``A_BIST_ADDR[5]`` at 0.038 ns).

The committed stage (commit 1e7d82c) was then run the same way on ten threads (ecoV), and its judge gave exactly
ecoT's figures: func setup at slow -0.103 ns (tns -0.754), hold +0.110 ns at worst, 32 slew misses at fast. The
sign-off command, run on ecoV's result for the two open groups (``signoff run signoff/pxr_chip.toml -j 10 --only
slack,electrical`` in a clone whose build folder points at that result):

.. code-block:: text

   OPEN  slack        50 of 51 items passed, 67 s
           fail setup/func/slow_1p08V_125C: -0.10308 ns (at least 0), u_core.u_sample_path.load_bank[0]$_DFF_PN0_/Q to
                u_core.u_sample_path.u_tile_cache.cache_line[203]$_DFFE_PN0P_/D; 22 of 8868 endpoints miss, by 0.7544 ns in all
   FAIL  electrical   28 of 29 items passed, 67 s
           fail pending/*: nothing fails under the pending row pxr_chip:electrical: remove the row

Every slew, capacitance and fanout item passed, and the only failure of the electrical group is its pending row.
The row is removed from signoff/pending, so the next whole pass judges the electrical group with nothing pending.

The worst path left after ecoR still starts at ``load_bank[0]``, whose fanout tree of buf_1 and buf_2 cells runs
along the column, and its launch clock arrives 0.32 ns after the capture clock. Sizing alone does not reach it:
the stage adds no buffers on setup paths, and the clk skew is the other part. These results come from stage trials
on one layout, and none of them has been through a whole pass.

Setup sizing to a margin
------------------------

On ecoV's result the worst path (``load_bank[0]`` to ``cache_line[203]``, -0.103 ns) ran through a ``buf_1``
driving 0.143 pF with 0.91 ns of slew, which the rounds had not touched: in the session that path was above the
session's worst figure (-0.059 ns, bank 11's ``A_BIST_ADDR[5]``, which sizing cannot help), so the resizer never
counted it as violating, and routing then took 28 to 44 ps from the session's figures. The rounds now size to a
margin of 0.10 ns over zero (``repair_timing -setup -setup_margin``), and a round counts as a gain when either the
worst slack or the shortfall under the margin, summed over the endpoints, improves (commit 799cfc9). Run the same
way on three threads (ecoM):

.. code-block:: text

   eco func limits slow: setup before the rounds, worst setup -1.028, 96.426 ns under the margin of 0.10 ns in all
   eco func limits slow: setup round 1, worst setup -0.074, 2.936 ns under the margin in all, on the input's extraction
   eco func limits slow: setup round 2, worst setup -0.059, 1.218 ns under the margin in all, on the input's extraction
   eco func limits slow: setup round 3, worst setup -0.059, 0.607 ns under the margin in all, on the input's extraction
   eco func limits slow: setup round 4, worst setup -0.059, 0.227 ns under the margin in all, on the input's extraction
   eco func limits slow: setup round 5, worst setup -0.059, 0.227 ns under the margin in all, on the input's extraction

The rounds resized 172 cells (121, 26, 14 and 11) where ecoV's resized 101. The judge:

==================  ==============  ==============
Figure              ecoV            Margin (ecoM)
==================  ==============  ==============
func slow setup     -0.103          +0.006
func slow TNS       -0.754          0.000
func fast setup     +1.281          +1.233
hold, worst         +0.110          +0.110
slew misses, fast   32              32
verdict             taken           taken
==================  ==============  ==============

The sign-off command on ecoM's result (``--only slack,electrical``, three jobs):

.. code-block:: text

   PASS  electrical   28 of 28 items passed, 137 s
   FAIL  slack        51 of 52 items passed, 137 s
           fail pending/*: nothing fails under the pending row pxr_chip:slack: remove the row
   figures: period_ns=7.2727 setup_slack_ns=0.005976 hold_slack_ns=0.10966

Every timing item passed, so the slack row was removed from signoff/pending (commit 325bbeb). The worst func setup
path at slow is now ``bist_address_port[5]``, launched on the falling edge of clk, into bank 7's
``A_BIST_ADDR[5]`` (+0.006 ns); the ``load_bank[0]`` paths have more slack than that. The margin left is 6 ps,
and this is a trial of the stage on one routed database, not a whole pass.

Clock balance, second pass
--------------------------

The clk balance's second pass (51 buffers) moved every sink later, the earliest by 0.38 ns and the latest by
0.64 ns. The tree stage was run again on the pass's placement with the padded pins and a few arrivals printed
after each pass. The second pass padded 51 single registers by one buffer each, at 3.79 to 3.92 ns against the
target of 4.014 ns. The trunk moved as well, though none of its pins was padded: after the second full reroute
the root of the clk_core tree read 1.240 ns with 0.542 ns of slew (1.030 ns and 0.351 ns after the first) and
the root of the register tree 1.835 ns (1.567 ns). Each measurement routes the whole design again, and the trunk
from the pad's buffers to the roots came back slower, which the balance then keeps. Its cause in the router was
not looked for.
