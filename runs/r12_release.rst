r12 and e12: scan_en timed in shift, release 1.4
================================================

Release 1.3 (r11, e11) held ``scan_en`` and ``scan_mode`` by case analysis in
both of sign-off's modes, so that no path from ``scan_en`` was timed
anywhere: the flow cut its setup and its paths into the APB domain, and
sign-off's shift mode held it at 1. Release 1.4 times it in mode ``shift``
as a switching input against both clocks, with the specification's shift
budgets, and keeps mode ``func`` as it was. Only the constraints changed;
the layout is built again from them by the release run (r12) and its metal
revision (e12). This record gives the trials of the constraint, the
release runs, and the slack of every path from ``scan_en``.

Runs
----

.. list-table::
   :header-rows: 1
   :widths: 6 47 47

   * - Run
     - Command and commit
     - Result
   * - early trials
     - ``signoff run signoff/pcr_engine.toml --early 3_3_place_gp.odb`` on a
       placed database of the base flow, whose stages the constraint change
       does not alter (the flow times mode ``func`` with the test pins
       free), once for each form of the cross-clock pairing below
     - see Constraints below
   * - (lost)
     - a first call of ``make signoff SIGNOFF_ARGS=--record`` from a clean
       checkout of 085ae0f
     - reached the final database and was lost with its machine before
       sign-off; no figure of it is used here
   * - ci13
     - ``.ci/run`` with an empty ``HOME`` on a clean checkout of da3a245
     - passed in 28 minutes 39 seconds
   * - r12
     - ``make signoff SIGNOFF_ARGS=--record``, one call from a clean
       checkout of da3a245 with ``build/`` empty, 8 threads; its base part
       (``make signoff-base``) ran to its end
     - see Base below
   * - e12
     - the metal revision on r12's final database: ``make eco-synth`` and
       then ``make eco-signoff SIGNOFF_ARGS=--record`` in a second clean
       checkout of da3a245, whose build held a copy of r12's base build
       taken once r12's final database was written; every base stage was
       current by its stamps and was kept
     - see Metal revision below
   * - r12 release
     - ``signoff run signoff/pcr_engine.toml --release -j 4 --out
       build/signoff/r12_release`` on r12's build, beside e12
     - SIGNOFF PASS, 29 passed; not applicable: frozen, antenna, rebuilt,
       levels, faults
   * - e12 release
     - ``signoff run signoff/pcr_engine_eco.toml --release -j 4 --out
       build/signoff/e12_release`` on e12's build
     - SIGNOFF PASS, 30 passed; not applicable: antenna, rebuilt, levels,
       faults
   * - scan-en
     - ``make scan-en-slack SCAN_EN_RESULTS=...`` (commit cd1b4d7) on r12's
       final database and the flow's extraction, SS and FF, two threads
     - see The paths from scan_en below

Constraints
-----------

``flow/constraints/pcr_engine.sdc`` in sign-off (``SCAN_CASE`` 1):

- ``func`` holds ``scan_en`` and ``scan_mode`` at 0, as before.
- ``shift`` holds only ``scan_mode`` at 1. ``scan_en`` has an input delay of
  4 ns (40% of the 10 ns period) against ``core_clk``, as before, and a
  second one (``-add_delay``) of 4 ns against ``apb_clk``, each counted from
  that clock's mean arrival at the block's registers.
- Each domain's scan enables are the ``SE`` pins of its flip-flops
  (``all_registers -clock``) and of the ICG cells whose ``CLK`` pin carries
  that clock. ``scan_en``'s budget against the other clock reaches them as a
  crossing, which is bounded by ``set_max_delay`` of one shift period with
  the clock latency ignored; its hold is cut by the crossings' existing
  ``set_false_path -hold`` between the clocks.

The flow (``SCAN_CASE`` 0) times mode ``func`` with the test pins free, as
in 1.3: setup from ``scan_en`` is cut, and its paths into the APB domain are
cut, so that the flow repairs hold into the core domain only.

The cross-clock pairing took these forms in the early trials, on the same
placed database, before the kept one:

- ``set_false_path -from [get_clocks X] -through [get_ports scan_en] -to
  [get_clocks Y]``: ``constrained/crossings/shift`` failed, with 11,530 core
  and 117 APB scan enables reached by an unbounded crossing, and
  ``exceptions`` failed: the exceptions match no path.
- ``set_max_delay`` with ``-through [get_ports scan_en]``: the crossings
  passed, and ``exceptions`` failed as above.
- ``-through [get_nets scan_en]``: OpenROAD stopped on signal 11 inside
  ``sta::ExceptionThru::matches``.
- ``-through`` the port's load pins: the same failures as the first form.
- ``set_max_delay ... -to`` each domain's scan enables (kept): the early run
  passes ``lock``, ``sdc`` (21 of 21), ``constrained`` (19 of 19),
  ``exceptions`` (3 of 3) and ``taps``.

The paths from scan_en
----------------------

r11 times no path from ``scan_en``: its sign-off held the pin at 1 in shift
and at 0 in func, and a held pin starts no path. In r12 sign-off times every
scan enable in shift at SS, TT and FF. Its slack table
(``timing/shift/CORNER/sta.tsv`` of the sign-off output, one row for each
endpoint with its startpoint) has a setup and a hold row from ``scan_en``
at each of 11,417 core flip-flops, 114 APB flip-flops and 116 clock gates,
and a second setup row at each (the other clock's budget under the
crossing bound). The flip-flops are split by the clock at their ``CLK`` pin
in the same table; the table gives no clock for a gate, so the gates are
one row here. Worst slack of each group, over both setup rows:

=========================  ==============  ==============  ==============  ==============
Endpoints (sign-off, r12)  Setup SS (ps)   Hold SS (ps)    Setup FF (ps)   Hold FF (ps)
=========================  ==============  ==============  ==============  ==============
``core_clk`` flip-flops    +1,606.6        +61.1           +3,665.6        +20.0
(11,417)
``apb_clk`` flip-flops     +4,601.1        +311.2          +5,258.9        +164.0
(114)
Clock gates (116)          +5,196.0        +138.4          +5,438.2        +67.6
r11, every group           no path         no path         no path         no path
=========================  ==============  ==============  ==============  ==============

At TT the worst are +2,965.7 ps setup and +33.3 ps hold (``core_clk``
flip-flops). The worst setup endpoint is ``u_egress/wgt_tdata[116]`` at
every corner, and the worst hold endpoint is the flip-flop
``u_ingest/_27697_`` at every corner. Sign-off's path report (``setup.rpt``,
the five worst paths of each group) shows ``scan_en`` as the worst setup path of the
``core_clk`` and ``apb_clk`` groups in shift at SS, TT and FF; its hold report
shows other paths, whose hold slack is smaller.

The project's report (``make scan-en-slack``, the flow's extraction and one
corner loaded, each gate under the clock at its ``CLK`` pin: 11,530
``core_clk`` and 117 ``apb_clk`` scan enables) agrees within 30 ps:

=============  ==============  ==============  ==============  ==============
Clock          Setup SS (ps)   Hold SS (ps)    Setup FF (ps)   Hold FF (ps)
=============  ==============  ==============  ==============  ==============
``core_clk``   +1,577.6        +66.1           +3,650.4        +21.1
``apb_clk``    +4,586.7        +162.4          +5,249.9        +82.7
=============  ==============  ==============  ==============  ==============

The setup margin is set by the depth of the scan-enable net, not by the
budget. The flow leaves ``scan_en``'s setup untimed at 900 ps, so its fanout
repair builds the net as chains: the path to ``u_egress/wgt_tdata[116]``
passes 54 buffers (``fanout*`` and ``place*``) and reaches the pin 4.11 ns
after the port at SS and 2.11 ns at FF (sign-off's ``setup.rpt``). That
fits the 6 ns that the 4 ns budget leaves in a 10 ns period, with
1.6 ns to spare at SS. No repair was needed, so the layout keeps the flow's
net; a shallower net would need the flow to time ``scan_en``'s setup, which
the scope of 1.4 (no change but the constraints) left out.

Base: r12 against r11
---------------------

Sign-off of r12 (``build/signoff/pcr_engine``): **SIGNOFF PASS**, 28 passed
(``lock`` among them); not applicable: frozen, antenna, rebuilt, levels,
faults, record. Cell counts are from ``make cell-table TABLE_RUN=r12``
(``runs/r12_cell_table.rst``).

r12 repeats r11 up to detailed routing: the same synthesis (104,517 cells),
the same cells in the final database by class, the same 2,832 hold
buffers. Detailed routing does not repeat exactly, so the routed figures
move by a few picoseconds.

============================  =========================  =========================
Figure                        r11 (1.3 base)             r12 (1.4 base)
============================  =========================  =========================
Setup WNS func SS, TT, FF     +14.6, +189.5, +254.9 ps   +21.6, +188.9, +255.2 ps
Setup WNS shift SS, TT, FF    +445.8 ps at SS            +445.9, +547.5, +607.4 ps
Hold WNS SS, TT, FF           +30.7, +16.7, +9.0 ps      +29.7, +16.7, +9.6 ps
(both modes)
Port-register skew func SS,   24.1, 16.3, 12.1 ps        24.2, 16.4, 12.0 ps
TT, FF                                                   (limit 45 ps)
Port-register skew shift SS,  -                          48.0, 36.2, 29.9 ps
TT, FF (``core_clk``)                                    (limit 500 ps)
``core_clk`` skew, sign-off   73.6 ps                    72.7 ps
``core_clk`` arrivals, flow   320.1 to 394.9 ps,         320.0 to 394.1 ps,
extraction                    spread 74.8                spread 74.1
Clock-pin slew TT             47.2 ps                    46.4 ps (limit 60 ps)
IR drop                       1.56% (10.9 mV)            1.56% (10.93 mV)
Power, of it clock            100.84, 11.77 mW           100.83, 11.77 mW
Placed cells, cell area       109,563, 15,005.2 um2      109,563, 15,005.2 um2
Clock pads                    1,117 (39 routed)          1,117 (39 routed)
Cells to a slower Vt for      300                        302
hold in the routed repair
Wire length                   594,547 um                 594,463 um
DRC (deck), LVS               0, pass                    0, pass
Sign-off                      PASS, 28 passed            PASS, 28 passed
============================  =========================  =========================

In shift, every scan flip-flop of ``core_clk`` now counts as a port
register, since ``scan_en`` reaches it from a port: the shift port-register
skew is over 11,417 registers, against the shift limit of 500 ps.

Routed balance in r12: 131 of 483 groups were early by more than 12 ps;
39 pads on 38 groups kept their hold room; 77 clock nets routed at a guide
margin of 3 with none added to the checker's 392 violations around the
pads; prediction against the final extraction within +0.9 ps
(``u_egress/u_skid0_gate.u_icg``), none beyond 8 ps; port-register skew on
the flow's extraction 47.0 ps before the balance and 28.6 ps after it
(mean 351.0 ps, at ``g_lane[3].u_lane/rst_q``). The flow's worst setup
slack after the routed repair is +16.5 ps.

Sign-off now times 60,253 endpoints (r11: 48,606), and 35,283 of them lie
under one of 12 exceptions (r11: 342 under 9): the scan enables under the
two shift crossing bounds, whose largest value (10.9 ns, one shift period
with its clock latency) replaces the core period as the largest bound
(``runs/signoff.csv``).

Project checks inside r12's call: the views (``make views``, 24 minutes;
every plain SDC equal to the flow's at its ports in both modes),
``check-scan`` (10 chains, 11,531 scan flops), ``check-xprop``,
``check-layers``, ``check-vt`` (SLVT 1.68% of the cells), ``check-spares``
(no spare used, 18.17 um at worst), ``check-bench-figures`` and
``mutant-proofs`` (13 of 13 checks as expected) pass. ``check-db`` misses
its two clock-tree targets: ``core_clk`` skew 74.1 ps against 50 ps and
insertion 394.1 ps against under 300 ps, both in ``signoff/pending``.

Metal revision e12
------------------

The revision's scripts ran on r12's final database as they are, and found
what they found on r11:

- Derivation: the same six differing points (four in simulation, two more
  by SAT) and the same eight-gate patch (two ``NAND2x1``, two ``XNOR2x1``,
  four ``XOR2x1``), each point proved equal to the patched netlist by SAT.
- Mapping: spares 6.4 to 22.3 um from the logic they join.
- Routing: 25 changed nets up to M5 with every other net held (0 of
  109,260 held nets with a changed wire); the first guide margin (3)
  routed 21 nets with no marker in 146 s, and the router's checker found
  44 violations in the patch's box, as many as in the base.
- Frozen: ports, pins, pin order, outline, placement, base layers, clock
  tree, M6, M7, V5 and V6 unchanged; no cell added, removed, resized or
  moved.
- Changed layers (GDS against GDS): M1 to M4 and V1 to V3, seven of 39; e11
  also changed M5 and V4, since its route took the second guide margin.
- Slack on the six changed paths (``make eco-paths``, the flow's
  extraction): at least +613.6 ps setup and +39.7 ps hold at SS, +696.4 ps
  and +23.2 ps at TT, +741.4 ps and +10.1 ps at FF.
- Views: the LEF is r12's byte for byte; the Liberty models differ from
  r12's only at ``apb_paddr[3]`` and ``apb_paddr[4]`` (setup up to +52.8 ps
  at SS, +35.4 ps at TT, +26.1 ps at FF; hold down to -8.7 ps), and every
  other arc moves by less than 2 ps (``flow/report/compare_liberty.py``).

Sign-off of e12 (``build/signoff/pcr_engine-eco``): **SIGNOFF PASS**, 29
passed; not applicable: antenna, rebuilt, levels, faults, record. Its
timing equals r12's within 1 ps (setup +21.6, +188.0, +255.2 ps in func;
hold +29.7, +16.7, +9.6 ps), and its ``scan_en`` paths are within 1 ps of
r12's:

=========================  ==============  ==============  ==============  ==============
Endpoints (sign-off, e12)  Setup SS (ps)   Hold SS (ps)    Setup FF (ps)   Hold FF (ps)
=========================  ==============  ==============  ==============  ==============
``core_clk`` flip-flops    +1,607.6        +62.1           +3,665.6        +20.0
``apb_clk`` flip-flops     +4,601.9        +311.2          +5,258.8        +164.0
Clock gates                +5,197.0        +139.4          +5,438.2        +67.6
=========================  ==============  ==============  ==============  ==============

Project checks inside e12's call: the views (every plain SDC equal to the
flow's at its ports), the layer comparison, the changed-path slack,
``check-scan``, ``check-xprop``, ``check-layers``, ``check-vt``,
``check-spares`` (8 spares used, every other spare free, tied and
protected; with those 8 used, 3 spare types leave logic cells beyond 20 um
of a free spare of their type) and ``check-bench-figures`` pass; ``check-db`` misses the same
two clock-tree targets as r12, so the call ends with exit status 2.
