Wire estimate against extraction
================================

The second full pass read func setup at -1.07 ns at global route and -1.99 ns routed (slow corner). To find where
the 0.9 ns went, the global-route database (``5_1_grt.odb``, ``estimate_parasitics -global_routing``) and the routed
one (``6_final.odb`` with the flow's ``6_final.spef``, extracted with the platform's OpenRCX rules) were timed in
one-corner sessions with the func constraints, over the 351 start and end pairs that make up the worst 200
endpoints of either view. The layout was parsed for routed length by layer, guide length by layer and extracted
resistance and capacitance per net. Scripts and outputs stayed outside the repository; nothing in the flow changed
for this study.

What it showed
--------------

The worst path changed between the two views. The routed worst path (``write_bank[1]`` to ``_82974_/GATE``, a
clock-gate enable) lost 2.02 ns in its data part, almost all as cell delay: a ``nor2_1`` and a ``nand3_1`` drive
448 um and 937 um nets over the macro column, on Metal4 and Metal5, whose load rose from 69 to 114 fF and from
110 to 210 fF. The global-route worst path (``write_data[13]`` to ``A_DIN[13]``) gained 0.44 ns, because its 1.1 mm
Metal3 net read 0.360 ns of wire delay estimated and 0.148 ns extracted, and the faster edge lowered the SRAM's
setup time.

Detours and layer assignment were not the cause. On the long nets of the worst 10 routed paths the routed length
was 1.014 times the guide length, and the write bus used Metal2 to Metal5 in the shares that the guides gave
(21.6, 27.2, 28.0 and 23.1% routed against 22.3, 28.6, 27.2 and 21.9%).

The cause was the wire values of the platform's ``setRC.tcl``:

.. code-block:: text

   R fit (ohm/um): Metal2 0.4411 (setRC 2.5352) Metal3 0.4408 (setRC 1.5433) Metal4 0.4389 (setRC 0.6314) Metal5 0.4404 (setRC 0.6841) per via 20.094
      fit error: median 0.1%  p90 0.3%
   C fit (fF/um): Metal2 0.1577 (setRC 0.1691) Metal3 0.1855 (setRC 0.1828) Metal4 0.1827 (setRC 0.1665) Metal5 0.1961 (setRC 0.0857) per via 0.155
   coupling share of extracted C: median 0.452

Resistance was overstated up to 5.7 times on every routing layer and vias understated tenfold. Metal5 capacitance
was under half the extracted value, most of it coupling. The clock trunk from the pad (``clk_core`` and the net
behind it, about 900 um each on Metal2) read 0.65 to 0.75 ns slower estimated than routed, which cancelled in the
slack because launch and capture share it.

Fix
---

``flow/layer_rc.tcl`` sets the extraction's resistance on Metal2 to Metal5 and the vias, and the capacitance fitted
over 14,813 nets of 50 um or more, slightly raised for Metal3 to Metal5 towards the value on nets that run mostly on
one layer. The flow reads it through LAYER_PARASITICS_FILE, and the project's own sessions source it.

.. code-block:: text

   estimate at global route         WNS     slack error, worst 200 routed     worst 150 shared with routed
                                              mean / rms (ns)
   setRC.tcl (as run)              -1.07        +0.40 / 0.59                     32
   resistance fixed only           -0.66        +0.62 / 0.74                     25
   Metal5 capacitance fixed only   -1.43        +0.05 / 0.39                     78
   fitted R and C                  -1.78        +0.23 / 0.36                     74
   flow/layer_rc.tcl               -2.10        +0.08 / 0.28                     86
   routed and extracted            -1.99         0                              150

A positive error is an optimistic estimate. With the new values the routed worst paths appear at global route,
so the repairs before routing see them.

Still open
----------

- An rms error of 0.26 to 0.28 ns remains: short nets (under 50 um) are estimated about 1.4 fF high from the global
  router's gcell geometry, and nets over 2.5 mm lose far-pin resistance.
- Only the slow corner and the flow's nominal extraction were compared. Sign-off extracts with its own maximum
  and minimum RC, about 11% from nominal.
- The tree builder characterises its buffers with the clock wire values, so its trees change with them.
