r7: release 1.1
===============

r7 is ``make signoff SIGNOFF_ARGS=--record`` from a clean checkout of commit
0c28c26, at the Makefile's 8 threads, started at 00:06. It was first started
at 23:19 on 411041a and stopped during global route, when d7's sign-off
preview showed that the slew row of ``signoff/pending`` would fail
``electrical`` once nothing failed under it; 0c28c26 takes that row out and
changes nothing else. Against r6 it adds a
fanout limit for design repair, a 25% slew margin at global route, a clock
tree step that hands far sinks to a nearer sibling buffer, content stamps for
the flow's stages and address randomization turned off for the tools. Run d7
was the same flow on r6's synthesis and global placement in a variant of its
own (``FLOW_VARIANT=dev``), from placement repair to the routed repair, run
ahead of r7 to judge the changes. Trials ta and tc built the tree outside the
flow (``flow/report/tree_trial.tcl``) to tell the two clock-tree changes
apart.

Signal slew
-----------

r6 signed off 0.3266 ns at FF against Liberty's 0.32 ns on 15 pins of
``u_norm/net7488``. That net is the output of ``place7493``, a
``BUFx10_ASAP7_75t_L`` that placement repair put in, with 99 loads
(``AO21x1``, ``AO221x1``, ``AO32x1``, ``OR3x1`` and others) in a box of 21 by
9.5 um. Its input comes from ``_31996_`` (``AO21x2``) and ``_31995_``
(``OA211x2``), which decode the top bits of ``energy_q`` (driven by
``energy_q[34]`` and its neighbours). In ``rtl/col_norm.sv`` this is the
window select of the energy normalization, which picks the 16-bit mantissa
from one of four windows of ``energy``. The mantissa then indexes the seed
and seed-square tables, so synthesis spread the select over about a hundred
gates. The net is combinational, a decode of six register bits, so a
replicated register in the RTL would not split it unless the decode were
copied as well, and buffering by design repair does the same job without an
RTL change. The RTL is therefore left as it is.

The slew is the wire's. With sign-off's SPEF and Liberty, the driver's own
output slew is 99.9 ps at SS and 18.4 ps at FF, and the far loads read 313.8
ps at SS and 326.6 ps at FF. FF reads worse than SS because the load pins'
input capacitance is higher in the FF Liberty (0.649 fF against 0.535 fF for
``AO21x1`` pin A1), so the net carries 86.4 fF at FF against 75.7 fF at SS.
The slew at the far loads is set by that capacitance through the wire's
resistance, which is the same in both corners, and a faster driver hardly
changes it (trial r6e moved it by 2.4 ps).

The global-route estimate was measured against sign-off's extraction with
``flow/report/slew_nets.tcl``, which writes the worst load slew of every
signal net. The estimate comes from a new global route of r6's
``5_1_grt.odb`` with the flow's layers and capacities, and extraction is
sign-off's SPEF of r6 for each corner. Reading the flow's guides back instead
of routing again gave far too little wire (0.072 ns at SS for
``u_norm/net7488``), so that way was dropped.

================================  ============  ============  ============
r6, extracted over estimated      SS            FF            Nets
================================  ============  ============  ============
``u_norm/net7488`` (99 loads)     1.353         1.469         1
Nets of 32 to 47 loads            1.01 median,  1.01 median,  16 (SS),
                                  1.135 worst   1.237 worst   7 (FF)
Nets of 48 loads or more          up to 1.349   up to 1.802   52 (SS),
                                                              15 (FF)
================================  ============  ============  ============

Only nets that extraction puts at 0.2 ns or more are in the table. At SS,
some nets of one load read up to 2.3 times their estimate, but at 0.26 ns at
most. ``u_norm/net7488`` was the one net within 10% of the limit in
extraction at either corner. Its estimate was 0.232 ns at SS and 0.222 ns at
FF, under the 0.256 ns that a 20% margin allowed, so repair left it alone.

The fixes:

- ``flow/place/max_fanout.tcl`` sets a fanout limit of 32 before placement
  repair (``PRE_RESIZE_TCL``), before timing repair on the tree and at
  global route. The file gives the reason: at 32 loads of 0.53 to 0.65 fF
  with about 1.5 um of wire each, a ``BUFx4`` stays near 90 ps from its SS
  table, which leaves more than two thirds of the limit for the wire. On d7,
  placement repair found 664 fanout violations and put in 1,037 buffers on
  667 nets (r6: 17 buffers on 4 nets). After global-route repair, one net
  of 33 loads is left above the limit.
- Global-route repair keeps a 25% slew margin in place of 20%. A 24%
  underestimate, the worst seen on nets of up to 47 loads, then comes to 93%
  of the limit.
- ``post_grt.tcl`` writes the nets at 80% of the limit or more on the
  routed estimate to ``5_1_grt_slew_nets.txt``. On d7 that list is empty.

On r7's sign-off, no pin reaches 80% of the limit at any corner. The worst
signal slews are 0.2514 ns at SS (``u_ingest/_23274_/A``), 0.2098 ns at TT
and 0.2126 ns at FF (``u_acc/_18951_/B2``). With ``slew_nets.tcl`` on each
run's sign-off SPEF, the nets at 80% of the limit (0.256 ns) or more were
4 at SS, 1 at TT and 2 at FF on r6, and none at any corner on r7.

The comparison was made again on r7 (new global route of r7's
``5_1_grt.odb`` against r7's sign-off SPEF). No net is within 10% of the
limit in either. Of the nets that extraction puts at 0.2 ns or more (242 at
SS, 4 at FF), the largest ratios are on small nets:
``u_acc/net9633`` (16 loads) reads 0.10 ns on the estimate and 0.21 ns
extracted at SS, and 0.09 against 0.21 ns at FF. Those nets stay far below
the limit, but the estimate is not a bound on them, and that is listed.

Clock tree
----------

On r6's routed database the latest sinks were the twenty registers of the
egress flight gate, ``u_egress/_2322_``, at 385 ps. The gate sat at x = 190
um with its registers, but its leaf buffer ``clkbuf_leaf_18_clk`` stood at x
= 220 um, at the centre of the four gates that the tree builder had put in
one cluster (three egress gates at x = 228 to 230 um and this one). The
clusters may be 40 um across, and this one was. The leaf net routed at 26.3
fF, three times what its span asks, and the balance had put a pad
(``clkpad_359``) ahead of the gate. From the leaf buffer's output to the pad's
output took 70.6 ps at SS, where the pad was meant to add 28 ps. The
sibling buffer ``clkbuf_leaf_19_clk`` of the same parent stood 17 um from the
gate.

``split_clock_nets.tcl`` now hands each sink to the nearest sibling buffer of
its driver when that sibling stands more than ``CLOCK_REHOME_GAIN`` (10 um)
nearer, and every buffer keeps one sink at least. Siblings carry the same
clock at the same depth, so only wires change. On d7 it moved 20 sinks, among
them the flight gate (12.6 um nearer, to ``clkbuf_leaf_19_clk``), and the
flight registers came at 379.6 ps.

The spread did not close. After the change, the latest sinks are the write
gate's registers in the normalizer (``u_norm/wr_data`` and
``u_norm/wr_region``), which serve the four output macros and spread over
more than 70 um. The split gave two of their groups a buffer of their own
(``clksplit_3`` and ``clksplit_4``), which feeds a lone register or a few
through a long wire: ``wr_region[0]`` has five buffer levels below the write
gate, and its last stage takes 40.4 ps with 14.7 fF on its input net. On the
trial global route the tree spread as follows (SS, no derate, sinks only):

=====================================  =========  ==========  =========
Tree                                   Spread     p1 to p99   Latest
=====================================  =========  ==========  =========
r6 (r6's placement, no fanout limit)   55.9 ps    44.3 ps     398.0 ps
ta: fanout limit, no sibling step      64.6 ps    39.0 ps     430.8 ps
tc: sibling step on r6's placement     73.6 ps    35.0 ps     421.9 ps
d7: fanout limit and sibling step      72.2 ps    53.9 ps     429.4 ps
=====================================  =========  ==========  =========

Routed, r7's ``core_clk`` sinks (``make clock-png`` on ``6_final.spef``, SS
without derate) run from 334.6 to 405.6 ps, 71.1 ps, against 317.6 to
385.6 ps (68.0 ps) on r6. From the 1st to the 99th percentile they run from
337.0 to 386.1 ps (49.1 ps; r6 37.3 ps). The egress flight registers come at
379.1 ps (r6: 385.5 ps), and 145 sinks come later than r6's latest, all of
them in the normalizer (``wr_data``, ``wr_region`` and ``delay_q``). On the
same figures, sign-off's port-register skew is 24.3 ps (r6: 20.5 ps) and the
worst clock pin at TT 33.5 ps (r6: 59.0 ps).

So the sibling step mended the egress group, and ``check-db`` still misses
the 50 ps target, now on the write gate. Three attempts have now been made at
the routed spread (r5's trial-route balance, r6's layer derating, r7's
sibling step), and it stays listed with its figure. The trials above say
that the fanout buffers alone moved the tree's latest sinks by about 30 ps on
the trial route (ta against r6), so the write gate's subtree, and not the
egress group, is where the next change must go: a gate placed among its
registers, or a copy of the gate for each macro pair.

The insertion delay stays a listed miss. Its cause is unchanged: the root is
at the south edge, the latest registers sit below eleven buffers and one
gate (``wr_region[0]``), and the pads bring the early groups up to the
latest. No pad or
delay was added for the skew target.

Repeatability
-------------

A clean checkout of 7ee3644 repeated r6 exactly through global route, but
its detailed route differed (before the routed repair, +9.8 and +1.6 ps
against r6's +11.8 and +2.0 ps, and 74 um of wire). Detailed routing ran at
the same 8 threads in both. A known cause of such differences in OpenROAD is
an order kept by address, as in a set of pointers, which changes with address
randomization from run to run. The Makefile now runs every ORFS step under
``setarch -R`` where the kernel allows it, which turns randomization off.

It did not pin detailed routing. d7 and r7 read the same global route
(their global-route logs agree line for line, the setup and hold figures
and the 784,893 um of global wire included), and both routed at 8 threads
with randomization off. Their detailed routes part in the first iteration:
32,941 violations after it on r7 against 33,265 on d7, 591,248 against
591,315 um of wire and 1,101,359 against 1,101,797 vias at the end. Before
the routed repair r7 read +16.1 ps setup and +3.3 ps hold, d7 +14.1 and
+2.6 ps. The cause inside the router was not traced. So a run repeats
exactly up to global route, and from detailed routing on its figures move by
a few picoseconds from run to run. The README says so.

Main bench survivors
--------------------

``signoff run --only mutants`` before any change: 96.7% of all and 95.0% of
control mutants caught with both benches, 93.3% and 80.0% on the main bench
alone, which is what a release counts. On the main bench alone six survive
(``--release`` on r7 lists them): 2 and 16 of the first draw, and 94, 99,
108 and 110 of the control draw. Mutants 16, 94, 99 and 108 hold a memory
bank's clock-gate enable on or off around reset and access, which changes
only when a memory's clock runs; the extra bench's macro-clock monitor
catches them, and the main bench does not. Two mutants survive both
benches.

- Mutant 2, ``rtl/out_buffer.sv:232``, holds ``u_out.read_bank_q[0]`` at 0
  on the hold input of its enable mux. Every read still sets the right bank,
  and egress uses the read data only in the cycle after a read. The mutant
  changes ``wgt_tdata`` only while ``wgt_tvalid`` is low, after power-up and
  after a core reset, where neither the interface specification nor
  AXI4-Stream defines it.
- Mutant 110, ``rtl/seq_ctrl.sv:223``, holds ``u_seq.req_set`` at 1 as the
  load condition of ``u_seq.alloc_tag_q`` only, so the tag register reloads
  every cycle. A half's descriptor is written only when a good report fills
  it, and it is not released until its last instance has started, so the tag
  that the register reloads does not change between request and grant. This
  is an argument, not a proof: sign-off's proof for 110 gave no result.

The bench was run on sign-off's mutated netlists with every output logged on
every edge of both clocks, in all twelve runs. Mutant 110 gave traces
identical to the design's, and mutant 2 differed only on ``wgt_tdata`` in
cycles with ``wgt_tvalid`` low. The faults as broader stuck-at faults
(``read_bank_q[0]`` at 0 in every cycle, ``req_set`` at 1) fail all twelve
runs of the current bench. No check was added, because any check that caught
these two would assert a value that the specification leaves undefined. Both
stay listed as survivors. The figures after are the same as before, since
neither the bench nor the design changed.

Stage stamps
------------

The stamps were shown in a clone with a build folder of its own, at 4
threads, on the Makefile before ``setarch`` was added. ``make synth`` and
``make floorplan`` ran and were stamped. Run again, every stage printed
``current``. After every working file was deleted, checked out again and
touched to a new date, every stage was still ``current``. After one character
was added to a comment in ``flow/floorplan/pins.tcl``, only the floorplan ran
again (``floorplan: running (changed file flow/floorplan/pins.tcl)``), and
synthesis stayed current. d7's final stage was then built through the new
Makefile on adopted stamps (``STAMP_ADOPT=1``), and r7 built every stage
through it.

Results
-------

================================  ==========================  ==========================
Figure (SS unless named)          r6                          r7
================================  ==========================  ==========================
Setup WNS, func SS / TT / FF      +15.3 / +203.9 / +270.3 ps  +9.7 / +190.3 / +258.2 ps
Setup WNS, shift SS               +418.8 ps                   +435.1 ps
Hold WNS, SS / TT / FF            +26.5 / +16.1 / +8.9 ps     +25.5 / +15.2 / +7.7 ps
Signal slew, worst SS / TT / FF   0.3138 / 0.3121 /           0.2514 / 0.2098 /
                                  0.3266 ns                   0.2126 ns
Nets at 80% of the slew limit,    4 / 1 / 2                   0 / 0 / 0
SS / TT / FF
Sign-off clock skew, mean         67.4 ps, 329.1 ps           69.6 ps, 348.8 ps
arrival
Routed spread, make clock-png     68.0 ps (317.6 to 385.6)    71.1 ps (334.6 to 405.6)
Port-register skew                20.5 ps (limit 45)          24.3 ps
Clock-pin slew at TT              59.0 ps (limit 60)          33.5 ps
Static IR drop                    1.55% (10.88 mV)            1.58% (11.04 mV)
Power (clock)                     101.1 mW (12.1)             102.1 mW (12.8)
Cell area, placed cells           15,170.3 um2, 113,057       15,359.4 um2, 114,898
Wire length, vias                 577,200 um, 1,082,494       591,248 um, 1,101,359
Router markers, DRC, LVS          0, 0, pass                  0, 0, pass
Sign-off                          FAIL, 26 pass               PASS, 28 pass
================================  ==========================  ==========================

From r7's flow logs: placement repair put in 1,037 buffers on 667 nets for
fanout; the tree step removed 50 delay buffers, split 9 nets with 21 buffers,
moved 20 sinks to a sibling buffer and put in 1,110 pads (r6: 834), with
trial-route offsets of 2.9 to 78.9 ps (r6: 2.8 to 45.6). Global route took
19 minutes with no overflow (M2 45.5%, M3 41.4% of the derated
capacity); before its repair setup read -159.5 ps and hold -26.6 ps, and
after it +8.0 and +10.0 ps. Detailed routing took 34 minutes with no
violation left. The routed repair went from +16.1 ps setup and +3.3 ps hold
to +6.0 and +7.9 ps on the flow's extraction, with 332 cells moved to a
slower Vt.

The project checks in the same run: ``check-scan`` (10 chains, 11,531 scan
flops), ``check-xprop`` (no control output unknown over 2,222 ``clk`` and
400 ``pclk`` edges), ``check-layers`` (GDS and LEF: 1,256 reserved M7 tracks
open, 2,512 others covered), ``check-vt`` (SLVT 1.37% of the cells) and
``check-bench-figures`` passed. ``check-db`` missed the routed skew (71.0
ps) and the insertion delay (405.6 ps) of ``core_clk``, so ``make signoff``
ended with an error after the verdict. ``make views`` took 13 minutes, and
every plain SDC equals the flow's at every constrained port.

The sign-off summary of r7 (``build/signoff/pcr_engine``)::

    PASS  lock         2 of 2 items passed, 0 s
    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   frozen       the configuration freezes nothing
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 38 s
    PASS  size         2 of 2 items passed, 42 s
    PASS  structure    7 of 7 items passed, 52 s
    PASS  design       14 of 14 items passed, 75 s
    PASS  equiv        6 of 6 items passed, 112 s
    PASS  bench        16 of 16 items passed, 157 s
    PASS  coverage     3 of 3 items passed, 163 s
    PASS  crossings    6 of 6 items passed, 207 s
    PASS  parasitics   3 of 3 items passed, 216 s
    PASS  electrical   13 of 13 items passed, 216 s
    PASS  slack        36 of 36 items passed, 219 s
    PASS  corners      11 of 11 items passed, 220 s
    PASS  grid         7 of 7 items passed, 244 s
    PASS  lvs          7 of 7 items passed, 263 s
    PASS  power        4 of 4 items passed, 562 s
    PASS  exceptions   3 of 3 items passed, 666 s
    PASS  constrained  19 of 19 items passed, 666 s
    PASS  clocks       16 of 16 items passed, 666 s
    PASS  sdc          21 of 21 items passed, 666 s
    PASS  macros       11 of 11 items passed, 672 s
    PASS  gatesim      24 of 24 items passed, 704 s
    PASS  routing      7 of 7 items passed, 982 s
    PASS  drc          3 of 3 items passed, 997 s
    PASS  rtl          6 of 6 items passed, 1000 s
    PASS  mutants      2 of 2 items passed, 1091 s
    PASS  ir           2 of 2 items passed, 1322 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        3 of 3 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS pcr_engine: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

``signoff run signoff/pcr_engine.toml --release`` on r7's build, with its own
output folder, ended in ``SIGNOFF PASS pcr_engine: 29 passed; not
applicable: frozen, antenna, rebuilt, levels, faults``. Its ``record`` check
held the build to the figures that r7 had written, and its mutant bars count
the main bench alone (93.3% and 80.0%).
