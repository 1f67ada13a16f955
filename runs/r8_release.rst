r8: clock tree and scan chains after release 1.1, release 1.2
=============================================================

This record covers the work after release 1.1 (r7). The work takes power and
area out of the clock tree and the hold repair, and it keeps every margin. It
covers the tree trials, the development runs d8, d8a and d8b, and the release
run r8.

Baseline
--------

``make cell-table`` (``flow/report/cell_table.py``) gives one table per run
from its databases after the tree, after global route and at the end, and from
its sign-off output: placed cells and area by class, hold buffers by the pin
they end at, sign-off power by group, the ``core_clk`` insertion split from
the port to the sink, and the routed spread.

``runs/r7_cell_table.rst`` holds the full table for r7, and
``runs/r8_cell_table.rst`` the same table for the release run r8. The main
figures of both are in the section Release run r8.

Scan chains in clock-tree order
-------------------------------

On r7, the hold repair after the tree put in 8,186 buffers, and 5,511 of them
end at scan ``SI`` pins (6,301 with the buffers that also serve another
pin). Chain neighbours sat under different branches, so the 5% OCV derate on
the unshared clock path set their shift hold (design review row C7).
``flow/cts/scan_restitch.tcl`` now stitches chains 0 to 8 again after the
tree, in the tree's depth-first order. The doc/floorplan.rst section Scan
chains gives the rule.

The restitch was first measured on trial b7, a tree built with the flow's
scripts on r7's placement (without the rehoming step, as in every trial). The same hold repair as in ``post_cts.tcl`` was run
on that tree twice with ``flow/report/hold_buffers.tcl``: once with the
placement order and once after the restitch.

==========================================  ============  ============
Trial b7, hold repair after the tree        chains as     restitched
                                            placed
==========================================  ============  ============
Endpoints missing hold before repair        6,216         1,463
Hold buffers                                7,744         2,182
Ending at ``SI``                            5,423         128
Shared between ``SI`` and another pin       667           28
Worst setup, hold after repair (SS)         50.2, 22.1    50.1, 24.9
Worst hold in ``shift``, SS and FF          28.4, 10.0    30.6, 10.0
``core_clk`` scan wire (Manhattan)          25,421 um     34,149 um
==========================================  ============  ============

The hold buffers that end elsewhere, mostly at ``D`` and memory inputs,
rose by 369. Before, the buffers
ahead of an ``SI`` pin had also served a ``D`` or memory path behind the same
net. This was not checked path by path. The chains now start and end wherever
their part of the tree lies, so the port wires reach 320 um. They get
repeaters every 80 um.

Clock tree trials
-----------------

The trials ran outside the flow with ``flow/report/tree_trial.tcl`` on r7's
``3_place.odb``, at 3 threads. They used the flow's tree scripts from a work
tree, without the sibling rehoming of ``split_clock_nets.tcl`` (the harness
does not set ``CLOCK_REHOME_GAIN``), so they compare with each other and with
b7, not with the flow. Arrivals are at the slow corner without derates, on
the placement estimate after the tree and on a global route of the same
database (``tree_stats.py``): the earliest to the latest sink, and the spread,
in ps. Pads are counted after the tree.

=====  ===============================================  ===============  ===============  =====
Trial  Change against b7                                After the tree   Global route     Pads
=====  ===============================================  ===============  ===============  =====
b7     none (r7's scripts)                              324.0 to 399.0,  366.2 to 430.8,  917
                                                        75.0             64.6
t1     register gates placed at their registers'        325.8 to 368.9,  not routed       797
       centre, late gates moved up one buffer per       43.1
       round while later than the latest free group
t2     t1 and a trunk: a ``BUFx24`` at the ``clk`` pin  372.7 to 425.2,  stopped          899
       driving a ``BUFx24`` tap at the sinks' centre    52.5
t3     t1 without dummy loads, and a buffer driving a   306.8 to 415.2,  353.6 to 437.2,  1,510
       single buffer removed (the register-tree root)   108.4            83.6
t4     t3 without the moves up the tree, and the        309.9 to 371.1,  349.3 to 407.1,  1,224
       gates' trees rebuilt flat (24 registers in       61.2             57.8
       40 um per leaf, a middle level above six
       leaves, ``ICGx4``)
t5     t4 and everything above the leaf clusters        329.3 to 388.2,  340.7 to 405.1,  1,154
       built again by location, fanout six              58.9             64.4
t6     t4 with ``ICGx8DC`` gates, 32 registers in       276.9 to 365.4,  313.5 to 405.1,  1,100
       50 um per leaf, middle level above ten           88.5             91.6
t7     t6, nets split only above 100 um                 281.9 to 357.2,  299.0 to 388.7,  955
                                                        75.3             89.7
t8     t7, middle level above 16 leaves                 271.1 to 355.2,  298.6 to 395.0,  887
                                                        84.1             96.4
t9     t4 with ``ICGx8DC``, pads behind the gates, and  315.7 to 371.9,  343.6 to 467.1,  1,053
       memory gates padded to their registers' mean     56.2             123.5
t10    t9 with ``ICGx4``, the last pad behind a gate    306.8 to 371.0,  352.3 to 403.6,  1,270
       a ``BUFx12``                                     64.2             51.3
t11    t10 without the flat gates' trees and without    325.2 to 398.4,  360.2 to 455.1,  890
       t3's removal                                     73.2             94.9
t12    t10 without t3's removal (the flow of d8)        306.6 to 380.0,  359.0 to 402.9,  1,150
                                                        73.4             43.9
=====  ===============================================  ===============  ===============  =====

The first three trials went after the insertion delay from the top of the
tree. The trunk of t2 added two stages ahead of the builder's whole tree,
which it built again from the tap, so every sink came about 45 ps later.
Moving a late gate up the gates' tree (t1, t3) put its clock input on a net
whose driver stood far away. The trial route then read those nets up to
120 ps later than the placement estimate, so the padding overshot. Rebuilding
every level above the leaf clusters by location (t5) gave top-level nets of
110 to 210 um with up to six loads each, at 46 to 77 ps a stage, which was
slower than the builder's binary tree.

The gain came from below the gates. The builder had put four or five buffers
below a large gate (129 ps between the gate and the leaf on r7's write gate).
A flat tree of one leaf level, with a middle level only where the gate
would drive more than six leaf buffers, took the latest group from 399.0 to
371 ps after the tree. Larger clusters with ``ICGx8DC`` gates (t6 to t8) gave
wide gate nets whose global routes strayed, and the spread after global route
grew to 90 to 96 ps, and 124 ps with the stronger gate alone (t9). ``ICGx8DC`` also has 5.7 fF on its clock pin against
2.1 fF for ``ICGx4``, which slowed the gates' leaf nets. t11 padded behind
the builder's own trees, without the flat trees, and its groups spread
94.9 ps on the trial's global route. r8 has t11's settings plus the flow's
rehoming, and reads 74.8 ps on extracted parasitics, so the trial route's
estimate is not the routed result.

Removing the register tree's root buffer (t3, t4, t10) made the free
registers 38 ps earlier, but the late gated groups set the padding target,
so every free group got more pads (1,270 in t10 against 1,150 in t12). The
flow keeps that buffer. With t12's settings the global-route spread was
43.9 ps, and the latest sink 402.9 ps.

Development runs
----------------

Each development run took r7's results up to placement (the flow up to there
did not change) and ran the tree and global route at 8 threads, as the
release does.

=====  ==============================================  ==========================
Run    Tree settings                                   Result
=====  ==============================================  ==========================
d8     t12's: flat gates' trees, gates centred, pads   global route failed: 560
       behind the gates, memory targets, no dummy      overflows, 550 of them on
       loads, scan chains stitched again               M5, among the gates' nets
d8a    the builder's trees below the gates, gates      0 overflows, 1,124 pads
       not centred, dummy loads kept, with the pads,
       memory targets and restitch of d8
d8b    d8a with the gates centred and no dummy loads   0 overflows, 951 pads;
       (the release's settings)                        routed and repaired
=====  ==============================================  ==========================

In d8 the report of the fifth congestion iteration put the gates' own nets
(``u_norm/g_delay[5].u_delay.gclk``, the snapshot gates of beams 4 and 7)
first among the clock nets in overflowing cells, between the output memories
and the normalizer. By construction those nets ran from the gate, or its last
pad, to as many as six leaf or middle buffers spread over up to 80 um, where
the builder's tree had one or two buffers beside the gate. The nets' routes
were not measured one by one. The flat trees are therefore off
(``CLOCK_GATE_TREE_CELL`` unset), and ``flow/cts/gate_trees.tcl`` stays for
a later change that also gives those nets room.

d8b went on through detailed routing, the routed repair and the final stage,
and the release run r8 repeated its tree and global route exactly (the same
pads, restitch and slacks in the logs). On d8b, global route ended at +10.2
and +10.0 ps (setup, hold) against r7's +8.0 and +10.0 ps, detailed routing
with 0 violations and 595,893 um of wire (r7: 591,248 um), and the routed
repair at +19.7 and +6.7 ps on extracted parasitics (r7: +6.0 and +7.9 ps).

Clock pads
----------

On r7, 177 of the 1,110 pads stood ahead of a clock gate (146 ahead of
register gates, 31 ahead of memory gates), where they toggled while their
group was gated off (row C9). ``balance_tree.tcl`` now puts a gated group's
pads between the gate's output and its net, and it stops with an error if any
pad stands ahead of a gate. It failed that way, as it should, on r7's tree
database (177 pads). A memory gate is padded only up to the mean arrival of
the registers in the fan-in of its memory's inputs and the fan-out of its
outputs (row C8). The nearest gate above a sink now heads its group, so that
pads behind an outer gate never stand ahead of an inner one (two nested gates
in ``u_apb_regs``).

r8 has 951 pads and none ahead of a gate: 796 ahead of free-register leaf
buffers, 127 behind register gates and 28 behind memory gates. They remain
because the padding brings every group up to the 99th percentile of the group
means (399.6 ps on the placement estimate with the trial-route offsets, r7:
411.8 ps), and the deep trees below the large gates set that percentile. The
output memories' clocks came at 310 to 321 ps in the first round against
398.7 ps for their 538 registers, and the lane banks at 344 to 351 ps against
353 to 359 ps.

Release run r8
--------------

r8 ran ``make signoff SIGNOFF_ARGS=--record`` in a clean checkout of commit
0b6ff6b at 8 threads, from 05:15 to 07:28 (``make signoff`` then exits with an
error, after the verdict, because ``check-db`` misses its two targets).
``signoff run`` ended in SIGNOFF PASS in both modes: 28 checks passed, and six
were not applicable (frozen, antenna, rebuilt, levels and faults have nothing
to judge here, and record compared nothing because ``--record`` wrote
``runs/signoff.csv``).
``signoff run signoff/pcr_engine.toml --release`` on the same build, with its
own ``--out``, also ended in SIGNOFF PASS, with 29 checks passed and five not
applicable. Its record check compared the figures that r8 had just written.

Figures are from sign-off unless the table names ``make cell-table``.

=========================================  ======================  ======================
Figure                                     r7 (0c28c26)            r8 (0b6ff6b)
=========================================  ======================  ======================
Placed cells, standard-cell area           114,898, 15,359.4 um2   108,017, 14,838.9 um2
Hold buffers, final (cell table)           8,782                   2,837
Hold buffers at ``SI``, after the tree     5,511, 5,934            120, 145
and final (cell table)
Hold buffers at memory inputs, after the   243                     213
tree (cell table)
Clock pads, ahead of a gate                1,110, 177              951, 0
Dummy loads of the tree builder            976                     0
Power, workload at 900 ps                  102.08 mW               100.31 mW
Clock network, registers, logic            12.79, 11.56, 22.09 mW  11.23, 11.62, 21.83 mW
Setup WNS, func, SS / TT / FF              +9.7 / +190.3 /         +20.9 / +193.3 /
                                           +258.2 ps               +253.0 ps
Setup WNS, shift, SS                       +435.1 ps               +483.1 ps
Hold WNS, SS / TT / FF                     +25.5 / +15.2 / +7.7    +18.2 / +11.9 / +6.1
                                           ps                      ps
Port-register skew, clock-pin slew at TT   24.3 ps, 33.5 ps        14.7 ps, 40.0 ps
Worst signal slew, SS / TT / FF            0.2514 / 0.2098 /       0.2348 / 0.2078 /
                                           0.2126 ns               0.2112 ns
Static IR drop                             1.58% (11.04 mV)        1.50% (10.51 mV)
Routed wire                                591,248 um              595,887 um
``core_clk`` arrivals, SS, no derate       334.6 to 405.6 ps       327.8 to 402.7 ps
(cell table)
Spread, 1st to 99th percentile             71.0 ps, 49.0 ps        74.8 ps, 42.5 ps
Latest sink: port, trunk, gate, below      32.3, 191.5, 22.4,      32.9, 186.0, 22.5,
the gate, leaf                             128.8, 30.6 ps          131.2, 29.9 ps
=========================================  ======================  ======================

The hold buffers fell by 5,945, 5,789 of them at ``SI`` pins, and the tree
lost its 976 dummy loads and 159 pads. The clock network's power fell by 1.56 mW and
the total by 1.77 mW. The registers take 0.06 mW more. The new scan wire
buffers (172 of them) and the longer scan wires appear in the repair class
and the routed wire (+0.8%). Setup at SS gained 11.2 ps, and hold at FF lost
1.6 ps but stays above the routed repair's target.

The spread grew by 3.8 ps although the 1st to 99th percentile fell by
6.5 ps. The latest sink is again ``u_norm/wr_region[0]``, below the write
gate with 131 ps of buffers under it, and the write gate's registers fill the
last 7 ps. The earliest are registers of one of the normalizer's delay-line
gates (``u_norm/delay_q[192]`` to ``[243]``, 327.8 to 332.5 ps). Why the
padding left that group early was not traced. The clock-pin slew rose from
33.5 to 40.0 ps at TT, within 60 ps.

Of the project's checks, ``check-scan`` (10 chains, 11,531 scan flops),
``check-xprop``, ``check-layers`` (GDS and LEF), ``check-vt`` (SLVT 1.54% of
the cells) and ``check-bench-figures`` pass. ``check-db`` reads 327.8 to
402.7 ps on ``core_clk`` (mean 352.1 ps, 2,467 buffers and inverters,
113 gates, 11 levels) and misses both targets. The hand-off views took 12
minutes inside ``make signoff``; the plain SDC equals the flow SDC at every
constrained port (376 setup and 374 hold ports in ``func``, 216 and 214 in
``shift``).

The pictures in ``runs/`` are r8's: ``layout.png`` from the GDS,
``placement.png`` from ``3_place.odb``, ``clock_arrivals.png`` and the new
``clock_tree.png`` from ``6_final.odb``. The clock tree picture draws each
clock net from its driver to its buffers, pads, gates and memories by level,
and the registers faintly.

Open
----

- ``check-db``: insertion 402.7 ps against under 300 ps and spread 74.8 ps
  against 50 ps. The attempts after r7 are in the section Clock tree trials
  and the development runs. The write gate's tree, the cause named in r7, is
  unchanged in r8, because the flat gates' trees that would take it apart
  overflowed the global route. Cloning the gate in the RTL was not tried.
- The hold buffers that end at logic inputs rose from 1,452 to 2,157 in the
  final database (after the tree, from 1,354 to 1,580), and those at ``D``
  pins from 287 to 302. The restitch trial showed the same. Before, buffers
  ahead of an ``SI`` pin had also served those paths, but they were not
  traced path by path.
- The IR estimate after the tree (row C9) was not run.
- Detailed routing does not repeat at 8 threads: d8b and r8 routed the same
  global route to 595,893 and 595,887 um.

