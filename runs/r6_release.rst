r6: release 1.0
===============

r6 is ``make signoff SIGNOFF_ARGS=--record`` from a clean checkout of commit
af5e036, at the Makefile's 8 threads, started at 16:12. Against r5 it changes
only the global route's layer capacities (``flow/route/layer_adjust.tcl``:
M2 derated by 50%, M3 by 40%, the rest by 15%, where the platform derates
every layer by 25%), for the global route step and for the clock tree's
trial route; ``runs/r5_clock_tree.rst`` gives the cause and trial a1. While
r6 was in detailed routing, its checkout was fast-forwarded to adc959b,
whose only change that the build reads is ``signoff/pending`` (the rows that
r5 closed taken out); so r6's sign-off read that pending file, with the
clock-pin slew row of r5 still in it. Commit af5e036 carries the tag
``v1.0``.

Synthesis and placement gave r3's and r5's figures again. From the flow's
logs:

- Clock tree, 13 min: 43 delay buffers removed, 9 nets split with 21
  buffers, trial-route offsets of 2.8 to 45.6 ps (median 16.9; r5: 2.8 to
  118.5), 834 pads (r5: 1,159), 7,894 hold buffers (r5: 8,113). After
  repair on the placement estimate: setup +50.1 ps, hold +6.4 ps.
- Global route, 17 min 39 s, no overflow. Layer use moved up: M2 44.8%, M3
  40.3%, M4 19.6%, M5 24.0%, M6 8.4% of the derated capacity. Before repair:
  setup -68.7 ps, hold -37.6 ps with 31 endpoints below zero. Repair put in
  70 buffers on 35 nets for slew and 586 hold buffers, and ended at setup
  +10.2 ps and hold +6.5 ps. On its parasitics the sinks spread from 365.2 to
  432.0 ps, and the write gate's leaf net that set r5's clock-pin slew had
  76.2 ps of slew at SS (r5: 105.2 ps).
- Detailed route, 34 min 9 s, no violation left, 17.5 GB at peak.
- Routed repair on the extracted database: from setup +11.8 ps and hold
  +2.0 ps to +10.0 and +9.1 ps, with 403 cells moved to a slower Vt.

================================  ==========================  ==========================
Figure (SS unless named)          r5                          r6
================================  ==========================  ==========================
Setup WNS, func SS / TT / FF      +4.8 / +188.1 / +252.2 ps   +15.3 / +203.9 / +270.3 ps
Setup WNS, shift SS               +422.9 ps                   +418.8 ps
Hold WNS, SS / TT / FF            +22.1 / +14.7 / +6.6 ps     +26.5 / +16.1 / +8.9 ps
Sign-off clock skew, mean         59.1 ps, 332.4 ps           67.4 ps, 329.1 ps
arrival
Port-register skew                29.9 ps                     20.5 ps (limit 45)
Clock-pin slew at TT              95.1 ps (12 pins)           59.0 ps (limit 60)
Signal slew                       within 0.32 ns              0.3266 ns at FF (15 pins of
                                                              one net); SS and TT within
Static IR drop                    1.57% (11.02 mV)            1.55% (10.88 mV)
Power (clock)                     102.0 mW (12.9)             101.1 mW (12.1)
Cell area                         15,215.7 um2                15,170.3 um2
Wire length, vias                 578,458 um, 1,109,111       577,200 um, 1,082,494
Wire on M2 / M3 / M4 / M5         157.5 / 246.9 / 106.6 /     136.5 / 216.6 / 127.4 /
                                  35.1 mm                     59.2 mm
Router markers, DRC, LVS          0, 0, pass                  0, 0, pass
Sign-off                          FAIL, 25 pass               FAIL, 26 pass
================================  ==========================  ==========================

Sign-off failed two checks. ``clocks`` failed only on the clock-pin slew row
of ``signoff/pending``, which nothing failed under any more: the worst clock
pin at TT is 59.0 ps. ``electrical`` failed on signal slew at FF: 15 pins of
one net, ``u_norm/net7488``, 99 loads driven by a ``BUFx10_ASAP7_75t_L``
that placement put in, reach 0.3266 ns against Liberty's 0.32 ns (0.3138 at
SS and 0.3121 at TT pass). Global-route repair, with its 20% slew margin,
left that net with all 99 loads on one driver, although extraction reads it
above 313 ps at every corner; what its global-route estimate was was not
measured. The pending file now holds that miss in place of the clock-pin
slew.

Trial r6e took the routed repair on r6's detailed-route database once more,
with a pass that swaps the driver of each net within 5% of the limit to the
next faster Vt when its paths keep 20 ps of hold slack (commits 0451f7e and
32abb8f). It swapped that one driver to ``BUFx10_ASAP7_75t_SL``, and the
net's far pins went only from 331.8 to 329.4 ps on the flow's extraction:
the slew is the wire's load, not the driver's. The run was stopped there,
and the pass is taken out again (fbf264e). Closing the net needs a buffer,
either from global-route repair with more margin or from a routed change
with its nets rerouted.

The project checks in the same run: ``check-scan`` (10 chains, 11,531 scan
flops), ``check-xprop``, ``check-layers`` (GDS and LEF: 1,256 reserved M7
tracks open, 2,512 others covered), ``check-vt`` (SLVT 0.61% of the cells)
and ``check-bench-figures`` passed; ``check-db`` missed the routed skew
(68.0 ps against 50 ps) and the insertion (385.5 ps against under 300 ps).
``make views`` took 12 minutes, and the whole ``make signoff`` 2 h 16 min
(16:12 to 18:28). The routed ``core_clk`` arrivals (``make clock-png``, SS,
no derate) run from 317.6 to 385.6 ps, 322.0 to 359.4 ps from the 1st to
the 99th percentile; the latest are some 20 registers behind one egress
gate (``u_egress/flight_*``).

After r6, two more tree trials ran on r3's placement with the flow's new
layer capacities (``flow/report/tree_trial.tcl`` at 4e2a004, judged on a
global route of their own): t2 with r6's settings, and t3 with the buffer
centring of ``split_clock_nets.tcl`` on as well (``CLOCK_CENTRE_DISTANCE =
12``). t2's sinks spread 91.8 ps (354.1 to 445.9 ps, 99th percentile 435.7),
t3's 57.4 ps (347.9 to 405.3 ps, 99th percentile 396.6). These trials route
without the flow's pin-access step, and for t2's settings the flow's own
global route in r6 gave 66.8 ps, so they only hint that the centring helps
under the new capacities; no flow run has tested it.
