r11 and e11: the clock balance on the routed block, release 1.3
================================================================

Release 1.3's first base (r10) missed one sign-off item, the port-register
skew of ``core_clk`` at SS: 52.5 ps against 45 ps (``runs/r10_release.rst``).
This record gives the cause, the repair (a second balance on the flow's
extraction of the routed block), its trial on r10's routed database (t11),
and the release run of the base (r11) and its metal revision (e11).

Runs
----

.. list-table::
   :header-rows: 1
   :widths: 6 47 47

   * - Run
     - Command and commit
     - Result
   * - a11
     - analysis of r10's databases: the tree stage run again on r10's
       placement (ORFS's ``do-cts``, 8 threads, commit 7c15b44's
       ``balance_tree.tcl``), the trial route repeated on r10's tree
       database, and group arrivals on the flow's extraction of r10's routed
       and final databases (scratch scripts, not kept)
     - the cause below; the tree database came out byte-identical to r10's
   * - t11
     - the routed repair stage of 7e07df5 (``balance_routed.tcl``, then
       ``repair_routed.tcl``) on r10's routed start
       (``5_2_route_pre_eco.odb``), then the flow's final steps, 8 threads
     - see Trial below
   * - r11
     - ``make signoff SIGNOFF_ARGS=--record``, one call from a clean checkout
       of 7e07df5 with ``build/`` empty, 8 threads; stopped in the routed
       repair. The same checkout was then moved to 810d9f8 and ``make
       signoff SIGNOFF_ARGS=--record`` called again, which kept the stages up
       to detailed routing by their stamps and ran the routed repair onward;
       stopped by hand once its base part had ended, in the revision's
       synthesis, since e11 was running beside it
     - see Release run below
   * - e11
     - the metal revision on r11's final database: ``make eco-signoff
       SIGNOFF_ARGS=--record`` in a second clean checkout of 810d9f8 with a
       copy of r11's base build (its ``make eco-synth`` run first, while r11
       was in its routed repair)
     - see Release run below

Cause
-----

The tree step (``flow/cts/balance_tree.tcl``) pads each early group of
sinks up to the 99th percentile of the group means. It reads each group's
mean on the placement estimate and adds an offset: the group's mean on a
trial global route less its mean on the estimate. The tree stage now writes
each group's last figure to ``4_1_balance.txt``; run again on r10's
placement it gave a tree database byte-identical to r10's, so these are
r10's own figures.

Port registers' leaf, ``clk:clkbuf_leaf_257_clk_regs`` (three ``u_egress``
port registers), slow corner:

==============================================  ==========
Figure                                          ps
==============================================  ==========
Placement estimate at the tree step             308.5
Trial-route offset (the largest of 483 groups)  +86.3
Tree step's figure                              394.8
Tree step's target (99th percentile)            405.6
Flow extraction, routed start of r10            304.0
Flow extraction, final database of r10          304.0
Sign-off at SS, r10                             282.1
==============================================  ==========

The deficit of 10.8 ps was less than half a pad, so the group got none.
The error comes from one net. The trial route took
``clknet_5_29_0_clk_regs``, the branch that feeds this leaf and the three
``u_egress`` clock gates, through about 225 um of guides (122 um on M4,
103 um on M5) north to y = 172 um and back, round a patch that was
congested in the trial, while its ten sinks lie between x = 176 and 221 um
and y = 120 and 138 um. The trial route still ended with congestion
(GRT-0115) when it was repeated on r10's tree database. Along the clock
path to ``u_egress/skid_count_q[1]``:

=========================================  ===========  ==========  ==========
Point                                      Placement    Trial       Final
=========================================  ===========  ==========  ==========
``clkbuf_5_29_0_clk_regs/Y``               274.8        297.1       256.3
``clkbuf_leaf_257_clk_regs/A`` (wire)      278.7 (3.9)  345.8       268.5
                                                        (48.7)      (12.2)
``clkbuf_leaf_257_clk_regs/Y`` (buffer)    308.4        396.2       303.8
                                           (29.8)       (50.4)      (35.2)
=========================================  ===========  ==========  ==========

The detour put 48.7 ps on the wire where the routed net has 12.2 ps, and
the slow edge it made cost the leaf buffer another 15 ps.

The error is not this group's alone. Over the 477 ``clk`` groups, with the
final database of r10:

===============================================  =====================
Difference                                       from, median, to (ps)
===============================================  =====================
Trial route less placement estimate (offsets)    +18.1, +24.5, +86.3
Routed start's extraction less tree figure       -90.8, -44.7, -29.1
Final extraction less placement estimate         -27.8, -18.4, +1.9
===============================================  =====================

So the offsets put every group 29 to 91 ps later than the routed block has
it, and spread the groups more than the plain estimate does. The next
groups by that error share the same branch or lie near it:

==================================================  =====  ======  ======  =========  =====
Group                                               Sinks  Offset  Tree    Extracted  Error
==================================================  =====  ======  ======  =========  =====
``clkbuf_leaf_257_clk_regs``                        3      +86.3   394.8   304.0      -90.8
``u_egress/u_head_gate.u_icg``                      146    +70.6   408.7   339.9      -68.8
``u_egress/u_skid1_gate.u_icg``                     146    +69.9   407.7   339.3      -68.4
``u_egress/u_skid0_gate.u_icg``                     146    +67.4   405.6   339.9      -65.7
``u_norm/g_delay[10].u_delay.u_gate.u_icg``         128    +43.6   402.9   343.3      -59.6
``clkbuf_leaf_240_clk_regs``                        11     +44.1   406.9   348.0      -58.9
``clkbuf_leaf_181_clk_regs``                        4      +39.3   400.0   342.1      -57.9
==================================================  =====  ======  ======  =========  =====

Repair
------

The tree step is kept as it was, so that the base up to global route
repeats r10 exactly (the tree database above is byte-identical). The
balance is finished where its figures are final, on the flow's extraction
of the routed block, as the first step of the routed repair stage
(``make eco``):

- ``flow/eco/balance_routed.tcl`` extracts the routed start and reads each
  group's mean arrival at the slow corner. A group earlier than the
  clock's mean arrival over all its sinks by more than 12 ps (half a pad)
  gets pads between its head and the head's loads, so that the head's input
  net and every other group keep their wires. A memory gate's target is the
  mean of the registers that read and write its memory, as in the tree
  step.
- A pad is kept only where the group's timing room allows it: the setup
  slack of the paths that the group launches into other groups, less 5 ps,
  and the hold slack of the paths that it captures from other groups, less
  10 ps. Paths within the group are left out, since a pad delays both their
  ends alike. Each pad's delay is measured on placement parasitics with the
  pad placed, at the slow corner for setup and the fast corner for hold,
  and a group over its room loses its last pad.
- The pads are legalized with every other cell held (FIRM), and only the
  changed clock nets are routed, by the metal revision's
  ``route_nets.py`` with every other net held as special wiring. A group
  whose nets keep router markers loses its pads and the route is run
  again. The router's checker must find nothing added around the pads.
- ``flow/eco/repair_routed.tcl`` extracts the balanced block and prints, for
  every group, the tree step's figure, the routed start's figure, the
  target, the pads, the prediction (extracted plus the pads' measured
  delay) and the final figure. It fails when a prediction and the final
  figure differ by more than 8 ps in any group. It then prints the
  port-register skew on the flow's extraction and runs the threshold swaps
  for setup and hold as before.

``route_nets.py`` counted only signal pins as pins that a rerouted net must
reach; the flops' ``CLK`` pins are ``USE CLOCK``, so it now counts clock pins
too. The metal revision's nets have no clock pin, so its run is unchanged.

Trial t11
---------

On r10's routed start, 8 threads:

- 127 of 483 groups were early by more than 12 ps. 90 of them lost their
  pad to their hold room (the fast-corner delay of one pad, about 13 ps,
  was more than the cross-group hold slack less 10 ps), and 4 had no room
  at all. 33 groups took pads.
- The first route of the 67 changed nets left two markers on M3 between
  ``u_egress/skid1_gclk`` and a held net (446 s). That gate lost its pad,
  and the second route of 66 nets had none (239 s); no held wire changed.
  The router's checker found 364 violations around the pads against 369 in
  the start, none added.
- 33 pads (``BUFx12`` behind the head, one ``BUFx4`` more on
  ``clkbuf_leaf_257_clk_regs``) on 32 groups. The port registers' leaf took
  two pads, 51.0 ps.
- Prediction against the final extraction: largest difference -0.6 ps
  (``clkbuf_leaf_184_clk_regs``), none beyond 8 ps, over all 483 groups.
  Run again on the same database with ``CLOCK_ROUTED_AGREEMENT=0.1``, the
  stage stopped as it should: "23 groups differ from the routed balance's
  prediction by more than 0.1 ps".
- Port-register skew of ``core_clk`` on the flow's extraction at the slow
  corner: 46.8 ps before the balance, 29.5 ps after it (300 port registers,
  mean 351.3 ps). The latest port registers now set it: the reset
  registers ``g_lane[3].u_lane/rst_q`` (380.8 ps), ``g_lane[2].u_lane/rst_q``
  and ``u_ingest/.../u_bank.rst_q`` (376 ps) on late leaves, which pads
  cannot make earlier. The earliest is the ``u_egress`` head gate's group
  (337.3 ps), which had no hold room.
- The threshold swaps took 340 cells to a slower Vt for hold (r10: 291).
  The flow's worst setup slack after the repair is +7.7 ps (r10: +15.9 ps).

Sign-off of the trial (``signoff run signoff/pcr_engine.toml -j 4 --out
build/signoff/t11`` in the trial's checkout, whose ``signoff/pending``
still held the skew row): SIGNOFF FAIL, 27 passed, and ``clocks`` failed on
one item only, ``pending/port_skew/func/SS/core_clk``: "nothing fails under
the pending row ...: remove the row". Every port-skew item passed. The lock
was not compared there (no lock beside the trial's checkout).

===============================  ==========================  ==========================
Figure (sign-off)                r10                         t11
===============================  ==========================  ==========================
Port-register skew SS, TT, FF    52.5, 35.5, 25.8 ps         24.3, 16.5, 12.4 ps
Worst port register at SS        ``u_egress/skid_count_q``   ``u_egress/wgt_tdata[84]``
                                 282.1 ps, mean 334.7        311.2 ps, mean 335.5
``core_clk`` skew (sign-off)     102.0 ps                    72.9 ps
Setup WNS func SS, TT, FF        +22.9, +190.6, +256.8 ps    +14.2, +190.4, +255.4 ps
Setup WNS shift SS               +445.3 ps                   +444.7 ps
Hold WNS SS, TT, FF              +29.6, +16.7, +9.4 ps       +29.6, +16.7, +9.0 ps
Clock-pin slew TT                46.4 ps                     46.4 ps
IR drop                          1.56%                       1.56%
Power, of it clock               100.57, 11.50 mW            100.80, 11.73 mW
Placed cells, cell area          109,524, 14,996.2 um2       109,557, 15,003.8 um2
Clock pads                       1,078                       1,111 (33 routed pads)
Wire length                      594,476 um                  594,511 um
DRC (deck), LVS                  0, pass                     0, pass
===============================  ==========================  ==========================

The trial makes no hold buffer: the routed repair adds only the clock pads
and swaps Vt. The setup margin at SS fell by 8.7 ps, because the padded
groups launch later; the balance keeps 5 ps of room on each. The earliest
port registers are now those of the ``u_egress`` head gate, whose group had
no hold room (the cross-group hold slack less 10 ps was -1.3 ps), so the
skew stops at 24.3 ps rather than r8's 14.7 ps.

Release run
-----------

The release run started from a clean checkout of 7e07df5 with ``build/``
empty, as one call of ``make signoff SIGNOFF_ARGS=--record`` on 8 threads.
Its stages repeated r10 up to the tree: the tree step's per-group figures
(``4_1_balance.txt``) are identical to those of the tree stage run again on
r10's placement. The call stopped in the routed repair. Every guide margin
(3, 2, 5, 1) routed the 79 changed nets without a marker, but the router's
checker found the same added M3 corner-spacing violation each time, between
``clknet_leaf_271_clk_regs`` (a padded group's rerouted net) and the held
net ``u_norm/u_energy.u_gate.en`` at (160.15, 50.43) um, so the stage
failed as written. Commit 810d9f8 treats such a group as one whose nets keep
router markers: it loses its pads and the route runs again. The same
checkout was moved to 810d9f8 and ``make signoff SIGNOFF_ARGS=--record``
called again. The stages up to detailed routing were current by their
stamps and kept; the routed repair and everything after it ran in that
second call. That is r11. The release is therefore not one call from an
empty build, as the issue asked.

The second call's base part (``make signoff-base``) ran to its end; its
revision part was stopped by hand in the revision's synthesis. e11 ran in a
second clean checkout of 810d9f8 with a copy of r11's base build
(``make eco-synth`` first, while r11 was in its routed repair, then ``make
eco-signoff SIGNOFF_ARGS=--record`` once r11's final database was written),
so that it could finish inside the session.

Routed balance in r11
~~~~~~~~~~~~~~~~~~~~~

- 134 of 483 groups were early by more than 12 ps. 93 pads came out again
  for lack of hold room, and 2 groups had no room at all.
- The first route of 79 nets (margin 3, 281 s) added the corner above;
  ``clkbuf_leaf_271_clk_regs`` lost its pad, and the route of 78 nets
  (281 s) added nothing (307 violations in the box against 312 in the start).
  No held wire changed.
- 39 pads on 38 groups; the port registers' leaf took two (51.0 ps).
- Prediction against the final extraction: largest difference +0.9 ps
  (``u_egress/u_skid1_gate.u_icg``), none beyond 8 ps.
- Tree step against the routed start's extraction: -90.7 to -5.0 ps over
  483 groups, median -45.1.
- Port-register skew on the flow's extraction at the slow corner: 46.8 ps
  before the balance, 28.8 ps after it (the reset register
  ``g_lane[3].u_lane/rst_q`` on a late leaf).
- The threshold swaps took 300 cells to a slower Vt for hold (r10: 291);
  the flow's worst setup slack after the repair is +8.6 ps (r10: +15.9 ps).

Base: r11 against r10 and r8
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Sign-off of r11 (``build/signoff/pcr_engine``): **SIGNOFF PASS**, 28 passed
(``lock`` among them); not applicable: frozen, antenna, rebuilt, levels,
faults, record. Cell counts and arrivals are from ``make cell-table
TABLE_RUN=r11`` (``runs/r11_cell_table.rst``).

============================  =========================  =========================  =========================
Figure                        r8 (1.2)                   r10                        r11 (1.3 base)
============================  =========================  =========================  =========================
Setup WNS func SS, TT, FF     +20.9, +193.3, +253.0 ps   +22.9, +190.6, +256.8 ps   +14.6, +189.5, +254.9 ps
Setup WNS shift SS            +483.1 ps                  +445.3 ps                  +445.8 ps
Hold WNS SS, TT, FF           +18.2, +11.9, +6.1 ps      +29.6, +16.7, +9.4 ps      +30.7, +16.7, +9.0 ps
Port-register skew SS         14.7 ps                    52.5 ps (failed)           24.1 ps (limit 45 ps)
Port-register skew TT, FF     -                          35.5, 25.8 ps              16.3, 12.1 ps
``core_clk`` skew, sign-off   -                          102.0 ps                   73.6 ps
``core_clk`` arrivals, flow   327.8 to 402.7 ps,         289.5 to 394.8 ps,         320.1 to 394.9 ps,
extraction                    spread 74.8                spread 105.3               spread 74.8
Clock-pin slew TT             40.0 ps                    46.4 ps                    47.2 ps (limit 60 ps)
Signal slew SS, TT, FF        0.2348, 0.2078, 0.2112 ns  0.2522, 0.2350, 0.2300 ns  0.2510, 0.2363, 0.2316 ns
IR drop                       1.50%                      1.56% (10.9 mV)            1.56% (10.9 mV)
Power, of it clock            100.31, 11.23 mW           100.57, 11.50 mW           100.84, 11.77 mW
Placed cells, cell area       108,017, 14,838.9 um2      109,524, 14,996.2 um2      109,563, 15,005.2 um2
Hold buffers final            2,837                      2,832                      2,832
Clock pads                    951                        1,078                      1,117 (39 routed)
Cells to a slower Vt for      -                          291                        300
hold in the routed repair
Wire length                   595,887 um                 594,476 um                 594,547 um
DRC (deck), LVS               0, pass                    0, pass                    0, pass
Sign-off                      PASS, 28 passed            FAIL, 27 passed            PASS, 28 passed
============================  =========================  =========================  =========================

Against r10, the margins move so: setup at SS -8.3 ps, at TT -1.1 ps, at
FF -1.9 ps; shift setup +0.5 ps; hold at SS +1.1 ps, at TT 0.0 ps, at FF
-0.4 ps. The setup loss at SS is the price of the pads on groups that
launch into later ones; the balance leaves 5 ps of room on each such path.

The port-register skew at SS is 24.1 ps, inside 45 ps but not at r8's
14.7 ps. The earliest port registers are ``u_egress/wgt_tdata`` under the
``u_egress`` head gate (311.9 ps against a mean of 335.9 ps), whose group
had no hold room: a path into it from another group has 8.6 ps of hold
slack, less than the 10 ps margin, so no pad was tried. The latest are the
reset registers on late leaves, which pads cannot make earlier. The
arrival spread on the flow's extraction is 74.8 ps, r8's figure, and the
``check-db`` targets (50 ps spread, insertion under 300 ps) stay missed; the
latest sink is still under the normalizer's write gate (394.9 ps).

Metal revision e11
~~~~~~~~~~~~~~~~~~

The revision's scripts ran on r11's final database as they are. The
derivation found the same six differing points as on r10 (four in
simulation, two more by SAT) and the same eight-gate patch, and the mapping took the same spares at the
same distances, since the logic and the spare field lie where they did in
r10:

==========  ===============  =====================  ===============
Gate        Master           Spare                  Distance (um)
==========  ===============  =====================  ===============
eco_1       ``NAND2x1``      ``spare_20_NAND2x1``   11.59
eco_2       ``XNOR2x1``      ``spare_20_XNOR2x1``   8.71
eco_3       ``XOR2x1``       ``spare_20_XOR2x1``    12.56
eco_4       ``NAND2x1``      ``spare_19_NAND2x1``   21.80
eco_5       ``XNOR2x1``      ``spare_19_XNOR2x1``   18.48
eco_6       ``XOR2x1``       ``spare_19_XOR2x1``    22.28
eco_7       ``XOR2x1``       ``spare_72_XOR2x1``    6.39
eco_8       ``XOR2x1``       ``spare_0_XOR2x1``     15.65
==========  ===============  =====================  ===============

As in e10, the route at guide margin 3 added one M3 corner-spacing
violation against a held net (between ``u_phase/_0227_`` and
``u_phase/_3059_`` at (43.22, 58.65) um), and margin 2 added none. Sign-off
counts 25 nets rerouted (e10: 25). No held wire changed (0 of 109,260).

Sign-off of e11 (``build/signoff/pcr_engine-eco`` in the second checkout):
**SIGNOFF PASS**, 29 passed (``lock`` and ``frozen`` among them); not
applicable: antenna, rebuilt, levels, faults, record.

- Frozen: ports, pins, pin order, outline, placement, base layers, clock
  tree, M6, M7, V5 and V6, 0 changes each; ``cells_added``,
  ``cells_removed``, ``cells_resized`` and ``cells_moved`` all 0.
- ``equiv`` against the patched RTL synthesized again: 182 of 182 outputs
  and 11,549 of 11,549 registers proved equal.
- Setup +14.6, +188.8, +255.4 ps (func SS, TT, FF), +445.8 ps (shift SS);
  hold +30.7, +16.7, +9.0 ps; port-register skew 24.1, 16.3, 12.1 ps; clock
  pin slew 47.2 ps; signal slew 0.2562 ns at SS; IR drop 1.56%; power
  100.84 mW; wire 594,762 um; DRC 0, LVS pass; gate-level bench 24 of 24;
  mutants 96.7% and 95.0%.
- Layer comparison of e11's GDS with r11's (``compare_layers.py``): 9 of 39
  layers changed (M1 to M5, V1 to V4); V5, M6, V6 and M7 with its pins and
  labels unchanged, as in e10.
- Slack on the six changed register inputs (``make eco-paths``, flow
  extraction): at least +612.6 ps setup and +37.2 ps hold at SS, +695.8 and
  +21.5 ps at TT, +741.0 and +8.8 ps at FF (e10: +613.2 and +36.5 ps at SS,
  +740.9 and +8.8 ps at FF).
- The LEF of e11 is r11's byte for byte. Against r11, e11's SS Liberty moves
  the APB address setup arcs by up to +51.9 ps (e10 against r10: +52.0 ps).

Release checks
~~~~~~~~~~~~~~

- ``signoff run signoff/pcr_engine.toml --release -j 6 --out
  build/signoff/pcr_engine_release`` on r11's build: **SIGNOFF PASS**, 29
  passed (``record`` compared against the figures that r11 wrote).
- ``signoff run signoff/pcr_engine_eco.toml --release -j 4 --out
  build/signoff/pcr_engine-eco_release`` on e11's build: **SIGNOFF PASS**,
  30 passed.
- Release 1.3 is signed off by the four marks that the plan set: SIGNOFF
  PASS in both modes for both configurations, ``--release`` PASS for both,
  the skew row out of ``signoff/pending``, and ``lock`` passing. It was not
  made by a single call from an empty build (see Release run).
- Project checks of r11's ``make signoff-base``: the views, ``check-scan``,
  ``check-xprop``, ``check-layers``, ``check-vt``, ``check-spares`` (worst
  reach 18.17 um, ``INVx3``; 1,440 spares, 152.8 um2, 1.02% of the cell
  area) and ``check-bench-figures`` pass. ``check-db`` misses both clock-tree
  targets: skew 74.8 ps (320.1 to 394.9 ps) against 50 ps and insertion
  394.9 ps against under 300 ps; both stay listed in ``signoff/pending``.
- ``mutant-proofs`` inside that call: 12 of 13 checks as expected.
  ``negative_110``, which must find a counterexample, found one after
  134 s, but the replay of that counterexample in simulation did not fail
  at the solver's cycle, so the script reported an error rather than a
  fail. The check fails safe, but it is not stable. The cause was not
  traced: the second run below wrote over the first run's files. ``make
  mutant-proofs`` run again in the same checkout gave 13 of 13 as
  expected.
- Project checks of e11's ``make eco-signoff``: the views, the layer
  comparison, ``eco-paths``, ``check-scan``, ``check-xprop``,
  ``check-layers``, ``check-vt``, ``check-spares`` (8 spares used, every
  other spare free, tied and protected; with those 8 used the nearest free
  ``XOR2x1`` is up to 30.29 um away, as in e10, which the check reports but
  asks only of the base) and ``check-bench-figures`` pass; ``check-db``
  misses the same two targets as r11 (the tree is r11's). The call ended
  with exit 2 for that miss alone.
- CI: ``.ci/run`` with an empty ``HOME`` on a clean checkout of ec022bc
  (the flow as in 7e07df5; 810d9f8 changes only the routed balance, which
  CI does not run) passed in 1,321 s.
