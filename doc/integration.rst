Integrating pcr_engine
======================

``pcr_engine`` is a hard block of the baseband SoC, which carries four of
them, one per cell group. Each takes Doppler-domain Type II reports from the
UCI decoder on a 128-bit AXI4-Stream, sends beam weights to the beamforming
weight unit on another, and is configured over a 32-bit APB. It is closed flat
on the ASAP7 kit with M8, M9, V7 and V8 removed. The function is given in the
specification, *Salonga-PCR precoder reconstruction engine*, and the ports,
registers, resets and scan behaviour in *pcr_engine interface*. The layout is
described in *pcr_engine floorplan and power grid*.

Outline and layers
------------------

The block is a rectangle with its origin at the south-west corner. The die is
241.152 x 172.260 um (1.4 : 1, 41,540.8 um2), held since the RTL was frozen,
and the core runs from (1.08, 1.08) to (240.03, 171.18) um.

=========  =============================================================
Layer      Use in the block
=========  =============================================================
M1         cell pins, VDD and VSS rails
M2         signals, rails over M1
M3         signals
M4         signals, report and weight pins, macro pins
M5         signals, vertical supply straps, south edge pins
M6         signals, horizontal supply strap pairs
M7         vertical supply straps on every free track, supply pins
V1 to V6   vias between these layers
=========  =============================================================

M8, M9, V7 and V8 do not exist in the block's technology, and the block never
draws on them. ``make platform`` derives that technology from the installed
kit.

Pins
----

=====================  =====================================  ======  ================  =====
Interface              Ports                                  Count   Edge              Layer
=====================  =====================================  ======  ================  =====
Reports                ``rpt_*``                              131     west, centred     M4
Weights                ``wgt_*``                              147     east, upper half  M4
Core clock and reset   ``clk``, ``rst_n``                     2       south, centre     M5
APB and scan           ``pclk``, ``presetn``, ``apb_*``,      106     south, west end   M5
                       ``scan_*``
Supplies               ``VDD``, ``VSS``                       2,488   north and south   M7
                                                              a net
=====================  =====================================  ======  ================  =====

Signal pins are 0.384 um apart. Their exact places in the base run are in
*pcr_engine floorplan and power grid* (section Pins), and the LEF abstract
gives them for the hand-off.

Supplies
--------

The block has one supply pair, ``VDD`` and ``VSS``, at 0.70 V nominal. Setup
is timed at 0.63 V (SS, 100 C), and hold at SS and at 0.77 V (FF). The
chip grid meets the block as M7 straps at the north and south edges. Every
block strap (0.032 um wide) runs the full die height, and its last 0.5 um at
each edge is a pin, ``VDD`` on the M7 tracks with i mod 3 = 1 and ``VSS`` on
those with i mod 3 = 2 (track numbering as in the next section). The block's
IR analysis holds every strap end at the supply voltage, and the chip grid
must therefore feed all of them at both edges.

The block's static drop, at most 2% a rail, is measured from the strap ends.
The chip grid's own drop down to those ends adds to it and must fit the top's
share of the chip budget.

======================================  ============================================
Figure (sign-off of run r13)            Value
======================================  ============================================
Power of the routed block (TT,          100.52 mW, of which the memories take
workload at 900 ps)                     55.52 mW and the clock 11.48 mW
Worst static drop of the routed block   10.63 mV, 1.52% of 0.7 V
(fed at every strap end)
======================================  ============================================

The block's drop thus takes 1.52 of the 2 points, and the chip grid down to
the strap ends may take at most 0.48 points (3.4 mV) wherever a block is
placed. The figures of the memories are estimates, since the kit gives them
typical timing and power only. The metal revision (run e13) has the same
cells, grid and power figures.

Reserved M7 tracks
------------------

M7 track i lies at x = 0.016 + 0.064 i um from the block's west edge. Every
track with i mod 3 = 0, 1,256 in all, belongs to the top over the full die
height. The block has no shape on them, signal, supply or pin. You can route
your own nets over the block on those tracks, with minimum-width (0.032 um)
wires, because the block's straps occupy the tracks on both sides. Over the
block, the top may use no other part of M7 and nothing below it.

The die width is a whole number of 0.192 um track groups. Place the block R0
or MX, with its west edge at a multiple of 0.192 um in the top's M7 track
grid, and the reserved tracks then fall on the top's own tracks. An east-west
mirror (MY or R180) takes them off that grid. In the LEF abstract each
reserved track is a gap in the M7 obstruction (section Hand-off).

Clocks
------

=============  ======  ===========  ===========  ============================  ============================
Clock          Port    func         shift        Uncertainty in func           Uncertainty in shift
                                                 (setup, hold)                 (setup, hold)
=============  ======  ===========  ===========  ============================  ============================
``core_clk``   clk     900 ps       10 ns        27 ps, 8 ps                   150 ps, 8 ps
``apb_clk``    pclk    5 ns         10 ns        150 ps, 8 ps                  150 ps, 8 ps
=============  ======  ===========  ===========  ============================  ============================

The two clocks are asynchronous in every mode. The crossings between them are
inside the block, and the block's SDC bounds them by one core period with the
clock latency ignored and no hold check. Each clock has its own tree inside
the block. The top must balance its clock at the block's port against the
block's mean insertion delay below, which sign-off measured on the routed
block (run r13; the metal revision e13 keeps the same tree); the port
budgets of the next section count from it.

=============  ===========  ===========  ===========  ==============
Clock          SS           TT           FF           Spread at SS
=============  ===========  ===========  ===========  ==============
``core_clk``   332.8 ps     248.6 ps     201.1 ps     68.5 ps
``apb_clk``    164.7 ps     120.9 ps     95.6 ps      -
=============  ===========  ===========  ===========  ==============

The ``core_clk`` spread misses the block's 50 ps target, but the registers
on port paths arrive within 22.4 ps of the mean at SS (17.2 ps at TT,
13.5 ps at FF), inside sign-off's 45 ps, so the port budgets below hold
against the mean. The figures of paths through the memories are estimates
(typical-only views).

Port timing
-----------

Every input is registered in the block and every output comes from a
register. The budgets below are those of the SDC and the sign-off limits. Each
delay counts from the clock edge as it arrives at the block's registers,
taken as the mean of the early and late latency over the registers of that
clock (``at_mean_arrival``). An input delay of 405 ps therefore means that
the top must bring the data to the pin within 405 ps of that edge, and an
output delay of 360 ps that the top's path from the pin to its capturing
register may take 360 ps. The minimum delay is 0 on every port.

==========================================  =========  =====  ===========  ============
Ports                                       Clock      Mode   Input delay  Output delay
==========================================  =========  =====  ===========  ============
``rpt_tdata``, ``rpt_tvalid``,              core_clk   func   405 ps
``rpt_tlast``, ``wgt_tready``
``rpt_tready``, ``wgt_tdata``,              core_clk   func                360 ps
``wgt_tvalid``, ``wgt_tlast``,
``wgt_tuser``
``apb_psel``, ``apb_penable``,              apb_clk    func   2.5 ns
``apb_pwrite``, ``apb_paddr``,
``apb_pwdata``
``apb_prdata``, ``apb_pready``,             apb_clk    func                2.5 ns
``apb_pslverr``, ``apb_irq``
``scan_in[8:0]``, ``scan_en``,              core_clk   func   360 ps       360 ps
``scan_mode``, ``scan_out[8:0]``
``scan_in[9]``, ``scan_out[9]``             apb_clk    func   2 ns         2 ns
``scan_en``                                 core_clk   shift  4 ns
                                            and
                                            apb_clk
every other port                            its clock  shift  4 ns         4 ns
==========================================  =========  =====  ===========  ============

Every input is driven by a ``BUFx4_ASAP7_75t_L`` and every output loads 10 fF.
The budgets outside the stream and APB ports in func, and every budget in
shift, are 40% of the clock period. In shift, ``scan_en`` has its budget
against each clock: each domain's scan enables are timed for setup and hold
against their own clock, and the other clock's budget reaches them as a
crossing, bounded by one shift period with the clock latency ignored.
``rst_n`` and ``presetn`` have no input delay. Each is bounded by one core
period (900 ps) to its reset synchronizer and scan bypass, with the clock
latency ignored and no hold check.

Resets
------

``rst_n`` resets the core domain and ``presetn`` the APB domain. Both are
asynchronous and active low, each goes to its own synchronizer, and they may
be asserted in any order. Their minimum length, the need for a running clock
while they are low, and what each reset alone does at the ports are given in
*pcr_engine interface* (section Resets).

Scan
----

=======  ===========  =============  ===========  ===========
Mode     ``scan_en``  ``scan_mode``  ``clk``      ``pclk``
=======  ===========  =============  ===========  ===========
func     0            0              1.11 GHz     200 MHz
shift    1            1              100 MHz      100 MHz
=======  ===========  =============  ===========  ===========

In func, sign-off holds ``scan_en`` and ``scan_mode`` at 0. In shift it holds
``scan_mode`` at 1 and times ``scan_en`` as a switching input: it is 1 while
the chains shift and 0 for a capture edge, and it reaches the scan enables of
every flip-flop and the test enables of the clock gates within its 4 ns input
budget against each clock. The top must drive them that way. Inside the
block, ``scan_en`` reaches its latest scan enable 4.45 ns after the port at
SS and 2.24 ns at FF, through up to 60 buffers, and the shift paths from it
meet setup with at least 1.29 ns to spare at SS and hold with 35.7 ps at FF
(sign-off of run r13). Only these two
modes are constrained. There are ten chains, ``scan_in[i]`` to
``scan_out[i]``, shifting on rising edges. Chains 0 to 8 run on ``clk`` and
chain 9 on ``pclk``. Each of chains 0 to 8 holds 1,268 or 1,269 flip-flops
(11,417 in all) and chain 9 holds 114, and 116 clock gates take their test
enable from ``scan_en`` (run r3; in r6 ``check-scan`` traced the same 11,531
scan flops in ten chains). Each ``scan_out`` port is driven by its own
``BUFx4_ASAP7_75t_L`` beside the pin.

Hand-off
--------

``make views`` writes the views for chip integration from the routed
database into ``build/views/``, and none of them is committed. It reads the
final results of the flow variant ``base`` (``6_final.odb`` and
``6_final.gds`` in ``build/flow/results/asap7/pcr_engine/base/``). You can
point it at another run with ``VIEWS_ODB`` and ``VIEWS_GDS``, and at another
folder with ``VIEWS_OUT``. Each step is an OpenROAD session of its own with
its log in ``work/`` of the views folder, and ``make -j4 views
VIEWS_THREADS=1`` runs four sessions at a time. ``MANIFEST`` lists every view
with its size and SHA-256 checksum.

===============  ===============================================  =================================
View             Files                                            Written by
===============  ===============================================  =================================
Layout           ``pcr_engine.gds``                               copy of ``6_final.gds``
LEF abstract     ``pcr_engine.lef``                               ``flow/views/write_abstract.tcl``
Netlist          ``pcr_engine.v``                                 ``flow/views/write_netlists.tcl``
Netlist for LVS  ``pcr_engine_pwr.v``                             ``flow/views/write_netlists.tcl``
Timing models    ``pcr_engine_SS.lib``, ``pcr_engine_TT.lib``,    ``flow/views/write_model.tcl``
                 ``pcr_engine_FF.lib``
Parasitics       ``pcr_engine_SS.spef``, ``pcr_engine_TT.spef``,  ``flow/views/extract.tcl``
                 ``pcr_engine_FF.spef``
Constraints      ``pcr_engine_func_SS.sdc`` and so on, one for    ``flow/views/write_sdc.tcl``,
                 each mode and corner                             ``flow/views/compare_sdc.tcl``
Technology       ``tech/make_platform.tcl``, ``tech/asap7_7m/``   ``flow/tech/make_platform.tcl``
===============  ===============================================  =================================

Layout and LEF abstract
~~~~~~~~~~~~~~~~~~~~~~~

``pcr_engine.gds`` is the flow's final GDS, with the kit's cell layouts
merged in. It is copied only after ``check_layers.py`` has passed on it
together with the abstract, so it holds no shape on M8, M9, V7 or V8 and no
block shape on a reserved M7 track.

``pcr_engine.lef`` is the abstract that OpenROAD's ``write_abstract_lef
-bloat_occupied_layers`` writes, with its M7 obstruction replaced. M1 to M6
and the threshold-voltage implant layers are obstructed over the whole die.
The signal pins lie on their edges as section Pins gives them. ``VDD`` and
``VSS`` have one port for each strap end, which is the last 0.5 um of an M7
strap at the north or south edge. On M7 the abstract repeats one pattern in
every 0.192 um group of three tracks, counted from the centre of the group's
reserved track.

===============================  ===================================================
x from the reserved track (um)   M7 in the abstract
===============================  ===================================================
-0.016 to 0.016                  open, the reserved track
0.016 to 0.048                   open, spacing to the block's metal
0.048 to 0.144                   obstructed, tracks i mod 3 = 1 and 2 and the gap
                                 between them
0.144 to 0.176                   open, spacing to the block's metal
===============================  ===================================================

A reserved track therefore reads as a 0.096 um gap between two M7
obstruction rectangles, over the full die height. The obstruction stops at
the supply pins, so that your straps can meet the strap ends, and a free
track without a strap end is obstructed over the full height. ``make
check-layers`` reads the abstract with the GDS. It fails when an M7
obstruction or pin overlaps a reserved track, when a free track is not
covered over the full height by M7 obstructions and pins, or when an M7 shape
of the GDS lies outside them.

Netlists
~~~~~~~~

``pcr_engine.v`` holds the logic cells and the memories. It is written
without the masters that have no signal pin (taps, fillers and decaps), like
the flow's own netlist. ``pcr_engine_pwr.v`` adds the ``VDD`` and ``VSS``
ports and every supply connection, and it keeps the physical cells, because
the decaps contain transistors that the LVS of the top extracts.

Timing models
~~~~~~~~~~~~~

Each model is written by ``write_timing_model`` in a session that has only
its own corner loaded: the kit's NLDM Liberty of that corner for the three
threshold voltages, the two memory models, the SPEF and the constraints of
mode ``func`` resolved for that corner. One corner a session keeps the
delays of another corner out of the model, such as a slow clock-to-output
delay in the fast model. The constraints lose their ``set_driving_cell`` for
the model, because the model writer counts the driver of the clock port into
every arc.

Note that ``write_timing_model`` ignores ``set_timing_derate``. The models
hold neither the 5% derate of cells and nets nor the 10% of the memories,
so their setup, hold and clock-to-output values are nominal. Where the
block's derated margin matters, add your own derate to the model's arcs or
time the top flat with the netlist and the SPEF. The memories have typical
Liberty only, so every arc through a macro is an estimate at SS and FF. The
models have no power pins, and there is no model of mode ``shift``.

The ``core_clk`` arcs of r13's models span these values (ps, at the smallest
load of each delay table; ``flow/report/liberty_arcs.py`` on the three
models):

===============================  ==================  ==================  ==================
Arc from ``clk``                 SS                  TT                  FF
===============================  ==================  ==================  ==================
Clock to output, ``rpt_``,       407.9 to 469.7      304.1 to 349.0      244.4 to 280.8
``wgt_`` ports
Clock to output, ``scan_out``    514.3 to 698.9      380.7 to 522.0      303.4 to 417.8
Setup, inputs (``rst_n``         -271.4 to 63.4      -206.3 to 29.0      -167.2 to 11.1
lowest)
Hold, ``rpt_`` and ``wgt_``      182.0 to 238.9      148.7 to 182.1      128.3 to 152.2
inputs
Setup, hold at ``scan_in``       -198.5 to -133.2,   -160.7 to -99.7,    -136.8 to -78.4,
                                 166.7 to 235.2      125.3 to 188.5      99.8 to 160.0
===============================  ==================  ==================  ==================

Constraints
~~~~~~~~~~~

The flow's SDC counts the port budgets from the clock arrival at the block's
registers through ``at_mean_arrival``, a procedure of the sign-off
installation's ``sdc.tcl``. It names the clock pin of the register nearest
the mean arrival as ``-reference_pin``. The hand-off SDC must source no
file, so ``write_sdc.tcl`` reads the flow's SDC on the routed database with
one corner loaded, as sign-off reads it (``SIGNOFF_MODE`` set to the mode,
``SCAN_CASE`` at 1, tree built). It writes the constraints back with
OpenSTA's ``write_sdc`` and replaces each reference pin by the clock arrival
at that pin. An input delay adds the arrival and an output delay subtracts
it, with the late arrival for ``-max`` and the early one for ``-min``, as
OpenSTA uses a reference pin. The arrival changes with the corner, so there
is one SDC for each mode and corner. The header of each file names the
script and gives the reference register of each clock with its early and
late arrival.

``compare_sdc.tcl`` then times the block with the plain SDC alone and
compares the setup and hold slack at every port with the slack under the
flow's SDC. An SDC is handed off only when the same ports are constrained
and no port is more optimistic than under the flow's SDC by more than
0.01 ps, the rounding of the written delays. The SDCs keep the clocks,
uncertainties, crossing and reset bounds, the case analysis on ``scan_en``
and ``scan_mode`` in func and on ``scan_mode`` in shift, the ``BUFx4_ASAP7_75t_L`` drivers, the 10 fF loads and the
derates. Times are in ps and capacitances in fF, as in the kit's Liberty.

Parasitics
~~~~~~~~~~

The platform has one extraction rule file, ``rcx_patterns.rules``, which
``make_platform.tcl`` cuts down to seven metals. It holds a single density
model and no process corners, so the extractor cannot tell the corners
apart. ``extract.tcl`` extracts the routed database once with these rules,
and ``pcr_engine_SS.spef``, ``pcr_engine_TT.spef`` and
``pcr_engine_FF.spef`` are the same file under three names. Between the
corners only the cell Liberty that you read with them differs. The flow's
final report extracts with the same rules. Sign-off extracts its own
parasitics with the kit's ten-metal rule file, so its capacitances differ
from those of the hand-off SPEF.

Technology
~~~~~~~~~~

``tech/make_platform.tcl`` is the technology script, and ``tech/asap7_7m/``
holds what it derives from the installed kit: the technology LEF without V7,
M8, V8, M9, V9 and Pad, the track script with M7 tracks on the free tracks
only, ``setRC.tcl``, the seven-metal extraction rules, the KLayout
technology and layer properties, and the ORFS platform configuration. ``make
views`` runs the script again into the views folder and stops when the result
differs from ``build/platform/asap7_7m/``, the platform that the flow used.

Figures of the final run
~~~~~~~~~~~~~~~~~~~~~~~~

``make views`` on r13's final database, inside r13's ``make signoff-base``
(commit 9e95c3a; one session a step, four threads, while the metal
revision's flow and sign-off and a ``--release`` sign-off run shared the
machine):

=============================================================  ============================================
Figure                                                          r13
=============================================================  ============================================
Run time of ``make views`` (steps one after another)            14 minutes
Reference register of ``core_clk``, arrival at SS (func)        ``u_ingest/g_code_layer[3].g_code_row[2].``
                                                                ``codes_q[32]``, 313.4 to 361.6 ps; each
                                                                SDC's header gives its own corner and
                                                                register
Reference register of ``apb_clk``, arrival at SS (func)         ``u_apb_regs/stat_copy_q[18]``, 151.0 to
                                                                180.4 ps
Port slack, plain SDC minus flow SDC, every mode and corner     0.00 ps at every constrained port (376 setup
                                                                and 374 hold in each mode)
Timing models                                                   388 pins and 520 timing groups at each
                                                                corner
LEF check                                                       1,256 reserved tracks open, 2,512 other
                                                                tracks covered, no GDS M7 shape outside
=============================================================  ============================================

Metal revision
--------------

Release 1.5 has two layouts: the base, and its metal revision, which changes
only metal and via shapes below M6 and V5 (in e13, M1 to M5 and V1 to V4).
Both read the same pins in
the same places, with the same outline, supply pins, clock tree and reserved
M7 tracks, so either drops into the same place of the top without a change to
the top's grid or routing.

At the ports the revision differs in two ways, both given in *Salonga-PCR
precoder reconstruction engine*, section Revisions:

==================  =====================  ===================================
Behaviour           Base                   Metal revision
==================  =====================  ===================================
``ID`` register     0x50435201             0x50435202
Basis-pair angle    theta_d(m) + theta_t   theta_d(m) - theta_t(q) mod 1024
                    (q) mod 1024
==================  =====================  ===================================

Software tells the two apart by the ``ID`` value. Every other register,
port, timing budget and reset behaves as in the base.

``make eco-signoff`` writes the revision's hand-off views into
``build/views_eco/`` with the same steps as ``make views``: the GDS, the
netlist with and without supplies, the SPEF, the SDC for each mode and
corner, and Liberty at SS, TT and FF. Use them in place of the base's views
for the revision. The LEF is the base's byte for byte. Against its own
base, the revision's Liberty models differ only at the APB address inputs
``apb_paddr[3]`` and ``apb_paddr[4]``, whose setup arcs move by up to
+40.4 ps at SS, +27.8 ps at TT and +21.3 ps at FF, and whose hold arcs move
by down to -37.0, -27.1 and -23.0 ps, because the ID decode now also drives
two gates of the patch; every other arc moves by less than 2 ps
(``flow/report/compare_liberty.py``, e13's models against r13's, each arc at
the first entry of its table).

The base of 1.5 (r13) is a new layout of a netlist that synthesis remapped
in three modules (proved equivalent to 1.4's), so its models differ from
those of 1.4 (r12): of 1,404 arcs, those of the functional ports move by up
to 72.3 ps at SS (``wgt_tvalid`` clock to output, -72.3 ps; ``wgt_tready``
hold, +55.3 ps), 43.2 ps at TT and 31.9 ps at FF, and those of the scan
ports by up to 138.2 ps. A top that was timed with 1.4's views must be timed
again with 1.5's. The LEF is 1.4's byte for byte.
