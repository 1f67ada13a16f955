r5: the clock tree built against its routes
===========================================

r3's tree was balanced to 31 ps on placement parasitics and spread 117 ps
routed. This record gives the cause, the trials that chose the fix, and run
r5, which builds the new tree on r3's placement and takes it to sign-off.

Cause
-----

Read on r3's databases (``4_cts.odb`` on the placement estimate,
``5_1_grt.odb`` on global-route parasitics, ``6_final.odb`` with
``6_final.spef``), net by net from the clock port, at SS without derates:

- The tree builder treats the 112 clock gates as macro sinks. It clustered
  them in groups of up to four over up to 168 um (its log: ``Macro sinks will
  be clustered in groups of up to 4 and with maximum cluster diameter of
  168.0 um``), which left 28 clusters and a top tree of one level: two branch
  nets, each driving 14 and 17 cluster buffers over half the die.
- One of them, ``clknet_1_1_0_clk``, ran 378 um at global route (101 um of it
  on M3). Its sinks arrived 151 to 250 ps at global route and 122 to 224 ps
  routed, with 315 ps of slew at the far end; the placement estimate had
  them at 154 to 179 ps.
- The egress registers' gated groups hang below that net's far end. They
  came 98 ps later at global route than on the estimate, against a median
  of 15 ps for all leaf nets, and they set r3's port skew and worst hold
  path.
- Global route also takes some short clock nets the long way where signal
  wires crowd, such as near the egress ports: a leaf net of 42 um span was
  routed over 91 um (39 um of it on M6 and 39 on M5), with 90 ps of slew.

Trials
------

Each trial builds a tree on r3's placement (``3_place.odb`` of the base
variant), balances it, and is judged on a fresh global route in a session
of its own, at SS without derates: ``flow/report/tree_trial.tcl`` with
``TRIAL_STAGE=cts`` and then ``grt``, summarised by
``flow/report/tree_stats.py``. The trials ran from working copies of those
two scripts; the committed ones keep the same steps and the same dump
format. No timing repair runs in a trial, so no hold buffer moves the
routes. Skew here is the spread of every ``core_clk`` sink's arrival (11,432
sinks, registers and macro clock pins).

=====  ==============================================  ==================  ==============================  =========
Trial  Tree                                            Placement estimate  Global route                    Worst net
                                                       (min to max, skew)  (min, p1, p99, max; skew)       slew, GRT
=====  ==============================================  ==================  ==============================  =========
e0     the tree builder's flags as in r3, balanced at  322.2 to 369.1,     336.4, 339.2, 393.1, 424.9;     208.9 ps
       the 0.97 quantile                               46.9                88.5
e1     e0 with gate clusters of 40 um and four gates   310.9 to 351.5,     320.1, 323.1, 377.7, 393.8;     138.9 ps
                                                       40.6                73.7
e2     clusters of 30 um and three gates, buffers      314.8 to 372.9,     not routed (script error)       -
       every 40 um along the top tree                  58.1
e3     e0, each net kept within 45 um of its driver,   423.0 to 492.0,     437.6, 441.9, 478.8, 513.0;     121.7 ps
       split again until it is                         69.0                75.4
e4     e0, nets wider than 45 um split once            406.1 to 464.6,     424.3, 428.5, 492.1, 503.8;     167.2 ps
       (93 nets, 201 buffers)                          58.5                79.5
e5     e1, nets wider than 70 um split once            351.4 to 402.8,     361.3, 363.4, 422.7, 437.9;     87.4 ps
       (10 nets, 23 buffers)                           51.4                76.6
e6     e1, nets wider than 55 um split                 363.4 to 439.8,     374.7, 378.8, 445.3, 464.0;     107.8 ps
                                                       76.4                89.3
e8     e5 without splitting nets of two or three       328.7 to 380.1,     338.3, 340.6, 404.5, 438.5;     90.6 ps
       sinks (9 nets, 21 buffers)                      51.4                100.2
e9     e8, padding again in rounds, each on a new      stopped             -                               -
       global route of the whole design
e10    e8, padding on the estimate plus each group's   301.0 to 380.1,     343.8, 345.7, 391.9, 430.2;     191.6 ps
       trial-route offset, 0.97 quantile               79.1                86.4
e11    e10 at the 0.99 quantile                        301.0 to 378.2,     344.5, 355.6, 389.9, 400.0;     87.5 ps
                                                       77.2                55.5
=====  ==============================================  ==================  ==============================  =========

What the trials show:

- Smaller gate clusters (e1) give the top tree a second level and take the
  worst global-route slew from 209 to 139 ps, but the late tail stays.
- Keeping every net short (e3, e4) adds a level on dozens of nets whose
  sinks are already close: insertion rose by about 100 ps and skew did not
  fall. Splitting only nets wider than 70 um and of four sinks or more (e8)
  splits the few that matter: the four top-tree branches of 98 to 175 um,
  three register branches of 71 to 125 um and two gated branches of 73 and
  79 um.
- In e9, a second global route in the same session left routes missing to
  moved pins (``EST-0026``), and the late groups grew in each round, so that
  approach was dropped.
- Padding to the placement estimate alone pads some groups that the router
  then makes late (e8: an egress group padded by two buffers came last at
  438.5 ps). With each group's offset read from one trial global route
  (e10, e11; the offsets ran from 2.8 to 68.1 ps, median 13.6), those groups
  are left alone. The repair after the trial route ran without the
  estimator error that stopped r4 (``EST-0104``).
- Global route is not repeatable to a few picoseconds between trees: e10
  and e11 differ only in the quantile, and one net of e10 took a detour of
  192 ps slew. The 0.99 quantile (e11) leaves the fewest groups above the
  target, and gave 55.5 ps over all sinks and 34 ps from the 1st to the
  99th percentile.

The flow takes e11's settings (commit 3819a49): ``CTS_ARGS`` with
``-macro_clustering_max_diameter 40 -macro_clustering_size 4``,
``CLOCK_SPLIT_SPAN = 70`` (``flow/cts/split_clock_nets.tcl``),
``CLOCK_BALANCE_TRIAL_ROUTE = 1`` and ``CLOCK_BALANCE_QUANTILE = 0.99``
(``flow/cts/balance_tree.tcl``). The same commit raises the global-route
repair's slew margin from 10 to 20% (r3 signed off 34 pins at 329 ps at FF,
against Liberty's 320 ps) and its hold margin from 5 to 10 ps.

After the choice
----------------

Run r5 (below) reproduced the trial: on its global routes the sinks spread
from 360.4 to 425.3 ps (64.9 ps), and the last group was again a leaf net of
the normalizer's write gate, ``clknet_4_7__leaf_u_norm/u_write.gclk``
(12 registers, 105.2 ps of slew at SS), as in r3 (102.0 ps at global route,
94.6 ps routed). Two more trials looked at it, on r5's databases:

- Its leaf buffer stood 27 um from its registers, which lie within 9 by 3 um.
  Trial t1 moved every clock buffer of four sinks or more that stood over
  12 um from their centre to it (29 buffers; ``CLOCK_CENTRE_DISTANCE`` in
  ``split_clock_nets.tcl``), on e11's settings otherwise. That net then
  arrived at 406.1 ps with 19.4 ps of slew, but another leaf of the same gate
  (``clknet_4_5__leaf``, 30.9 um span) came last at 433.2 ps with 74.7 ps,
  and all sinks spread 84.0 ps (349.2 to 433.2 ps; worst slew 95.2 ps). The
  step stays in the script, off unless ``CLOCK_CENTRE_DISTANCE`` is set.
- Routed globally alone from r5's ``4_cts.odb`` (``set_routing_layers -clock
  M4-M7``, as the platform sets), the same leaf net took 165.3 um: 70.7 um on
  M2, 87.2 um on M3 and 7.4 um on M4. The global router applies the clock
  layer range only to clock nets that reach no register (the
  ``!has_leaf`` condition of its layer range for clock nets, in OpenROAD's
  ``GlobalRouter.cpp``), so leaf nets are routed as signals, on the
  crowded lower layers. Across the design the layers are lightly used (r5
  at global route: M2 37%, M3 35%, M4 15%, M5 16%, M6 8%), so these detours
  are local, around the write registers near the output banks. A trial with
  the clock range at M5 to M7 was stopped unfinished.

- Trial a1 routed r5's ``4_cts.odb`` globally again with the layers derated
  unevenly: M2 by 50%, M3 by 40%, M4 to M7 by 15%, in place of the
  platform's 25% on every layer. In the same session-for-session comparison
  (trial l4, the platform's 25%: 340.1 to 456.4 ps, skew 116.3 ps, worst net
  slew 264.1 ps), a1 gave 345.9 to 407.9 ps, skew 62.0 ps, worst net slew
  88.7 ps, and the write leaf net took 79.2 um (16.5 on M2, 40.5 on M3,
  18.8 on M6). Run r6 takes these capacities (``flow/route/layer_adjust.tcl``,
  for global routing and for the tree's trial route).

The trials l4 and a1 route with the platform's track and layer settings but
without the flow's pin-access step, so their absolute figures differ from
those of the flow's global route step (r5 there: 64.9 ps on the same tree);
only the comparison between them is meant.

Run r5
------

r5 is ``make signoff SIGNOFF_ARGS=--record`` from a clean checkout of commit
3819a49, at the Makefile's 8 threads, from 14:37 to 16:59 (2 h 22 min with
the views and project checks). The same commit was also started in the
working checkout from r3's placement and stopped during detailed routing;
its tree and global-route steps gave the same figures (1,159 pads, 8,113 hold
buffers, the same slacks), and the global-route figures below that need a
database of their own (the sink spread) were read on that copy.

Synthesis and placement gave r3's figures again (104,517 cells, 20,315.4 um2
of instances after detailed placement). Step by step, from the flow's logs:

- Clock tree, 13 min: 43 delay buffers of the tree builder removed, 9 nets
  split with 21 buffers, trial-route offsets of 2.8 to 118.5 ps (median
  13.4), 1,159 pads, 8,113 hold buffers (r3: 8,554). After repair on the
  placement estimate: setup +48.9 ps, hold +5.9 ps.
- Global route, 16 min, no overflow. Before repair: setup -94.4 ps, hold
  -15.8 ps with 11 endpoints below zero (r3: -176.8 ps, -124.0 ps and 690).
  Repair put in 105 buffers on 62 nets for slew and 382 hold buffers (r3:
  1,134), and ended at setup +10.2 ps and hold +10.0 ps, the margin (r3:
  +10.5 and -47.8 ps). On its parasitics the sinks spread from 360.4 to
  425.3 ps.
- Detailed route, 40 min 34 s, no violation left, 17.8 GB at peak.
- Routed repair on the extracted database: from setup +21.5 ps and hold
  +3.6 ps to +2.7 and +10.0 ps, with 362 cells moved to a slower Vt and none
  to a faster one.

================================  ==========================  ==========================
Figure (SS unless named)          r3                          r5
================================  ==========================  ==========================
Setup WNS, func SS / TT / FF      +8.2 / +222.2 / +265.6 ps   +4.8 / +188.1 / +252.2 ps
Setup WNS, shift SS               +468.6 ps                   +422.9 ps
Hold WNS, SS / TT / FF            +13.7 / -9.8 / -37.4 ps     +22.1 / +14.7 / +6.6 ps
``core_clk`` routed,              316.5 to 433.6 ps,          312.6 to 373.7 ps,
``make clock-png`` (no derate)    117.0 ps                    61.1 ps
Sign-off clock skew, mean         111.9 ps, 335.7 ps          59.1 ps, 332.4 ps
arrival
Port-register skew                78.9 ps                     29.9 ps (limit 45)
Clock-pin slew at TT              90.0 ps (12 pins)           95.1 ps (12 pins)
Signal slew                       0.329 ns at FF (34 pins)    within 0.32 ns
Static IR drop                    1.72% (12.06 mV)            1.57% (11.02 mV)
Power (clock)                     101.7 mW (12.5)             102.0 mW (12.9)
Cell area                         15,277.0 um2                15,215.7 um2
Router markers, DRC, LVS          0, 0, pass                  0, 0, pass
Mutants caught (all, control),    93.3%, 80.0%                93.3%, 80.0%
own bench alone
Sign-off                          FAIL, 23 pass               FAIL, 25 pass
================================  ==========================  ==========================

Sign-off failed three checks. ``slack`` and ``electrical`` failed only on
their pending rows for hold and signal slew, which nothing failed under any
more; ``clocks`` failed on the stale port-skew row and on the clock-pin slew
at TT: 95.1 ps on the twelve ``u_norm/wr_data`` registers of the write
gate's leaf net, the net that the global router routed over M2 and M3 (see
above). The three stale rows are gone from ``signoff/pending`` since
1883a42. The project checks: ``check-scan``, ``check-xprop``,
``check-layers`` (GDS and LEF), ``check-vt`` (SLVT 0.74% of the cells) and
``check-bench-figures`` passed; ``check-db`` missed the skew (61.1 ps
against 50) and the insertion (373.7 ps against under 300). ``make views``
took 13.5 minutes of the run.
