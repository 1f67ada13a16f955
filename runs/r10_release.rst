r10 and e10: spare field and metal revision, release 1.3
=========================================================

Release 1.3 is a base layout with a field of spare cells (run r10) and its
metal revision, which changes the sign of the Doppler phase and the ``ID``
value on the metal masks alone (run e10). This record covers the failed
first spare run r9, the trial revision on r9's database, and both release
runs.

Runs
----

.. list-table::
   :header-rows: 1
   :widths: 6 47 47

   * - Run
     - Command and commit
     - Result
   * - r9
     - ``make signoff SIGNOFF_ARGS=--record``, clean checkout of e1243c2, 8
       threads
     - stopped during sign-off: ``grid`` failed on 2,880 spare supply pins,
       ``slack`` passed
   * - t9
     - the metal revision scripts on r9's final database, outside the flow
     - ``frozen`` passed; sign-off ``drc`` failed on one M3 corner of the
       first route
   * - r10
     - ``make signoff-base SIGNOFF_ARGS=--record`` in r9's checkout, moved to
       5d17b24; the stages up to global placement kept from r9 by their
       stamps
     - SIGNOFF FAIL: 27 passed, ``clocks`` failed (port-register skew at SS);
       listed in ``signoff/pending`` afterwards
   * - e10
     - ``make eco-signoff SIGNOFF_ARGS=--record`` in the same checkout at
       ec4165b, on r10's base; its sign-off read the pending list of 0f5b45e
     - SIGNOFF FAIL: 28 passed, ``clocks`` failed (the same item)

The stamps of ``platform``, ``synth``, ``floorplan`` and ``global-place``
matched in r10 (their inputs are byte for byte those of r9), so r10 ran the
flow from placement repair, where the spare stage sits. Every later stage ran
again.

r9: spare supplies left open
----------------------------

r9's sign-off failed ``grid``::

   FAIL  grid         6 of 7 items passed, 218 s
           fail pins: 2880 supply pins are on no net of their kind (global_connect
           ties cells that were added late): spare_1_AOI21x1/VDD, ...

``global_connect`` skips ``dont_touch`` instances (ODB-0383), and
``spare_cells.tcl`` marked each cluster before it connected the supplies. The
script now connects the supplies of every spare first and marks the cells and
tie nets afterwards (5d17b24). ``check-spares`` now checks every spare's
supply pins: it fails on r9's final database with 2,880 errors and passes on
r10's. r9 was stopped at that point; its ``slack`` check had passed.

Spare field in r10
------------------

``flow/place/spare_cells.tcl`` made 72 clusters on the triangular grid and 8
more beside the macros, 1,440 cells of 152.8 um2. ``make check-spares`` on
r10's final database:

====================================  ==================================
Figure                                r10
====================================  ==================================
Clusters, cells                       80, 1,440 (16 gate types and two ties)
Area                                  152.8 um2, 1.02% of 14,996.2 um2 of
                                      standard cells (budget about 1%)
Worst distance from a logic cell to   18.17 um (``INVx3``), 16.06 to
the nearest free spare of a type      18.17 um over the types, limit 20 um
Leakage of the spares, sign-off       1.808 uW, 0.11% of the block's 1.694 mW
power at TT                           of leakage
====================================  ==================================

The leakage is the sum of the ``spare_*`` rows of sign-off's
``power/instances.tsv``.

Base: r10 against r8
--------------------

============================  ===============================  ===============================
Figure                        r8 (1.2)                         r10 (1.3 base)
============================  ===============================  ===============================
Setup WNS func SS, TT, FF     +20.9, +193.3, +253.0 ps         +22.9, +190.6, +256.8 ps
Setup WNS shift SS            +483.1 ps                        +445.3 ps
Hold WNS SS, TT, FF           +18.2, +11.9, +6.1 ps            +29.6, +16.7, +9.4 ps
Port-register skew SS         14.7 ps                          52.5 ps (limit 45 ps, failed)
Port-register skew TT, FF     -                                35.5, 25.8 ps
Clock-pin slew TT             40.0 ps                          46.4 ps (limit 60 ps)
Signal slew SS, TT, FF        0.2348, 0.2078, 0.2112 ns        0.2522, 0.2350, 0.2300 ns
IR drop VDD, VSS              1.50% (10.51 mV)                 1.56% (10.9 mV), 1.49%
Power, of it clock            100.31, 11.23 mW                 100.57, 11.50 mW
Placed cells, cell area       108,017, 14,838.9 um2            109,524, 14,996.2 um2
Hold buffers final            2,837                            2,832
Clock pads                    951                              1,078
Wire length                   595,887 um                       594,476 um
``core_clk`` arrivals         327.8 to 402.7 ps, spread 74.8   289.5 to 394.8 ps, spread 105.3
(``make cell-table``)                                          (1st to 99th percentile 45.1)
Sign-off                      PASS, 28 passed                  FAIL, 27 passed, ``clocks`` failed
============================  ===============================  ===============================

Every other sign-off check passed in r10, ``drc``, ``lvs``, ``grid``, ``ir``,
``equiv``, ``rtl``, ``gatesim`` and ``mutants`` among them. The cell and
power table of r10 is ``runs/r10_cell_table.rst``.

Port-register skew
~~~~~~~~~~~~~~~~~~

::

   fail port_skew/func/SS/core_clk: 0.052537 ns (at most 0.045),
        u_egress/skid_count_q[1]$_SDFF_PP0_/CLK at 0.2821, mean 0.3347;
        3 of 305 port registers over

The three registers sit on ``clkbuf_leaf_257_clk_regs``, seven buffers from
the port with no pad. The tree step's balance read every group at or after
392 ps on its trial route (``4_1_cts.log``, rounds 4 and 5), while the flow's
extraction puts this leaf at 303.9 ps and sign-off at 282.1 ps, so the group
was never padded. The spare clusters changed the placement and so the tree;
r8's port registers were within 14.7 ps. The same leaf makes the earliest
``core_clk`` sink of the cell table (289.5 ps), which is why the arrival
spread grew from 74.8 to 105.3 ps. No repair went into 1.3, because the
base flow may change only by the spare stage, and a new base run with a fix
would have left no time for the revision. The item stands in
``signoff/pending``.

The leaf buffer drives these three registers only. On r10's final database
with the flow's extraction at SS, swapping it from ``BUFx12_ASAP7_75t_L`` to
the RVT ``BUFx12_ASAP7_75t_R`` makes all three 10.2 ps later (303.9 to 314.1
ps). Applied to sign-off's figures, that would bring the deviation to about
42 ps against 45 ps. A swap keeps every wire, so it fits the routed repair
(``flow/eco/repair_routed.tcl``). It was measured in a scratch session only;
sign-off and the hold at those registers' inputs were not run on it.

Metal revision
--------------

The specification change (theta(p) = theta_d(m) - theta_t(q) mod 1024, and
``ID`` 0x50435202) is ``eco/pcr_engine_eco.patch``. ``make eco-synth``
synthesizes the patched copy as flow variant ``eco``, which is the revision's
``files.synth``. The patched bench passed on the patched RTL (16 of 16), and
the base bench failed on it at its first ``ID`` read.

Patch
~~~~~

``derive_patch.py`` on r10's final database and the patched netlist (e10,
``build/eco/work/patch.rpt``):

- 12,927 compare points; ABC's sweep proved 12,921 equal and SAT found six
  that differ: ``u_phase/doppler_late_q`` bits 1 and 2 of both Doppler
  angles, and ``u_apb_regs/apb_prdata`` bits 0 and 1 (the ``prdata_q``
  register). Simulation with 16,384 random patterns found only the four
  Doppler points (design review row E2).
- Eight gates, all proved equal to the patched netlist at their points by
  SAT: two ``NAND2x1``, two ``XNOR2x1`` and four ``XOR2x1``. Each Doppler bit
  takes the base's nets of ``doppler_q`` as its inputs, and each ``prdata_q``
  bit is the old input XOR the ID-read decode (``u_apb_regs/_0310_``).

``apply_patch.tcl`` mapped the gates onto these spares (distance from the
centre of the pins each gate joins):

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

The six register inputs moved to the new nets ``eco_n1`` to ``eco_n6``. The
four hold buffers that fed the old ``doppler_late_q`` inputs now drive
nothing, since no cell may be removed.

Routing
~~~~~~~

25 nets changed: the eight new nets, the nine base nets that the gates tap,
the four nets that lost a register input and the four tie nets of the
clusters used. The router session held the other 109,221 nets as special
wiring. Each route took 81 to 85 s after 263 s of pin access for the eight
spare pins that had no access point, and the whole step 792 s on 8 threads.

=====================================  ====================  ====================
Figure                                 guide margin 3        guide margin 2
=====================================  ====================  ====================
Router markers, antenna violations     0, 0                  0, 0
Held nets with a changed wire          0 of 109,221          0 of 109,221
Router checker in the box around the   46, of which 44 in    44, all in the start
changed nets                           the start
Added                                  two M3 corner-        none (taken)
                                       spacing, 18 nm
=====================================  ====================  ====================

On the t9 trial the first route gave the same two corners, and sign-off
``drc`` on that trial's GDS failed on one of them::

   fail rule/M3.S.6: 1 of 'Min. corner-to-corner spacing between two M3 : 20nm'
        at (43.23, 58.65) in pcr_engine; stock blocks have none

The second was in a window that the deck did not draw. The retry with
another guide margin is what made e10's ``drc`` pass (design review row E4).

Layout left unchanged
~~~~~~~~~~~~~~~~~~~~~

Sign-off's ``frozen`` check against r10's final database passed every item,
with these figures, which are also the revision's goals:

=====================================  ============  ============
Figure                                 e10           Goal
=====================================  ============  ============
``cells_added``, ``cells_removed``     0, 0          0, 0
``cells_resized``, ``cells_moved``     0, 0          0, 0
``nets_rerouted``                      25            at most 38
Ports, pins, pin order, outline        unchanged     unchanged
Placement, base layers, clock tree     unchanged     unchanged
M6, M7, V5, V6                         unchanged     unchanged
=====================================  ============  ============

``flow/metal_eco/compare_layers.py`` compared r10's and e10's GDS layer by
layer (XOR of the merged, flattened shapes, and the labels) in 283 s:

=========  ================  ================  =============
Layer      r10 shapes        e10 shapes        XOR (um2)
=========  ================  ================  =============
M1         1,805,808         1,805,812         0.008550
V1         3,889,412         3,889,416         0.038232
M2         1,575,456         1,575,562         1.020348
V2         681,007           681,073           0.078408
M3         1,210,706         1,210,945         1.553526
V3         208,166           208,260           0.045792
M4         309,731           309,879           3.792120
V4         174,760           174,764           0.002304
M5         87,786            87,792            0.177312
=========  ================  ================  =============

Nine of the 39 layers changed; V0, V5, M6, V6, M7 (with its pins and
labels), the pin layers below and every front-end layer are unchanged, so the
revision needs nine new masks. The script was seen to fail on a copy of r8's
GDS with one added M4 rectangle, named as a layer that must not change, and
on a missing file (``make eco-selftest`` runs these cases).

Slack on the changed paths
~~~~~~~~~~~~~~~~~~~~~~~~~~

``make eco-paths`` (``flow/metal_eco/report_paths.tcl``) times the six moved
register inputs on the flow's extraction of e10, with each corner's Liberty.
The first version of the target read the FF Liberty at every corner, which
showed as equal figures at SS, TT and FF; a1def06 fixed it, and the table is
from the run after the fix.

========================================  ================  ================  ================
Pin                                       SS setup,         TT setup,         FF setup,
                                          hold (ps)         hold (ps)         hold (ps)
========================================  ================  ================  ================
``u_apb_regs/apb_prdata[0]`` D            1,904.3, 102.5    2,041.4, 67.4     2,114.6, 45.4
``u_apb_regs/apb_prdata[1]`` D            1,887.8, 99.6     2,028.9, 65.4     2,105.5, 44.4
``u_phase/doppler_late_q[1]`` D           631.9, 65.2       708.0, 41.8       750.1, 23.7
``u_phase/doppler_late_q[2]`` D           613.2, 50.4       696.0, 31.5       740.9, 15.4
``u_phase/doppler_late_q[4]`` D           669.7, 36.5       733.9, 21.2       768.2, 8.8
``u_phase/doppler_late_q[5]`` D           648.3, 54.8       718.7, 34.1       756.2, 17.7
========================================  ================  ================  ================

Sign-off, which extracts with its own rules, finds the block's worst hold at
FF on one of these paths (``u_phase/doppler_q[4]`` to
``doppler_late_q[4]``, +8.9 ps, against +9.4 ps in r10). The gate replaced
the hold buffer that fed that input, which now drives nothing.

Sign-off of e10
~~~~~~~~~~~~~~~

``signoff run signoff/pcr_engine_eco.toml``: SIGNOFF FAIL, 28 passed,
``clocks`` failed on the same port-register skew as r10 (the clock tree is
r10's), and antenna, rebuilt, levels, faults and record not applicable
(record wrote the figures). ``equiv`` proved all 11,549 registers, 182 outputs
and 988 macro inputs equal to the patched RTL synthesized again, ``rtl``
matched the patched RTL, the patched bench passed 12 of 12 runs, ``gatesim``
24 of 24, mutants 96.7% and 95.0%, ``drc`` 0 on 258 rules, ``lvs`` passed,
IR 1.56%. The sign-off read a pending list whose skew row named
``pcr_engine`` only, which does not cover the configuration named
``pcr_engine-eco``; the row now names ``pcr_engine*``. Run again on the same
build with that row at a6b544d (``--out build/signoff/pcr_engine-eco_open``,
8 threads, 13:15 to 13:43), sign-off ended in SIGNOFF OPEN: 29 passed,
``clocks`` open, antenna, rebuilt, levels and faults not applicable.

The project's checks on e10: ``check-scan`` (10 chains, 11,531 scan flops),
``check-xprop``, ``check-layers``, ``check-vt`` (SLVT 1.68%),
``check-bench-figures``, the layer comparison and ``eco-paths`` pass.
``check-db`` misses its two targets as in r10. ``check-spares`` failed in
e10, because it held the revision to the base's reach: the eight spares taken
leave 1,362, 1,704 and 1,335 logic cells more than 20 um from a free
``NAND2x1``, ``XOR2x1`` and ``XNOR2x1`` (worst 26.1, 30.3 and 26.1 um). The
check now reports that reach for a revision and requires it of the base
only; on e10's database it then passes (eight spares used, every other spare
free, tied and protected).

Hand-off views of the revision
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make views`` on e10's database wrote ``build/views_eco/``: GDS, LEF,
netlists with and without supplies, SPEF and Liberty at SS, TT and FF, and
SDC for each mode and corner, every plain SDC equal to the flow's at every
port. The LEF is byte for byte the base's. The Liberty models differ from the
base's at the APB address inputs, whose setup and hold arcs move by up to
52.0 ps at SS (34.9 at TT, 25.7 at FF) because the ID decode now also drives
two patch gates, and by at most 0.5 ps elsewhere.

Mutants 2 and 110
-----------------

``make mutant-proofs`` (``tests/formal/``) runs 13 checks with ABC's PDR in
about four minutes on two threads, each failing check confirmed by replaying
its trace; no proof holds a wide sum, so the solver rule for 64-bit sums does
not apply.

- Mutant 110 (``seq_ctrl.sv``: ``alloc_tag_q`` loads every cycle) is proved
  equivalent to the design at every port in every cycle, after three lemmas
  proved on their own (the ingest keeps a full half's tag, the sequencer's
  tag equals the previous cycle's while a request is up, and the egress
  takes only granted regions).
- Mutant 2 (``out_buffer.sv``: ``read_bank_q[0]`` cleared instead of held) is
  distinguished: from a state with bank 1 last read, a reset makes the egress
  load bank 0's word, so ``wgt_tdata`` differs at cycle 2 while ``wgt_tvalid``
  is low. The design's own data is undefined there (the memory model returns
  X on an edge without an access), and with the payload exempt only while
  ``wgt_tvalid`` is low across a reset it is proved equivalent at every port.
  No bench can check undefined data, so nothing was added to the extra bench.

Each kind of check was seen to fail on a deliberately wrong mutant or lemma.
r10's ``make signoff-base`` ran them: 13 of 13 as expected.

Not run or open
---------------

- The port-register skew at SS is not repaired (section Port-register skew).
- r10's base verdict with the pending row in effect, and ``--release``:
  ``signoff run signoff/pcr_engine.toml --release`` on r10's build ended in
  SIGNOFF FAIL (28 passed, ``clocks`` failed, the item shown as open), since
  nothing may be open at a release.
- Only one patch was mapped and routed. A change that needs more than the
  nearest few spares of a type, or a new register, was not tried.
