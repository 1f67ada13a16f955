r13 and e13: assertions quiet in shift, release 1.5
===================================================

Release 1.5 mends the RTL's three assertions, which fired on scan shift: in
shift every clock gate is open and every register follows its scan input,
so the registers that the assertions judge follow no function, and they stay
arbitrary after ``scan_en`` falls until a reset acts. The locked bench's
test ``shift_exit`` (shift entered four times with reports in flight, then
both resets as at power-up, then the first reports checked beat for beat)
failed on ``out_buffer.sv`` line 261 at 13,773 ns before the mend. Nothing
else of the function changes. The netlist that synthesis makes from the
mended RTL is remapped in three modules and proved equivalent to 1.4's,
and its layout needed one change of the flow (the global-route derate of
M4 and M5). This record gives the mend and its trials, the netlist
comparison, the global-route fault and its fix, and the release runs.

Runs
----

.. list-table::
   :header-rows: 1
   :widths: 6 47 47

   * - Run
     - Command and commit
     - Result
   * - before the mend
     - ``signoff run signoff/pcr_engine.toml --only bench`` with the new
       bench and ``+test=shift_exit +seed=7`` on the RTL of 5ef35fb
     - FAIL, 16 of 17: ``out_buffer.sv:261: Assertion failed in
       pcr_engine_tb.dut.u_out`` at 13,773 ns, in the second shift
   * - guards as RTL
     - the same on 99f856a (each unit's guard register as ordinary RTL),
       and for the metal revision; then 24 seeds of ``shift_exit`` on each;
       ``--only lock,design,bench`` on 5cf18a8 (``reset_core`` in the
       extra bench only), both revisions
     - PASS, 17 of 17 on each; 24 of 24 seeds on each; on 5cf18a8 design
       14 of 14 and bench 16 of 16 on each
   * - guards out of synthesis
     - 1f36eb0: guards and assertions under ``ifndef SYNTHESIS``; ``make
       synth`` in a clean clone; ``.ci/run`` on a clean checkout
     - netlist byte-identical to r12's (sha256 dd37c278...), but sign-off's
       ``design`` check failed: ``rtl/tool_switches`` (3 places where one
       tool reads other code than another, assertions aside) and
       ``bench/runs`` (13 runs, at most 12)
   * - ci15, ci16
     - ``.ci/run`` with an empty ``HOME`` on clean checkouts of 5cf18a8 and
       9e95c3a
     - passed in 22 minutes 25 seconds and 21 minutes 4 seconds
   * - r13
     - ``make signoff-base SIGNOFF_ARGS=--record`` from a clean checkout of
       5cf18a8 with ``build/`` empty, 8 threads; it stopped at global
       route (GRT-0116). The checkout then moved to 9e95c3a and the same
       command ran on: the stamps kept synthesis to placement, and the tree
       and every later stage ran again
     - see Base below
   * - grt trials
     - global route alone on r13's first clock-tree database, 4 threads:
       A, 100 congestion iterations; B, M4 and M5 derated by 8%; C, both
     - A had overflow past iteration 40 (stopped); B routed with no
       overflow from iteration 11 of 30; C stopped unfinished
   * - e13
     - the metal revision on r13's final database: ``make eco-synth`` in a
       second clean checkout of 5cf18a8, which then moved to 9e95c3a, and
       ``make eco-signoff SIGNOFF_ARGS=--record`` there, with a copy of
       r13's base build taken once r13's final database was written; every
       base stage was current by its stamps and was kept
     - see Metal revision below
   * - r13 release
     - ``signoff run signoff/pcr_engine.toml --release -j 4 --out
       build/signoff/r13_release`` on r13's build, beside e13
     - SIGNOFF PASS, 29 passed; not applicable: frozen, antenna, rebuilt,
       levels, faults
   * - e13 release
     - ``signoff run signoff/pcr_engine_eco.toml --release -j 4 --out
       build/signoff/e13_release`` on e13's build
     - SIGNOFF PASS, 30 passed; not applicable: antenna, rebuilt, levels,
       faults
   * - scan-en
     - ``make scan-en-slack`` on r13's final database and the flow's
       extraction, SS and FF
     - see Base below
   * - compare
     - ``make compare-netlists`` (a8f117b) on r12's and r13's
       ``1_2_yosys.v``, and on e12's and e13's
     - passed: 12 of 15 modules identical, three proved equivalent

The mend
--------

Each of ``out_buffer``, ``coef_bank`` and ``col_norm`` has a guard register
``checks_q``, cleared in every cycle with the unit's test enable high and set
once the unit's registered reset is high; each assertion is judged only with
the guard set, the test enable low and the reset released:

- ``out_buffer``: a write and a read never meet on one macro;
- ``coef_bank``: ingest never writes the half that is being read;
- ``col_norm``: columns come at least three cycles apart.

A guard on the test enable alone would not do: after ``scan_en`` falls the
state stays arbitrary until a reset acts. The guard drives nothing but the
assertions, which synthesis leaves out, so synthesis removes it.

Two other forms were tried first. With the guards and assertions under
``ifndef SYNTHESIS`` (1f36eb0), synthesis read the same statements as in
1.4, and ``1_2_yosys.v`` came out byte-identical to r12's; but sign-off's
``design`` check refuses any switch on a tool other than around assertions
(``rtl/tool_switches``). A guard held wholly inside assertion constructs is
not available: Verilator 5.046 refuses ``until``, ``s_until``, ``[*0:$]``,
``[+]`` and ``##[1:$]`` in properties and checkers below unit level, and
``read_slang`` stops on a checker instance even with
``--ignore-assertions``. So the guards are ordinary RTL, read alike by every
tool.

The main bench may hold twelve runs. ``+test=shift_exit +seed=7`` joins it
in both design descriptions, and ``+test=reset_core`` leaves it; it still
runs in sign-off's extra bench (with the macro clock checks), as before.

The netlists against release 1.4
--------------------------------

Synthesis creates the guard registers and then removes them. That shifts
Yosys's internal numbering (``autoidx`` 15,522 in r12's canonical RTLIL,
15,612 with the guards) and the order of the other wires and cells of their
modules, and ABC then maps three modules differently, ``g_lane[3].u_lane``
among them, which holds no guard. ``make compare-netlists`` (the two
``1_2_yosys.v`` files and the flow's SS Liberty) splits each netlist into
its 15 modules, lists those of the same text, and for each other one cuts
every flip-flop, clock gate and macro into ports named after the instance
and pin, and has ABC's ``iprove`` decide a miter of the two copies:

===============================  ===============  ===============  ============
Module (base, r12 against r13)   Cells, 1.4       Cells, 1.5       Verdict
===============================  ===============  ===============  ============
``u_norm`` (``col_norm``)        29,905           29,983           equivalent
``u_out`` (``out_buffer``)       4,081            4,228            equivalent
``g_lane[3].u_lane``             7,805            7,720            equivalent
twelve others                    the same text    the same text    identical
===============================  ===============  ===============  ============

``u_ingest``, which holds the eight ``coef_bank`` instances, came out
byte-identical. The metal revision's netlists (e12 against e13) compare the
same way: ``u_norm`` 29,706 against 30,225 cells, the other two as above,
all three equivalent, twelve identical. The flip-flops are the same 11,693
in both (``synth_units.rpt``). The comparison was seen to fail on bad
inputs: an ``AND2x2`` of ``out_buffer`` made ``OR2x2``, and an ``INVx1``
that drives ``alloc_gnt`` made a ``BUFx2``, each gave ``different``; a
renamed flip-flop gave unmatched cut cells; a missing file stopped it.

Global route
------------

r13's first global route (5cf18a8) ended in GRT-0116 after 30 congestion
iterations: 526 overflows, 511 of them on M5, the layer of vertical routes
above M3, with M4 and M5 24% used overall. The congestion report put the
last ones in a row of gcells near y = 85 um from x = 159 to 223 um: the line
where the south output banks end (85.1 um) and the north ones begin
(87.1 um), at the corners of the banks, where vertical routes pass between
the staggered macros (capacity 0 to 3, usage 1 to 7). r12's netlist had
routed with none. On the clock-tree databases, r13 has more cell area above
bank 3's top edge than r12 (about 6.5 against 3 um2 in each 5 um bin from
x = 225 to 240 um).

Global route alone on r13's first clock-tree database, 4 threads:

====  ====================================  ====================================
Run   Change                                Result
====  ====================================  ====================================
A     100 congestion iterations             overflow past iteration 40, stopped
B     M4 and M5 derated by 8% (15% before)  no overflow from iteration 11 of 30;
                                            784,752 um (r12: 783,422 um)
C     both                                  stopped unfinished
====  ====================================  ====================================

9e95c3a takes B's derates in ``flow/route/layer_adjust.tcl``, which the
tree's trial route reads too, so the tree ran again. At 8 threads the new
global route had no overflow, and its repair ended at +10.2 ps setup and
+10.0 ps hold on global-route parasitics (r12: the same).

Base: r13 against r12
---------------------

Sign-off of r13 (``build/signoff/pcr_engine``): **SIGNOFF PASS**, 28 passed
(``lock`` among them); not applicable: frozen, antenna, rebuilt, levels,
faults, record. Cell counts are from ``make cell-table TABLE_RUN=r13``
(``runs/r13_cell_table.rst``).

============================  =========================  =========================
Figure                        r12 (1.4 base)             r13 (1.5 base)
============================  =========================  =========================
Synthesized cells (flow)      104,529                    104,669
Setup WNS func SS, TT, FF     +21.6, +188.9, +255.2 ps   +11.3, +157.6, +228.8 ps
Setup WNS shift SS, TT, FF    +445.9, +547.5, +607.4 ps  +434.3, +537.4, +595.0 ps
Hold WNS SS, TT, FF           +29.7, +16.7, +9.6 ps      +30.8, +15.0, +4.9 ps
(both modes)
Port-register skew func SS,   24.2, 16.4, 12.0 ps        22.4, 17.2, 13.5 ps
TT, FF                                                   (limit 45 ps)
Port-register skew shift SS,  48.0, 36.2, 29.9 ps        41.1, 31.6, 25.7 ps
TT, FF (``core_clk``)                                    (limit 500 ps)
``core_clk`` skew, sign-off   72.7 ps                    68.5 ps
``core_clk`` arrivals, flow   320.0 to 394.1 ps,         314.1 to 385.9 ps,
extraction                    spread 74.1                spread 71.9
Clock-pin slew TT             46.4 ps                    35.0 ps (limit 60 ps)
Signal slew SS                0.2433 ns                  0.2733 ns (limit 0.32 ns)
IR drop                       1.56% (10.93 mV)           1.52% (10.63 mV)
Power, of it clock            100.83, 11.77 mW           100.52, 11.48 mW
Placed cells, cell area       109,563, 15,005.2 um2      109,199, 14,997.7 um2
Hold buffers                  2,832                      2,150
Clock pads                    1,117                      1,007
Cells to a slower Vt for      302                        255
hold in the routed repair
Wire length                   594,463 um                 597,184 um
DRC (deck), LVS               0, pass                    0, pass
Sign-off                      PASS, 28 passed            PASS, 28 passed
============================  =========================  =========================

Routed balance in r13: the port registers started at 15.9 ps of skew on
the flow's extraction (r12: 47.0 ps); 46 of 487 groups were early by more
than 12 ps, 13 got a pad, and one of them (``clkbuf_leaf_164_clk_regs``)
lost it again, since its rerouted nets kept a router marker; 12 groups were
padded and routed with none of the checker's 262 violations around the
pads added. The flow's worst slack after the routed repair is +5.7 ps setup
and +3.5 ps hold (r12: +16.5 ps setup).

Paths from ``scan_en`` in shift, from sign-off's slack table
(``timing/shift/CORNER/sta.tsv``), worst of each group over both setup
rows:

=========================  ==============  ==============  ==============  ==============
Endpoints (sign-off, r13)  Setup SS (ps)   Hold SS (ps)    Setup FF (ps)   Hold FF (ps)
=========================  ==============  ==============  ==============  ==============
``core_clk`` flip-flops    +1,290.4        +89.5           +3,539.8        +35.7
(11,417)
``apb_clk`` flip-flops     +4,767.5        +186.6          +5,328.3        +93.7
(114)
Clock gates (116)          +5,234.7        +151.2          +5,484.1        +75.2
r12, ``core_clk``          +1,606.6        +61.1           +3,665.6        +20.0
flip-flops
=========================  ==============  ==============  ==============  ==============

The worst setup path ends at ``u_out/zero_flags_q[0][68]``: it reaches the
pin 4.45 ns after the port at SS and 2.24 ns at FF, through 60 buffers
(sign-off's ``setup.rpt``; r12: 54 buffers, 4.11 ns). ``make scan-en-slack``
on the flow's extraction gives +1,268.8 ps setup and +93.1 ps hold for the
11,530 ``core_clk`` scan enables at SS, and +4,760.2 and +153.9 ps for the
117 of ``apb_clk``, with no miss.

Project checks inside r13's call: the views (``make views``, 14 minutes;
every plain SDC equal to the flow's at its ports in both modes, 388 pins and
520 timing groups in each model), ``check-scan`` (10 chains, 11,531 scan
flops), ``check-xprop``, ``check-layers``, ``check-vt`` (SLVT 0.30% of the
cells), ``check-spares`` (no spare used, 16.80 um at worst) and
``check-bench-figures`` pass. ``check-db`` misses its two clock-tree
targets: ``core_clk`` skew 71.9 ps against 50 ps and insertion 385.9 ps
against under 300 ps, both in ``signoff/pending``. ``mutant-proofs`` gives
12 of 13 verdicts as expected: ``negative_110``, the negative control of
the mutant 110 proof, ends in ``error``, since ABC's PDR finds its
counterexample at frame 20 and the replay (``yosys sim -zinit`` on the
witness) fails first at cycle 19 (r12: both at cycle 16). The proof it
controls, ``mutant_110_ports``, passes. The cause is not found; it stays in
``signoff/pending``.

The models of r13 against r12's (``flow/report/compare_liberty.py``, each
arc at the first entry of its table): of 1,404 arcs, the functional ports
move by up to 72.3 ps at SS (``wgt_tvalid`` clock to output, -72.3 ps;
``wgt_tready`` hold, +55.3 ps), 43.2 ps at TT and 31.9 ps at FF, and the
scan ports by up to 138.2 ps (``scan_out[1]`` clock to output). The LEF is
r12's byte for byte.

Metal revision e13
------------------

The revision's scripts ran on r13's final database as they are:

- Derivation: the same six differing points (four in simulation, two more
  by SAT) and the same eight-gate patch (two ``NAND2x1``, two ``XNOR2x1``,
  four ``XOR2x1``), each point proved equal to the patched netlist by SAT.
- Mapping: spares 7.0 to 24.6 um from the logic they join.
- Routing: 25 changed nets up to M5 with every other net held (0 of
  108,879 held nets with a changed wire); the first guide margin (3)
  routed 21 nets with no marker in 95 s, and the router's checker found 33
  violations in the patch's box, as many as in the base.
- Frozen: ports, pins, pin order, outline, placement, base layers, clock
  tree, M6, M7, V5 and V6 unchanged; no cell added, removed, resized or
  moved.
- Changed layers (GDS against GDS): M1 to M5 and V1 to V4, nine of 39.
- Slack on the six changed paths (``make eco-paths``, the flow's
  extraction): at least +602.1 ps setup and +70.9 ps hold at SS, +689.7 ps
  and +43.1 ps at TT, +737.2 ps and +25.4 ps at FF.
- Views: the LEF is r13's byte for byte; the Liberty models differ from
  r13's only at ``apb_paddr[3]`` and ``apb_paddr[4]`` (setup up to +40.4 ps
  at SS, +27.8 ps at TT, +21.3 ps at FF; hold down to -37.0, -27.1 and
  -23.0 ps), and every other arc moves by less than 2 ps
  (``flow/report/compare_liberty.py``).

Sign-off of e13 (``build/signoff/pcr_engine-eco``): **SIGNOFF PASS**, 29
passed; not applicable: antenna, rebuilt, levels, faults, record. Its
timing equals r13's within 1.2 ps (setup +11.3, +157.6, +230.0 ps in func;
hold +30.8, +15.0, +6.1 ps), and its ``scan_en`` paths are within 1.2 ps of
r13's (``core_clk`` flip-flops: setup +1,290.3 ps at SS and +3,541.0 ps at
FF, hold +89.4 and +36.9 ps).

Project checks inside e13's call: the views (every plain SDC equal to the
flow's at its ports), the layer comparison, the changed-path slack,
``check-scan``, ``check-xprop``, ``check-layers``, ``check-vt``,
``check-spares`` (8 spares used, every other spare free, tied and
protected; with those 8 used, 3 spare types leave logic cells beyond 20 um
of a free spare of their type) and ``check-bench-figures`` pass;
``check-db`` misses the same two clock-tree targets as r13, so the call
ends with an error status.

Release runs
------------

- r13 ``--release`` (``build/signoff/r13_release``): **SIGNOFF PASS**, 29
  passed (``record`` among them, against ``runs/signoff.csv`` as r13
  wrote it); not applicable: frozen, antenna, rebuilt, levels, faults.
- e13 ``--release`` (``build/signoff/e13_release``): **SIGNOFF PASS**, 30
  passed; not applicable: antenna, rebuilt, levels, faults.

The release bars count the main bench alone: 100% of lines and 99.5% of
branches, and 93.3% of all and 80.0% of control mutants, against 90%, 85%
and 70%.
