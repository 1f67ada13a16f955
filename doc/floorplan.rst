pcr_engine floorplan and power grid
===================================

``pcr_engine`` is closed flat on the seven-layer ASAP7 stack. Its die is a
1.4 : 1 rectangle, long east to west, and the data crosses it in that
direction. Reports enter on the west edge, the coefficient banks sit on the
north and south edges beside their lanes, the output buffer stands in the east
region, and weights leave on the east edge. APB, scan, clock and reset pins
are on the south edge. The supplies enter only as M7 strap ends on the north
and south edges, and every third M7 track is left to the top.

::

                north edge: VDD and VSS at the M7 strap ends
       +-------------------------------------------------------------+
       |             [##]         [##]     +---+         +---+       |
       |            lane 0       lane 1    |   |         |   |       |-> wgt
       |                                   |   |         |   |       |-> wgt
       |                                   | 0 |         | 2 |       |-> wgt
       |                                   |   |         |   |       |-> wgt
 rpt ->|                                   |   |         |   |       |-> wgt
 rpt ->|                                   +---+         +---+       |
 rpt ->|                                          +---+         +---+|
 rpt ->|                                          |   |         |   ||
       |                                          |   |         |   ||
       |                                          | 1 |         | 3 ||
       |                                          |   |         |   ||
       |            lane 2       lane 3           |   |         |   ||
       |             [##]         [##]            +---+         +---+|
       +-------------------------------------------------------------+
         apb, scan                    clk, rst_n
                south edge: VDD and VSS at the M7 strap ends

In the sketch ``[##]`` is the pair of coefficient banks of a lane, and 0 to 3
are the output buffer macros ``u_out/g_bank[0]`` to ``u_out/g_bank[3]``. A
character is about 4 um wide and 12 um high.

The floorplan is built by scripts that the flow runs as hooks. They find the
macros by master and the ports by name, and need no list of instances.

=====================  ========================================  ==================================================
Flow step              Script                                    What it builds
=====================  ========================================  ==================================================
2_1 floorplan          ``flow/floorplan/floorplan.tcl``,         die, rows, tracks, macros, row cuts, channel
                       ``flow/floorplan/reserve_m7.tcl``         blockages and reserved M7 tracks
2_1 floorplan, end     ``flow/floorplan/pins.tcl``               port pins
2_2 macro placement    ``flow/scan/scan_replace.tcl``            scan flip-flops, before the taps and the grid
2_3 taps               the platform's tap script                 taps and endcaps
2_4 grid               ``flow/floorplan/pdn.tcl``                power grid and supply pins
3_4 placement repair   ``flow/place/spare_cells.tcl``            spare cell clusters, before the repair
3_9 IR estimate        ``flow/power/ir_estimate.tcl``            static IR estimate on the legalized placement
=====================  ========================================  ==================================================

You can rebuild the floorplan with ``make floorplan`` and rerun the estimate
with ``make ir-estimate``. The figures in this document come from the placed
run of the first full-size netlist (flow variant ``base``), as the logs and
metrics of its steps under ``build/flow/logs/asap7/pcr_engine/base/`` print
them. Figures of the routed block are given by the final run record.

===========================================================  ===========================
Figures                                                      Run log
===========================================================  ===========================
die, core, cell and macro area, macro places, reserved       ``2_1_floorplan.log``
tracks, pins
scan flip-flops                                              ``2_2_floorplan_macro.log``
taps, endcaps and rows after the tap step                    ``2_3_floorplan_tapcell.log``
supply pins, grid shares, grid warnings                      ``2_4_floorplan_pdn.log``
utilization after detailed placement                         ``3_5_place_dp.json``
power and IR drop                                            ``3_9_ir_estimate.log``
===========================================================  ===========================

Die and core
------------

The die is sized from the synthesized netlist. The floorplan script adds up
the area of the standard cells and of the macros, takes the core area that
they fill at 48% utilization, and solves for the die height that gives this
core at 1.4 : 1 with a margin of 1.08 um on every side. The margin (four rows,
twenty sites) leaves the edge to the pins and the M7 strap ends. The height
is then rounded to whole row pairs (0.54 um) and the width to whole groups of
three M7 tracks (0.192 um), so that the pattern of reserved tracks fits the
die exactly. The flow first builds a die from its own settings (48%, aspect
0.714, 2 um margin), and the script replaces it. The variable
``FLOORPLAN_CELL_AREA`` can stand in for the cell area before a full-size
netlist exists. The base run did not use it.

======================================  ==========================================
Quantity                                Base run
======================================  ==========================================
Instances in the synthesized netlist    104,103, of which 12 macros
Standard cell area                      13,337.2 um2
Macro area (8 x 32x46, 4 x 256x128)     6,162.7 um2
Core area for 48%                       40,624.8 um2
Die before rounding                     241.08 x 172.20 um
Die                                     241.152 x 172.260 um (1.3999 : 1),
                                        1,256 track groups by 319 row pairs
Core (row area)                         (1.080, 1.080) to (240.030, 171.180) um,
                                        40,645.4 um2, 630 rows of 4,425 sites
Utilization at the floorplan            47.97%
Utilization after detailed placement    50.2% (taps, scan flip-flops and repair
                                        buffers added)
======================================  ==========================================

Macros
------

Every macro is placed R0, R180, MX or MY, so that its fins run the same way as
the standard cells' fins. The floorplan script fixes all twelve, and the macro
placer of the flow then has nothing left to place.

The four ``fakeram_256x128`` macros stand upright (16.72 x 84 um) in the east
region, alternately on the south and north core edges from the east core edge
westward, so that each one reaches a supply edge. Their pin edges all face
west, towards the normalizer. A 10 um channel in front of each pin edge
carries the macro's write data and control around the back of its neighbour
and holds their hold buffers.

The eight ``fakeram_32x46`` banks (6.08 x 11.2 um) lie on the north and south
core edges beside their lanes, close to the supply feeds. The script leaves
the west 14% of the core to ingest, scatter and APB, and divides the rest, up
to 10 um short of the east region, into two lane columns. Lanes 0 and 1 take
the north edge and lanes 2 and 3 the south edge. The two banks of a lane stand
back to back at the centre of its column with their pins facing out, so that
no short row lies between them.

Each macro is first put against the core edge, because a row between a macro
and the edge would be too short for a tap. It is then moved inward to the
nearest position at which its M4 signal pins sit on M4 tracks. Standard cells
have no regions or fences, and global placement places them at a target
density of 0.60.

.. list-table::
   :header-rows: 1
   :widths: 42 18 8 16 16

   * - Instance
     - Master
     - Orient
     - Lower left (um)
     - Upper right (um)
   * - ``u_ingest/g_lane[0].g_half[0].u_bank.u_ram``
     - fakeram_32x46
     - MX
     - 53.107, 159.944
     - 59.187, 171.144
   * - ``u_ingest/g_lane[0].g_half[1].u_bank.u_ram``
     - fakeram_32x46
     - R180
     - 59.187, 159.944
     - 65.267, 171.144
   * - ``u_ingest/g_lane[1].g_half[0].u_bank.u_ram``
     - fakeram_32x46
     - MX
     - 102.416, 159.944
     - 108.496, 171.144
   * - ``u_ingest/g_lane[1].g_half[1].u_bank.u_ram``
     - fakeram_32x46
     - R180
     - 108.496, 159.944
     - 114.576, 171.144
   * - ``u_ingest/g_lane[2].g_half[0].u_bank.u_ram``
     - fakeram_32x46
     - R0
     - 53.107, 1.104
     - 59.187, 12.304
   * - ``u_ingest/g_lane[2].g_half[1].u_bank.u_ram``
     - fakeram_32x46
     - MY
     - 59.187, 1.104
     - 65.267, 12.304
   * - ``u_ingest/g_lane[3].g_half[0].u_bank.u_ram``
     - fakeram_32x46
     - R0
     - 102.416, 1.104
     - 108.496, 12.304
   * - ``u_ingest/g_lane[3].g_half[1].u_bank.u_ram``
     - fakeram_32x46
     - MY
     - 108.496, 1.104
     - 114.576, 12.304
   * - ``u_out/g_bank[0].u_bank.u_ram``
     - fakeram_256x128
     - MX
     - 143.150, 87.144
     - 159.870, 171.144
   * - ``u_out/g_bank[1].u_bank.u_ram``
     - fakeram_256x128
     - R0
     - 169.870, 1.104
     - 186.590, 85.104
   * - ``u_out/g_bank[2].u_bank.u_ram``
     - fakeram_256x128
     - MX
     - 196.590, 87.144
     - 213.310, 171.144
   * - ``u_out/g_bank[3].u_bank.u_ram``
     - fakeram_256x128
     - R0
     - 223.310, 1.104
     - 240.030, 85.104

Halos, channels and blockages
-----------------------------

Rows stop 2.16 um short of every macro edge. On a pin edge this keeps the M4
pin escapes and their first vias clear of cell pins. In the base run the cut
turned the 630 rows into 1,790 rows (2,239,190 sites). The CI floorplan check
fails when a row or a legalized cell lies inside this halo. The grid itself
has no halo and runs over the macros.

The three channels between output macros get soft placement blockages. The
script sets each one over the height in which a north and a south macro
overlap. With a 170.1 um core the two 84 um macros do not overlap, and each
blockage covers only the band between them (y = 85.08 to 87.18 um) across the
10 um channel. The rest of each channel is open to placement. The blockages
are soft, so that repair and hold buffers can still be legalized in them.

Pins
----

=====================  ================================  =====  =====  =====  ======================  ==========
Interface              Ports                             Count  Edge   Layer  Span (um)               Pitch (um)
=====================  ================================  =====  =====  =====  ======================  ==========
Reports                ``rpt_*``                         131    west   M4     y 61.020 to 110.940     0.384
Weights                ``wgt_*``                         147    east   M4     y 100.668 to 156.732    0.384
Core clock and reset   ``clk``, ``rst_n``                2      south  M5     x 118.620 to 119.004    0.384
APB and scan           ``pclk``, ``presetn``,            106    south  M5     x 3.036 to 43.356       0.384
                       ``apb_*``, ``scan_*``
=====================  ================================  =====  =====  =====  ======================  ==========

Each group is placed on free tracks of its pin layer along one edge. A track
is free when it lies at least 3 um from the span of any macro within 5 um of
that edge. A pin on the south edge (M5, vertical) also keeps its whole width
off the reserved M7 tracks above it. A pin is 0.240 um deep from the die edge
and as wide as the layer's wire width.

The report pins are centred on the west edge, eight M4 tracks apart, which
spreads them over about 50 um. The weight pins are centred in the free part of
the east edge, above the south-east output macro and at least 3 um from the
north-east corner. ``clk`` and ``rst_n`` lie within 2 um of the centre of the
south edge, and APB and scan fill the south edge eastward from 3 um off the
south-west corner. Within a group the ports are in
dictionary order of name with bit 0 of a bus first, from the south end of the
west and east edges and from the west end of the south edge. On the south
edge ``pclk`` and ``presetn`` come first, then the ``apb_`` ports and then the
``scan_`` ports. The supply pins are described with the grid below.

The CI floorplan check (``make ci-floorplan``) fails when a port lies off its
edge or layer (M2, M4 or M6 for the streams, M3 or M5 on the south edge, M7
for the supplies), when ``clk`` or ``rst_n`` lies more than 5% of the die
width from the centre, or when another south port lies east of the centre.

Reserved M7 tracks
------------------

M7 track i lies at x = 0.016 + 0.064 i um from the die's west edge, and every
track with i mod 3 = 0 belongs to the top over the whole die. The block keeps
off those tracks in two ways. The derived platform gives the router M7 tracks
only at x = 0.080 and 0.144 um in every 0.192 um (i mod 3 = 1 and 2). The
floorplan also puts a routing obstruction over the full die height on every
reserved track. It is 30 nm wide, 2 nm narrower than a wire on each side,
because pdngen keeps a strap on the next track away from an obstruction at
exactly the minimum spacing. Any M7 wire on the reserved track still overlaps
it. The base run blocked 1,256 reserved tracks, one in each 0.192 um of die
width.

The CI floorplan check counts the M7 supply and pin shapes that overlap a
reserved track, and the reserved tracks that lack a full-height obstruction.
The final GDS is measured by ``check-layers`` as *Project checks* describes
(section Layers and reserved tracks).

Power grid
----------

Vertical current runs in M5 and M7, M6 only joins them, and M1 and M2 carry
the rails. The shares in the table are those that the grid step prints.

=====  ==========  ===============================================  ======================
Layer  Direction   Shapes                                           Share a rail
=====  ==========  ===============================================  ======================
M1     horizontal  rails 0.018 um wide on the row boundaries,       -
                   VDD and VSS alternating (0.54 um pitch a net)
M2     horizontal  the same rails over M1                           -
M5     vertical    a VDD and a VSS strap 0.792 um wide in every     27.5% of M5
                   2.88 um
M6     horizontal  VDD and VSS pairs 0.288 um wide and 0.096 um     5.3% of M6
                   apart, about every 5.4 um, the first and last
                   on the core's south and north edges
M7     vertical    0.032 um straps on every free track, VDD on      50% of the free tracks,
                   i mod 3 = 1 and VSS on i mod 3 = 2, run to the   16.7% of M7
                   die edge
=====  ==========  ===============================================  ======================

Stacked vias join M2 to M5, and M5, M6 and M7 are joined where they cross.
Each M2 to M5 stack is two cuts wide. In the first routed run the stacks were
as wide as the M5 strap, so every rail crossing put a 0.77 um pad on M3 and
M4: most M3 tracks under the straps were closed, M3 reached 59% use, and the
router's last spacing markers stood between those pads and signal wires. A
stack carries 6 uA on average (131.5 mA a rail over about 21,000 stacks), and
two cuts give the stack about 23 ohm against about 3 ohm before, so the
average stack drops 0.14 mV. At the cells that draw most the drop is larger:
on r2's placement the two-cut stacks raised the worst drop from 10.68 to
12.87 mV on VDD and from 10.05 to 12.39 mV on VSS, inside the 14 mV limit. The M6 to M7 cuts stand 80 nm apart, because
pdngen's default of 34 nm breaks the V6 spacing rule. The output macros' M4
supply pins are joined to the M5 straps above them. Each coefficient bank
draws about 5 mA from 6 x 11 um and gets its own denser M5 (three 0.6 um
pairs 1.44 um apart) and M6 (0.288 um pairs every 1.536 um), joined from its
M4 pins up to M7. The M5 pairs keep 0.88 um or more from both long edges of
the bank, because signal wires reach the bank's pins on one of those edges,
and in the first routed run they shorted to VSS where a pair covered the pin
edge. The grid step reported 13
places at the banks' edges where pdngen could not put an M6 to M7 via
(PDN-0110). The IR estimate still finds every shape of both nets connected.

The last 0.5 um of each M7 strap at the north and south die edges is made a
pin of VDD or VSS, 2,488 a net in the base run. These strap ends are the
block's only supply pins and feed points. The grid script then clears
pdngen's definitions, so that the flow's own grid call after it finds nothing
left to build.

IR estimate
-----------

The estimate runs on the legalized placement, before the clock tree, at the
typical corner (0.7 V) with parasitics estimated from placement. Logic power
comes from ``report_power`` with every net toggling in 10% of the cycles at
50% duty. The activity is set on every net rather than propagated from the
inputs, because OpenSTA adds the densities up through XOR trees and gives the
multipliers several transitions a cycle. You can set ``IR_ACTIVITY`` to try
another value. Each macro is given its figure for IR analysis (2 mW for a
``fakeram_32x46``, 6 mW for a ``fakeram_256x128``), its Liberty leakage
(0.129 mW) and its gated clock. A lane reads one of its two banks in each
compute cycle, and the output buffer has at most one write and one read a
cycle among its four macros, so every macro is taken to be clocked in half of
the cycles. At 1.345 pJ an edge that adds 1.493 mW a macro.
``analyze_power_grid`` then solves each rail with the M7 strap ends as the
only sources, and the script reports the worst drop at a cell. It fails when
either rail drops more than 2%.

==================================  ==================  ==================
Result                              r2 (wide stacks)    r3 (two-cut stacks)
==================================  ==================  ==================
Logic power                         32.60 mW            32.50 mW
Macro power, 12 macros              59.46 mW            59.46 mW
Total                               92.06 mW            91.96 mW
Current a rail                      131.5 mA            131.4 mA
VDD worst drop at a cell            11.05 mV, 1.58%     11.52 mV, 1.65%
VDD average drop                    6.17 mV             6.20 mV
VSS worst drop at a cell            10.26 mV, 1.47%     12.23 mV, 1.75%
VSS average drop                    5.95 mV             6.02 mV
Limit                               2% a rail (14 mV)   2% a rail (14 mV)
==================================  ==================  ==================

The M7 share is as large as it can be. The width table allows only
minimum-width wires between reserved tracks, and every free track already
carries a strap. M5 therefore sets the vertical conductance, and its 0.792 um
straps, a width from the layer's table, give 27.5% of M5 a rail. With the
two-cut stacks the worst drop is 1.75%, 0.25 points (about 1.8 mV) inside the
limit, and that margin must also cover the clock tree, which the estimate
leaves out. Four cuts a stack would halve the stack resistance and keep the
pads narrow, but no estimate of that is on record. M6 is kept sparse (5.3% a
rail) because it only joins M5 to M7 and its tracks are left to signals. No
estimate with another M5 share is on record. The drop of the routed block is
given by the final run record.

Taps and scan flip-flops
------------------------

Taps and endcaps come from the platform's tap step, which places
``TAPCELL_ASAP7_75t_L`` as both, 25 um apart along each row. Its macro halo is
set to 2.16 um in both directions, the same as the floorplan's row cut, and
its own cut leaves the 1,790 rows unchanged. The base run got 3,580
endcaps and 1,929 taps. The floorplan script warns when the platform's tap
script would insert none.

The scan flip-flops are swapped in after macro placement, before the taps
and the grid. In the base run 11,508 flip-flops were swapped to ``SDFH``
cells. The first stages of the six synchronizers (two for the resets, four
for the configuration and status handshakes) were kept as plain flip-flops.

Scan chains
-----------

The chains are stitched twice. After global placement,
``flow/scan/scan_stitch.tcl`` cuts the ``core_clk`` flip-flops into nine strips
and orders each along a U, so that both ends lie near the scan ports. After
the clock tree, ``flow/cts/scan_restitch.tcl`` stitches chains 0 to 8 again in
the order of the tree: it walks the tree depth first from ``clk``, keeps the
flip-flops of one leaf net together, and at each net visits the branch whose
nearest flip-flop lies closest to the last one. The walk is cut into nine
chains of 1,268 or 1,269 flip-flops on the same ports. Neighbours then share
their clock path down to one leaf buffer or gate, so the 5% OCV derate acts
only on the last stages, and the shift hold needs few buffers. No lockup
latch is used, because no chain leaves its clock. A scan wire that leaves a
flip-flop for more than 20 um starts at a ``BUFx4_ASAP7_75t_L`` beside it, and
a scan wire longer than 80 um (``SCAN_WIRE_REACH``) gets repeaters, since a
chain now starts and ends wherever its part of the tree lies. Chain 9
(``apb_clk``) keeps its first order.

Spare cells
-----------

The block carries a field of spare gates, so that a late logic change can be
made on the metal masks alone. ``flow/place/spare_cells.tcl`` inserts them
after global placement, at the start of placement repair, and detailed
placement then legalizes them with the rest. Every input of a spare is tied
to its cluster's ``TIELOx1`` (net ``spare_<n>_tie0``), every output is left
open, and the cells and tie nets are ``dont_touch``, so that no later repair
uses, sizes or removes them. ``make check-spares`` checks the final layout.

The types follow the changes that this block can be expected to need late:
a sign or polarity (inverter, XOR, XNOR), a term added to or taken from an
enable or a decode (NAND, NOR, AND, OR and the AOI and OAI forms), a changed
selection, a changed constant, and a net driven again after it was rewired.
ASAP7 has no 2:1 multiplexer cell, so ``AO22x1`` with a spare inverter on the
select serves as one. Each cluster holds one cell of each type:

==================  ============  =========================================
Master              Area (um2)    Function
==================  ============  =========================================
``INVx1``           0.044         inverter
``INVx3``           0.073         inverter, to drive a long new wire
``NAND2x1``         0.087         NAND
``NOR2x1``          0.087         NOR
``AND2x2``          0.087         AND
``OR2x2``           0.087         OR
``XOR2x1``          0.175         XOR
``XNOR2x1``         0.175         XNOR
``AOI21x1``         0.117         AND-OR-invert
``OAI21x1``         0.117         OR-AND-invert
``AOI22x1``         0.146         AND-OR-invert, two pairs
``OAI22x1``         0.146         OR-AND-invert, two pairs
``AO22x1``          0.117         multiplexer with a spare inverter
``BUFx2``           0.073         buffer
``BUFx4``           0.102         buffer
``BUFx8``           0.175         buffer
``TIEHIx1``         0.044         constant 1 (output open)
``TIELOx1``         0.044         constant 0, and the tie of the cluster
==================  ============  =========================================

A cluster takes 1.91 um2. Every master is the LVT flavour (``_ASAP7_75t_L``),
which is what synthesis maps the logic to, so a spare in a patch has the
delay of the cell it stands for. LVT leaks more than RVT, and the cost is
given below from sign-off's power.

The cluster centres lie on a triangular grid of 26 um pitch
(``SPARE_PITCH``), which leaves no point further than 26 / sqrt(3) = 15 um
from a centre. A centre that falls on a macro moves to the nearest row, and
any logic cell that is then further than 16 um (``SPARE_RADIUS``) from a
centre gets a cluster of its own. A cluster spreads over three rows about
2.5 um wide, and detailed placement moves its cells by a few microns, so the
stated reach is 20 um (``SPARE_REACH``): every logic cell has a free spare of
each type within 20 um of its centre on the final layout. In r10 the script
made 72 grid clusters and 8 more beside the macros, 1,440 cells and 152.8
um2, which is 1.02% of the final standard-cell area (14,996.2 um2), against a
budget of about 1%. On r10's final layout the nearest free spare of each type
lies at most 18.17 um from any logic cell (``INVx3``; the other types 16.06 to
17.63 um), and the spares leak 1.808 uW at sign-off's power corner, 0.11% of
the block's 1.694 mW of leakage.

A gate-level patch of a few tens of gates can therefore be built within
about 30 um of the logic it joins, which adds at most a few picoseconds of
wire to a path. A larger patch must reach further, and each type runs out
after its 80 cells. The field cannot take a change that needs a new
register, since it has no spare flip-flops (a ``dont_touch`` flip-flop stops
the clock tree builder, and a free one would have to join a clock tree and a
scan chain), nor a new memory, port or clock gate, nor any wire on M6 or M7,
which carry the grid straps and the reserved tracks. A change that needs a
register must be made as a full-mask revision.

Clock trees
-----------

Both clocks enter at the south centre on M5, ``clk`` beside ``rst_n`` and
``pclk`` beside ``presetn``, so the roots sit under the middle of the core.
``core_clk`` reaches 11,432 registers and 12 memories. Every register group
with an enable and every memory is clocked through its own ICG behind the
``clock_gate`` wrapper, 112 gates in all, and 7,864 of the registers (69%)
sit behind one. The tree is built in these steps.

#. ``flow/cts/pre_cts.tcl`` sizes each memory's gate to ``ICGx4_ASAP7_75t_L``
   and places it at the memory's clock pin. A memory gate drives the 25 fF
   clock pin alone, and the tree builder skips a net with one sink, so an
   ``ICGx1`` took 150 to 190 ps there. Each register gate is placed at the
   centre of its registers (``CLOCK_GATE_CENTRE``), since the placer puts it
   near its enable logic, and the builder's tree below it came out lopsided.
#. The tree builder (``clock_tree_synthesis``) builds the trees from
   ``BUFx12_ASAP7_75t_L`` with clock wires estimated on M5 (19 ohm/um, where
   the platform's default estimate is 51 ohm/um). It puts the gates' clock
   inputs on one tree and the free registers' clusters on another, builds a
   tree below each gate, and inserts delay buffers to balance the two. It
   clusters the gates in groups of at most four within 40 um
   (``-macro_clustering_max_diameter 40 -macro_clustering_size 4`` in
   ``CTS_ARGS``); its own default reached 168 um, which gave the gates' tree
   a single level of two branch nets over half the die each. It inserts no
   dummy loads (``-dont_use_dummy_load``), because the padding below
   balances the tree again and the loads would only add capacitance.
#. ``flow/cts/balance_tree.tcl`` takes the builder's delay buffers out. It
   then splits every clock net of four sinks or more whose sinks spread
   wider than 70 um (half perimeter, ``CLOCK_SPLIT_SPAN``) with
   ``flow/cts/split_clock_nets.tcl``: the sinks are grouped by location into
   groups no wider than that, and each group gets a ``BUFx12_ASAP7_75t_L`` at
   its centre.
#. ``flow/cts/gate_trees.tcl`` can build the tree below each register gate
   again, flat: one leaf level of at most 24 registers within 40 um, each
   cluster with a ``BUFx12_ASAP7_75t_L`` at its centre, and a middle level
   only where the gate would drive more than six leaf buffers. It is off
   (``CLOCK_GATE_TREE_CELL`` unset): in the trials it took the latest group
   from 399.0 to 371 ps, but in the flow the gates' wider nets left 560
   global-route overflows on M5 (``runs/r8_release.rst``).
#. ``balance_tree.tcl`` routes the design globally once, on trial, and reads
   each group's mean arrival on those routes. A group is every sink below
   its nearest gate, or the registers on one leaf buffer. The difference from
   its mean on the placement estimate is the group's offset
   (``CLOCK_BALANCE_TRIAL_ROUTE``). The trial routes are then dropped.
#. It pads each early group: it measures each group's mean arrival at the
   slow corner on placement parasitics plus the group's offset, and takes a
   target for each clock: the 99th percentile of the group means, or the
   latest group on a clock of fewer than 21 groups. A memory gate's target is
   the mean arrival of the registers that read and write its memory. Every
   group more than 6 ps early gets a chain of ``BUFx4_ASAP7_75t_L``, one
   buffer for each 28 ps, rounded: ahead of the leaf buffer for free
   registers, and behind the gate for a gated group, where the pads stop with
   the gate. With the flat gates' trees the last pad behind a gate drives
   the gate's whole net, so it is a ``BUFx12_ASAP7_75t_L``. The buffers are
   legalized and the groups measured again until none is early. Groups later
   than the target are left alone, so the insertion delay does not grow. The script stops with an error if
   any pad stands ahead of a gate.
#. ``flow/cts/scan_restitch.tcl`` stitches the nine ``core_clk`` scan chains
   again in the order of the built tree (see Scan chains).
#. ``flow/cts/post_cts.tcl`` reads the SDC again, so that port budgets count
   from the mean clock arrival, and repairs setup and hold at the slow and
   fast corners.
#. After detailed routing, the routed repair stage finishes the balance on
   the flow's extraction of the routed block
   (``flow/eco/balance_routed.tcl``). Every group earlier than the clock's
   mean arrival by more than 12 ps gets a ``BUFx12_ASAP7_75t_L`` between its
   head and the head's loads, and ``BUFx4_ASAP7_75t_L`` pads ahead of that
   while the group is still early, as far as the setup slack of the paths
   that it launches into other groups (less 5 ps) and the hold slack of the
   paths that it captures from them (less 10 ps) allow. Only the changed
   clock nets are routed, with every other wire held.
   ``flow/eco/repair_routed.tcl`` then extracts the result and fails if any
   group's final mean differs from the balance's prediction by more than
   8 ps. The trial route of the tree step reads groups 29 to 91 ps later than
   the routed block has them, and on r10 it hid the port registers' leaf,
   whose branch it detoured (``runs/r11_release.rst``).

The builder's delay buffers sat high in the tree, so each of them made a
whole branch late, and it balanced the gates' tree against the registers'
tree as two averages. A group's own arrival also depends on the tree below
its gate (two levels below a gate of 318 registers, none below a memory
gate), so in the first routed run (r2) the groups spread over 114 ps after
the tree and 205 ps routed.

The clock wires are routed on M4 to M7, as the platform sets for clock nets.
In r2 the routed spread grew mostly where the router took clock nets around
the crowded region between the output macros, and half the clock wire lay on
M2 and M3, much of it in pin access. The two-cut grid stacks leave those
layers more room.

=================================  =====================  ====================  ====================
Figure, slow corner,               r2                     r3                    r5
placement parasitics
=================================  =====================  ====================  ====================
``core_clk`` insertion             333.2 to 447.0 ps      342.7 to 373.8 ps     301.0 to 382.4 ps
``core_clk`` skew                  113.8 ps               31.1 ps               81.4 ps (by design:
                                                                                groups that route
                                                                                late are left early
                                                                                here)
``apb_clk`` insertion, skew        160.8 to 179.7 ps      179.9 to 192.1 ps,    -
                                                          12.2 ps
Delay or pad buffers               61 delay buffers       952 pad buffers       1,159 pad buffers,
                                                                                21 split buffers
Clock buffers and inverters        1,548                  2,468                 -
Hold buffers after the tree        8,572                  8,554                 8,113
=================================  =====================  ====================  ====================

The targets for the routed block are a ``core_clk`` skew of at most 50 ps
over every register and memory clock pin, and an insertion delay under
300 ps, both at the slow corner, and ``make check-db`` fails when either is
missed. r3's tree met the skew target on placement parasitics but not the
insertion target: the root is at the south edge, and the farthest registers
are about 290 um of wire away.

Routed, r3's ``core_clk`` arrivals spread from 316.5 to 433.6 ps (117 ps):
the gates' tree had a single level, and two of its branch nets ran over half
the die, so that their far groups came up to 100 ps later than on the
placement estimate. The tree of r5 (commit 3819a49) has gate clusters of
40 um, splits wide nets and pads against a trial global route; routed, its
arrivals run from 312.6 to 373.7 ps (61.1 ps, and 36.7 ps from the 1st to
the 99th percentile), and sign-off's port-register skew is 29.9 ps. The
latest sinks are on leaf nets of the normalizer's write gate, which the
global router routes as signals over crowded M2 and M3 (the clock layer
range binds only nets that reach no register). ``runs/r5_clock_tree.rst``
gives the trials and figures; af5e036 derates M2 and M3 more at global
route for that reason. With it (run r6) the arrivals run from 317.6 to
385.6 ps (68.0 ps, 37.3 ps from the 1st to the 99th percentile), the worst
clock pin at TT has 59.0 ps of slew, and the port-register skew is 20.5 ps;
the latest sinks are then some 20 registers of one egress gate.
