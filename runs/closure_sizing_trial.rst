Closure stage with sizing for slew and load
===========================================

The third full pass left 223 slew misses at slow after routing, most of them on the ``scan_en`` and ``test_mode``
trees of ``sg13g2_buf_1``, and its closure stage made func setup worse by sizing up the sink of a long net
(third_full_pass.rst). Commit de116ec changed the stage's first session: it keeps the extracted parasitics of every
net while it only sizes cells, sizes up the drivers of nets over a slew or load limit (the SRAM inputs held to
0.54 ns at slow for their 0.476 ns limit at typical, the clock pins to 0.17 ns), reads the mode's constraints
again, and then runs the setup repair by sizing. The whole stage (``make eco ECO_VARIANT=ecotest FLOW_VARIANT=base
NUM_CORES=4``) was run on the third pass's routed database.

.. code-block:: text

   eco func setup slow: before repair, worst setup -0.874, worst hold 0.247, 223 slew and 47 load misses
   eco func setup slow: limits round 1, 95 drivers of nets over a limit, 77 sized up, 18 at their largest size or fixed
   eco func setup slow: limits round 2, 21 drivers of nets over a limit, 0 sized up, 21 at their largest size or fixed
   eco func setup slow: after sizing for limits, worst setup -0.874, worst hold 0.247, 66 slew and 46 load misses
   [INFO RSZ-0051] Resized 83 instances: 83 up, 0 up match, 0 down, 0 VT
   eco shift hold both, capture too: after repair, changed nets estimated, worst setup 0.803, worst hold 0.050, 70 slew and 47 load misses
   eco route: 685 nets to route again
   eco route: antenna round 0, 26 nets over the ratio
   ...
   eco route: antenna round 4, 0 nets over the ratio
   eco compare: FAIL, 4 of 36 figures worse than the input

Two earlier tries of the session failed in ways that the final code handles: the violators' names came without the
database's escapes on bus brackets, so most drivers were not found, and a swapped master dropped the func mode's
``set_disable_timing`` on the scan input of the resized scan flops, which showed scan paths at -6.243 ns until the
constraints were read again.

Judgement
---------

==================  ========================  ========================  ===================
Mode, corner        Input: setup / hold (ns)  Result: setup / hold (ns)  Slew misses
==================  ========================  ========================  ===================
func slow           -0.874 / +0.247           -1.319 / +0.248            223 to 96
func fast           +1.504 / +0.073           +1.497 / +0.065            50 to 67 (worse)
shift slow          +0.803 / -0.505           +0.782 / +0.221            223 to 96
shift fast          +5.511 / -0.434           +5.500 / +0.027            50 to 67 (worse)
capture slow        +0.803 / +0.101           +0.782 / +0.365            223 to 96
capture fast        +5.511 / -0.146           +5.500 / +0.048            50 to 67 (worse)
==================  ========================  ========================  ===================

Hold closed in every mode and the slow corner's slew misses fell from 223 to 96, but the worst func setup path at
slow fell by 0.444 ns and 17 SRAM ``A_DIN`` pins went over their 0.380 ns limit at fast. Neither comes from the
session's view, which read -0.874 ns after the setup repair. Both come from routing: every net of a resized cell is
routed again, and some came back far longer.

- The worst path is again ``load_bank[0]`` into ``u_tile_cache.cache_line[92]``. The setup repair sized its
  ``nor3`` (``_64220_``) up, which moved it by less than 5 um, and the net ``_24010_`` from the ``a221oi_1`` into
  it, 300 um along the east edge of the macro column, came back at 0.147 pF against 0.078 pF (slew 2.868 ns
  against 1.568 ns, slack -1.319 against -0.682 ns).
- ``A_DIN[8]`` of bank 9 reads 0.424 ns at fast (limit 0.380). Its driver was sized from ``sg13g2_buf_8`` to
  ``sg13g2_buf_16`` for the slow corner and moved one row; its net was routed again.
- Of the 342 cells whose master differs from the input, 34 moved more than 5 um when legalized, up to 72 um
  (``load_bank[9]``).

Fix
---

The stage stopped repairing setup and sizing for limits (commit d708bad) until the fourth pass, whose placement
repair aims 30% inside every slew and load limit (``SLEW_MARGIN``, ``CAP_MARGIN``, commit de116ec). There the
same sizing passed the judge with func setup at slow better by 0.133 ns and no figure worse, so it is on again
behind the settings ``ECO_SIZE_FOR_LIMITS`` and ``ECO_SIZE_FOR_SETUP`` (runs/fourth_full_pass.rst). The judge
still stops the run when a reroute makes any figure worse.

Not checked: why the global router sent the changed nets on longer courses (congestion along the column's edge is
the likely cause; the routes were not read layer by layer).
