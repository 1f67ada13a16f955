r3: first closure run
=====================

r2's synthesis was reused (the RTL is frozen at e5a25d3). Floorplan and
placement ran the scripts of 37ca9ae, the tree those of c6e6ef9, global route
those of 67a7053, and the routed repair, finish and sign-off those of
c22c2a8. Thread count 8 for every flow step. The figures compare with r2
(``r2_main.rst``).

What changed from r2
--------------------

* Grid: each M2 to M5 stack takes two cuts a level instead of a row as wide as
  the M5 strap, and the coefficient banks' M5 pairs keep 0.88 um off the
  banks' long edges.
* Scan: every ``scan_out`` port is driven by its own ``BUFx4`` beside the pin,
  and ``check_floorplan.tcl`` misses a chain without one.
* Clock tree: the memory gates are sized to ``ICGx4`` at their clock pins, and
  ``balance_tree.tcl`` replaces the tree builder's delay buffers by pads ahead
  of each early group (``doc/floorplan.rst``, Clock trees). The tree's repair
  takes a 50 ps setup margin, from the correlation below.
* Global route: ``post_grt.tcl`` repairs slew, setup and hold on global-route
  parasitics, where r2 repaired nothing.
* Routed repair: threshold swaps only, in the chain to ``make final``.

Parasitics correlation (r2)
---------------------------

``flow/report/rc_correlation.tcl`` and ``rc_compare.py`` on r2, over the
register endpoints within 100 ps of failing in either view:

==========================================  =======  =======  ============  =======
Flow view minus sign-off's SS extraction    Mean     Median   90th pct.     Worst
==========================================  =======  =======  ============  =======
Placement estimate (1,706 endpoints)        +70.4    +52.5    +146.5        +311.2
Global-route estimate (2,199 endpoints)     -28.5    -21.8    -0.1          +37.6
==========================================  =======  =======  ============  =======

Figures in ps of setup slack. The placement estimate reads paths about 50 ps
better than extraction, so the tree's repair now takes a 50 ps margin; the
global-route estimate reads them about 20 ps worse, so repair there takes
10 ps.

Placement and IR estimate
-------------------------

Placement took 25 minutes, as in r2, and gave the same placement: the flow's
metric after detailed placement reads -64.27 ps of setup slack in both runs
(the -14.86 ps of r2's record was read by another script). The IR estimate
on the placed database reads 11.52 mV (1.65%) on VDD and 12.23 mV (1.75%) on
VSS against 2% (r2: 1.53% and 1.44%); the two-cut stacks account for about
0.3 points of that (``doc/floorplan.rst``).

Clock tree
----------

The tree builder inserted 44 delay buffers. ``balance_tree.tcl`` removed the
15 at the top level and padded 455 of 476 groups with 952 ``BUFx4`` in four
rounds::

  balance_tree: round 1, clk, 476 groups, target 368.4 ps, earliest 300.9, latest 388.2
  balance_tree: round 4, clk, 476 groups, target 368.4 ps, earliest 362.4, latest 389.5
  balance_tree: round 4, pclk, 6 groups, target 189.5 ps, earliest 189.5, latest 201.6

==================================  ======================  ======================
Figure, SS, placement parasitics    r2                      r3
==================================  ======================  ======================
``core_clk`` insertion              333.2 to 447.0 ps       342.7 to 373.8 ps
``core_clk`` skew                   113.8 ps                31.1 ps
``apb_clk`` insertion               160.8 to 179.7 ps       179.9 to 192.1 ps
Setup WNS before, after repair      -40.4, +9.8 ps          -97.9, +49.9 ps
Hold WNS before, after repair       -84.3, +6.5 ps          -55.4, +9.6 ps
Hold buffers                        8,572                   8,554
==================================  ======================  ======================

A first tree of this run also removed ``apb_clk``'s delay buffers without
padding that clock, and ``check-db`` read 87.8 ps of ``apb_clk`` skew; the
script was corrected to balance each clock on its own, and the tree was built
again.

Global route
------------

Pin access took 4.1 minutes and routing 3.7 (r2: 8 and 17), with no overflow.
Layer use fell on M3 and M5:

=====  =====  =====
Layer  r2     r3
=====  =====  =====
M2     41.3%  37.1%
M3     58.8%  35.1%
M4     23.6%  14.3%
M5     31.3%  16.8%
M6     12.0%  8.3%
=====  =====  =====

On global-route parasitics setup started at -176.8 ps and hold at -124.0 ps.
``post_grt.tcl`` fixed 50 slew violations with 93 buffers, repaired 57 setup
endpoints (21 buffers, 32 cells resized), and counted 690 hold endpoints below
zero. The first attempt repaired hold with a 15 ps margin, 4,307 endpoints:
the first thousand iterations took hold TNS from -7.2 to -1.0 ns in about ten
minutes, and the next 1,800 left it there, so that run was stopped. The second
takes a 5 ps margin and at most 1,000 iterations (1,015 endpoints, 1,134
buffers). After repair::

  post_grt: after repair
  worst slack max 10.5
  worst slack min -47.8
  tns max 0.0

The tree did not hold its balance on global-route parasitics: the
``core_clk`` sinks spread from 352.2 to 469.3 ps (117 ps), against 31.1 ps on
placement parasitics. One leaf buffer's input (``clkbuf_leaf_16_clk/A``) has
328 ps of slew there, at the end of a long branch of the gates' tree.

Detailed route
--------------

Eight threads. The first pass left 37,577 markers (r2: 81,445), and the
router reached none after seven iterations, in 46 minutes with a peak of
17.8 GB (r2: 64 iterations, 2 hours 32 minutes, 33 GB, 18 markers left)::

  [INFO DRT-0199]   Number of violations = 37577.
  [INFO DRT-0199]   Number of violations = 7269.
  [INFO DRT-0199]   Number of violations = 5854.
  [INFO DRT-0199]   Number of violations = 308.
  [INFO DRT-0199]   Number of violations = 28.
  [INFO DRT-0199]   Number of violations = 4.
  [INFO DRT-0199]   Number of violations = 4.
  [INFO DRT-0199]   Number of violations = 0.

The routed wire is 578,553 um (M2 157,309, M3 245,114, M4 106,216, M5
37,443, M6 32,043, M7 424) with 1,114,565 vias.

Routed repair
-------------

``make eco`` on the routed database, timed on OpenROAD's own extraction at
both corners::

  repair_routed: before repair
  worst slack max 5.2
  worst slack min -51.0
  repair_routed: 0 cells swapped to a faster Vt
  repair_routed: 1460 cells swapped to a slower Vt
  repair_routed: after repair
  worst slack max 5.1
  worst slack min -40.3

Its first version extracted in the session that wrote the database, and
OpenROAD's extraction rewrote every wire without its patches: the database
kept none of the 131,672 M2 end caps of V1. Sign-off then found 29,377
V1.M2.EN.2 markers in 90 of 450 windows and 201 database shapes missing from
the GDS (sign-off run r3a, otherwise the same figures as below). The repair
now extracts in a session of its own, and the written database keeps all
131,672 end caps.

Two trials on a copy of r2's routed database come before this: hold buffers
with their nets rerouted restarted detailed routing across the design (1.35
million markers at 30% of the first pass, after 2.76 million in r2's eco1),
and threshold swaps alone took setup from -281.0 to -168.8 ps and hold from
-95.6 to -86.7 ps there.

Sign-off
--------

``signoff run signoff/pcr_engine.toml -j 12 --record`` on the final database,
netlist and GDS (commit c22c2a8), both modes at SS, TT and FF with extracted
parasitics. Verdict: SIGNOFF FAIL, 23 checks passed and 5 failed. The routing
and LVS failures are only pending rows that nothing fails under any more
(the router markers, the VSS shorts at the banks); those rows and the ones
for setup and the scan port buffers are removed.

==========  =======  ====================================================
Check       Result   Figure (r2 in brackets)
==========  =======  ====================================================
bench       pass     12 of 12 runs, the reset sweeps included
gatesim     pass     24 of 24 netlist runs
coverage    pass     100% lines, 99.2% branches
mutants     pass     93.3% overall, 80.0% control (own bench)
equiv, rtl  pass
placement   pass     114,434 cells, utilization 53.1% (52.7%)
power       pass     101.7 mW, clock 12.5 mW (100.6 and 10.7 mW)
ir          pass     12.06 mV, 1.72% (10.66 mV, 1.52%)
drc         pass     0 violations
routing     stale    0 router markers (18)
lvs         stale    no short (one VSS short group)
slack       fail     setup met: +8.2 ps at SS, +222.2 at TT, +265.6 at
                     FF (-259.4 ps at SS); hold +13.7 ps at SS, -9.8 at
                     TT (7 endpoints), -37.4 at FF (35 endpoints)
                     (-68.2, -85.6, -92.9 ps, 1,886 endpoints at FF)
clocks      fail     port skew 78.9 ps at SS, 146 of 306 registers (54.8
                     ps, 7); clock slew 90.0 ps at TT, 12 pins (140.3 ps,
                     34)
electrical  fail     slew 0.329 ns at FF on 34 pins, SS and TT pass
                     (0.615 ns on 429 pins at SS); port buffers pass
==========  =======  ====================================================

The worst hold path runs from ``u_out/zero_flags_q[3][80]`` to the scan input
of ``u_egress/wgt_tdata[117]``. It read +56.8 ps after the tree and -49.9 ps
on global-route parasitics: the egress head gate's group hangs on a branch of
the gates' tree whose leaf buffer input has 328 ps of slew at global route,
and the same late group holds the egress port registers that set the port
skew. ``make clock-png`` on the final SPEF gives ``core_clk`` arrivals from
316.5 to 433.6 ps: most sinks lie between 315 and 350 ps, and about 2,800 of
the gated groups trail up to 433.6 ps (``clock_arrivals.png``).

r4: the next tree, to global route
----------------------------------

r4 starts from r3's placement with the changes of 9b484e3: every delay buffer
of the tree builder removed (r3 kept 29 inside modules), pads rounded to the
nearest 28 ps, and a second balance on global-route parasitics. After the tree
it has 694 pads, 322.1 to 369.0 ps of insertion and 46.9 ps of spread on
placement parasitics (r3: 952 pads, 342.7 to 373.8 ps, 31.1 ps), and 8,020 hold
buffers (r3: 8,554). On global-route parasitics it started from -103.1 ps
setup and -70.6 ps hold (r3: -176.8 and -124.0 ps). The second balance padded
453 groups with 1,757 pads and brought the group means to 418.7 to 472.7 ps
against a target of 432.6 ps, but the parasitics estimate after it stopped
with EST-0104, so ``GRT_BALANCE`` is off and r4 was not routed.

Not run
-------

No hold buffer could be added after routing, and no run tried four-cut grid
stacks, a deeper gates' tree, or scan chains stitched in clock-tree order
(review findings C5, C7 and C10).

Project checks
--------------

On the same files, after sign-off: ``make views`` builds every view (15.5
minutes, plain SDC equal to the flow's at every port in both modes and all
corners), ``check-scan`` passes (10 chains, 11,531 scan flops, each
``scan_out`` behind its buffer), ``check-xprop`` passes on the synthesized
netlist, ``check-layers`` passes on the GDS and the LEF abstract (1,256
reserved tracks open, 2,512 other tracks covered), ``check-vt`` passes (SLVT
0.81% of 114,434 cells), ``check-bench-figures`` passes (9,120 cycles,
95.5%), and ``check-db`` fails on both clock targets::

  check-db: core_clk: insertion delay 316.5 to 433.5 ps, mean 349.7 ps, skew 117.0 ps
  check-db: MISS core_clk skew 117.0 ps exceeds 50 ps
  check-db: MISS core_clk insertion 433.5 ps is not under 300 ps
  check-db: apb_clk: insertion delay 174.5 to 189.3 ps, mean 181.0 ps, skew 14.8 ps
