Salonga-PCR precoder reconstruction engine
==========================================

The engine turns one UE's Rel-18 Doppler-domain Type II CSI report into
normalized beam weights. For layer l, subband f and time instance t, the weight
of beam b is the sum of that beam's nonzero coefficients, each rotated by the
product of a delay DFT phase and a Doppler DFT phase. Each column of twelve
weights, one (t, l, f), is then scaled to unit norm. Reports arrive on a
128-bit AXI4-Stream from the UCI decoder, weights leave on a 128-bit
AXI4-Stream to the beamforming weight unit, and configuration comes over a
32-bit APB. The block is called ``pcr_engine`` and is closed flat on the ASAP7
kit with M8, M9, V7 and V8 removed, at 1.11 GHz (900 ps).

The ports and registers are specified in the interface specification. This
document gives the function, the formats, the schedule, the memories, the
clocks, resets and modes, and the derivation of the main sizes.

The RTL is frozen at commit e5a25d3, with the die of 241.152 x 172.260 um.
From there an RTL change needs a reason from a report, a review or a failing
test, named in its commit and in the run record. The documents have changed
since without a change to the RTL: the minimum length of ``rst_n`` (section
Resets) was derived again from a reset sweep that the testbench gained after
the freeze.

Function
--------

The weights are the precoder of the Enhanced Type II codebook for predicted
PMI (the Rel-18 Doppler codebook) of 3GPP TS 38.214 V18.11.0, clause
5.2.2.2.10, computed for one (t, l, f) at a time in the fixed-point steps
below. The Doppler factor of that clause is ``exp(-j 2 pi t d(q) / N4)``, which
the metal revision implements (section Revisions). The base
revision computes ``exp(+j 2 pi t d(q) / N4)`` and so departs from the
standard whenever N4 is 4 or 8.

Limits and terms
~~~~~~~~~~~~~~~~

=================================  =======================================
Quantity                           Range
=================================  =======================================
Layers L                           1 to 4
Beams b                            0 to 11 (beams 0 to 5 are polarization
                                   0, beams 6 to 11 polarization 1)
Delay bases m                      0 to 3, index n(l, m) in 0 to N3 - 1
Doppler bases q                    0 to 1, index d(q) in 0 to 7
Basis pair p                       2 m + q, 0 to 7
Nonzero coefficients K(l)          1 to 48 a layer, at most 96 a report
Subbands N3                        1 to 38 (APB configuration)
Time instances N4                  1, 2, 4 or 8 (APB configuration)
Lanes LANES                        4 (5 is also supported; 3 is not)
=================================  =======================================

The delay basis indices of a layer, and the two Doppler indices, need not
differ.

The weight of beam b for (t, l, f) before normalization is

  w(b) = sum over the nonzero coefficients c(b, p) of layer l of
  c(b, p) x exp(j 2 pi f n(l, m) / N3) x exp(j 2 pi t d(q) / N4)

computed in the fixed-point steps below. Every rounding is stated, so that the
reference model and the RTL agree bit for bit. ``>>>`` is an arithmetic shift,
and ``round_shift(x, s)`` is ``(x + 2^(s-1)) >>> s``.

Report format
~~~~~~~~~~~~~

A report is a packet on ``rpt_tdata`` that ends with ``rpt_tlast``. Its beats
are, in order:

#. one header beat,
#. one beat of delay basis indices,
#. one bitmap beat for each layer,
#. the codes of each layer, sixteen 8-bit codes a beat, each layer starting a
   new beat (ceil(K(l) / 16) beats for layer l).

A report therefore has 2 + L + sum of ceil(K(l) / 16) beats, at most 15.

Header beat:

===========  ==================================================================
Bits         Field
===========  ==================================================================
2:0          layer count L
7:3          reserved
15:8         report tag, returned in ``wgt_tuser`` with every beat of the report
16+8l +: 8   K(l), nonzero coefficient count of layer l (l = 0 to 3)
50:48        Doppler basis index d(0)
53:51        Doppler basis index d(1)
63:54        reserved
64+16l +: 7  strongest coefficient of layer l, as a bitmap position (0 to 95)
71+16l       reserved
72+16l +: 4  reference amplitude code of the weaker polarization of layer l
76+16l +: 4  reserved
===========  ==================================================================

Delay basis beat: n(l, m) is at bits ``24 l + 6 m +: 6``. Bits 127:96 are
reserved.

Bitmap beat of layer l: bit i (0 to 95) is set when the coefficient of beam
``b = i / 8`` and basis pair ``p = i % 8`` is nonzero. Bits 127:96 are
reserved. The coefficients of a layer are numbered in bitmap order, entry 0
being the lowest set bit, so that the entries of one beam are consecutive.

Code: bits 2:0 are the differential amplitude a, bits 6:3 the phase code k
(16-PSK) and bit 7 is spare. Code c of a beat is at bits ``8 c +: 8``. The
codes of layer l follow its entries in order. Codes past K(l) in the last beat
of a layer are ignored.

Fields of layers at or above L, and reserved bits, are ignored.

Malformed reports
~~~~~~~~~~~~~~~~~

A report is malformed when any of these hold, for a layer l below L:

* L is 0 or above 4,
* K(l) is 0 or above 48, or the sum of K(l) is above 96,
* the bitmap of layer l does not hold exactly K(l) set bits,
* the strongest position is above 95, or its bitmap bit is clear,
* the reference amplitude code is 0,
* a delay basis index n(l, m) is N3 or more, N3 being the value that the
  report takes (see Configuration),
* ``rpt_tlast`` comes on another beat than the last one that the header
  implies.

Every report, good or malformed, ends at the beat that carries
``rpt_tlast``, and the beat after it is the next header, whatever length its
header implies. A malformed report is dropped whole. When ``rpt_tlast`` comes early, the beat
after it is the next header. When it comes late, every beat up to and
including it is taken and dropped. A dropped report gives no weights, bumps
the dropped-report counter and sets the ``DROP`` interrupt status bit. The
check is made before any of its coefficients reach the banks, so a dropped
report never disturbs a report that is being computed.

Dequantization
~~~~~~~~~~~~~~

Each entry of layer l, at bitmap position i with code (a, k), becomes a
coefficient c = (cI, cQ) of two 16-bit signed numbers (Q1.15):

* At the strongest position s(l): cI = 32767, cQ = 0. Its code is ignored.
* Otherwise: the polarization of beam i / 8 is (i / 8) / 6. The reference
  amplitude code r is 15 when this polarization is that of the strongest
  coefficient, else the header's code for layer l. With
  ``e = (15 - r) + 2 (7 - a)`` (0 to 28 quarter octaves):

  - ``amp = AMP[e % 4] >> (e / 4)``
  - ``cI = round_shift(amp x C16[k], 15)``
  - ``cQ = round_shift(amp x C16[(k + 12) % 16], 15)``

  AMP is (32767, 27554, 23170, 19483), that is round(32767 x 2^(-j/4)), and
  C16[k] = round(32767 cos(2 pi k / 16)). The second index gives sin(2 pi k / 16).

Rotation
~~~~~~~~

Angles are in units of 1/1024 of a turn (10 bits).

* Delay: for layer l and basis m at subband f, ``r(m) = (f x n(l, m)) mod N3``
  (kept exactly by an accumulator that adds n(l, m) each subband and subtracts
  N3 on overflow), and ``theta_d(m) = ((r(m) x RECIP[N3] + 2^15) >> 16) mod 1024``
  with ``RECIP[N3] = round(2^26 / N3)``.
* Doppler: ``theta_t(q) = ((t x d(q)) mod N4) x (1024 / N4)``.
* Basis pair p = 2m + q: ``theta(p) = (theta_d(m) + theta_t(q)) mod 1024``.

In the metal revision the Doppler angle is subtracted instead,
``theta(p) = (theta_d(m) - theta_t(q)) mod 1024``, as given under Revisions.

The rotation (rc, rs) comes from a quarter-wave table
``SQ[i] = round(32767 sin(2 pi i / 1024))``, i = 0 to 256. With quadrant
``h = theta >> 8`` and ``i = theta % 256``:

===  ==============  ==============
h    rc              rs
===  ==============  ==============
0    SQ[256 - i]     SQ[i]
1    -SQ[i]          SQ[256 - i]
2    -SQ[256 - i]    -SQ[i]
3    SQ[i]           -SQ[256 - i]
===  ==============  ==============

The product is ``PI = round_shift(cI rc - cQ rs, 4)`` and
``PQ = round_shift(cI rs + cQ rc, 4)``, both within 27-bit signed range.

Accumulation
~~~~~~~~~~~~

``W(b) = (sum of PI, sum of PQ)`` over the entries of beam b in the layer, for
each (t, f). A beam holds at most eight entries, so each sum fits 30-bit
signed. A beam with no entry has W(b) = 0.

Normalization
~~~~~~~~~~~~~

Each column of twelve W(b) (24 signed 30-bit numbers x) is scaled to unit norm
in block floating point:

#. ``g = OR over all x of (x < 0 ? ~x : x)``, a 29-bit value. P is the
   position of its highest set bit, or 0 when g is 0. The shift is
   ``sh = 28 - P``.
#. ``y = (x << sh) >>> 14`` for each x, a 16-bit signed number.
#. ``E = sum of y^2`` over all 24 values (at most 35 bits).
#. When E is 0, the column is a zero column: its twelve weights are 0 and its
   ``wgt_tuser`` zero flag is set. The zero-column counter is bumped and the
   ``ZERO`` interrupt status bit is set. This happens only when every x is 0.
   No code dequantizes to the strongest coefficient's 32767, so other entries
   of the strongest beam must cancel it. For example, with N3 = 38,
   n(l, 0) = 0, n(l, 1) = 19 and d(0), d(1) multiples of N4, a layer whose only
   entries are the strongest at p = 0 and the codes (a, k) = (4, 6), (4, 2) and
   (5, 0) at p = 1, 2 and 3 of the same beam gives a zero column in every odd
   subband.
#. Otherwise, with k the largest integer for which ``E << 2k`` stays below
   2^36, ``En = E << 2k`` and ``mn = En >> 20`` (16 bits, 2^14 to 2^16 - 1).
#. ``y0 = RSQ[mn >> 8]`` with ``RSQ[j] = round(2^15 / sqrt((j + 0.5) / 256))``
   for j = 64 to 255.
#. One Newton step: ``u2 = (y0 x y0) >> 15``, ``v = (mn x u2) >> 16``,
   ``y1 = (y0 x (3 x 2^15 - v)) >> 16``. Over every mantissa, y0 lies in
   32,800 to 65,281, u2 in 32,832 to 130,053 (17 bits), ``3 x 2^15 - v`` in
   65,285 to 65,791 (17 bits) and y1 in 32,768 to 65,535 (16 bits unsigned).
#. Each weight is ``round_shift(y x y1, 18 - k)``, saturated to -32767 to
   32767.

A column with a single coefficient at f = 0 and t = 0 gives +1.0, which
saturates to 32767.

Egress order and format
~~~~~~~~~~~~~~~~~~~~~~~

Weights leave in the order report, then t, then f, then l, three beats a
column. Beat j (0 to 2) of a column carries beams 4j to 4j + 3. Beam 4j + e is
in bits ``32 e +: 32``, with I in the low 16 bits and Q in the high 16 bits.

==============  ===============================================
``wgt_tuser``   Field
==============  ===============================================
7:0             report tag
10:8            time instance t
12:11           layer l
13              zero column
15:14           beat j within the column
==============  ===============================================

``wgt_tlast`` is set on the last beat of a report (t = N4 - 1, f = N3 - 1,
l = L - 1, j = 2).

Configuration
~~~~~~~~~~~~~

N3 and N4 are written over APB and shared by every report of the cell group.
Each report uses one configuration, the one that the core holds in the cycle
in which its header beat is accepted. The report carries that copy to every
unit that needs it (the sequencer, the phase generator and the instance
descriptors), and no unit reads the live configuration. A change therefore
takes effect from the next report whose header is accepted after the core
receives it.

Scheduling and throughput
-------------------------

Compute order
~~~~~~~~~~~~~

The core computes report, then t, then l, then f. Each column is one (t, l, f)
and takes T(l) cycles, the same for every column of a layer:

  ``S(l) = ceil(K(l) / LANES)``, ``R(l)`` = the largest entry count of any
  beam of layer l, ``T(l) = max(3, S(l), R(l))``.

Dealing
~~~~~~~

Entry j of layer l goes to lane ``j / S(l)``, as word ``j % S(l)`` of that
lane's list for the layer, and is issued in cycle ``j mod T(l)`` of every
column of the layer. The entries of a beam are consecutive and at most
T(l) in number, so they fall in distinct cycles, and each accumulator takes at
most one product a cycle, with no stall and no signal back from the
accumulators to the lanes. Within a lane the words are issued in distinct
cycles because S(l) is at most T(l).

A layer with K(l) of 29 or more has S(l) >= 8 >= R(l) and runs at the
collision-free rate. Below that, a beam holding more than S(l) entries sets
the column time, which no schedule can beat, since that beam's accumulator
takes one product a cycle.

A lane holds at most S(l) words of layer l, so at most
``floor((96 + 4 (LANES - 1)) / LANES)`` words a report: 27 at four lanes, within
a 32-word bank, 22 at five and 34 at three (which would need two macros a bank
half).

Rates
~~~~~

The collision-free column time is ``max(3, ceil(K(l) / LANES))``. A report
takes ``N4 x N3 x sum of T(l)`` cycles of compute. With reports back to back
(the next one received before the current one ends) and ``wgt_tready`` held
high, there is no idle cycle between columns, layers, instances or reports,
except where an instance must wait for an output buffer region (see Memories).
The largest report (K = 45, 45, 3, 3, N3 = 38, N4 = 8) takes
38 x 8 x (12 + 12 + 3 + 3) = 9,120 cycles, or 8.2 us.

The sustained rate of 90% of the collision-free rate holds for the
testbench's mix (N3 = 19, N4 = 8), in which every instance takes one output
macro. An instance that needs a pair waits while the other pair drains, and a
one-macro instance holds half of this one, so reports that alternate between
four layers and one layer at N3 = 38 and N4 = 1 run at about 60% of the
collision-free rate.

Egress sends three beats a column and at most one beat a cycle, so it keeps up
with three-cycle columns.

Memories
--------

============  ===================  =====  ================================================
Group         Macro                Count  Use
============  ===================  =====  ================================================
Coefficients  ``fakeram_32x46``    8      lane n uses banks 2n and 2n + 1, one filled by
                                          ingest while the other is read, swapped per report
Output        ``fakeram_256x128``  4      one instance per macro up to 256 words, two
                                          macros (a pair, 0 and 1 or 2 and 3) up to 456
============  ===================  =====  ================================================

Coefficient word (46 bits): cI in 15:0, cQ in 31:16, beam in 35:32, basis pair
in 38:36, layer in 40:39, bits 45:41 zero. Lane n's words for layer l start at
``sum over l' < l of S(l')``. A word is issued only when its entry exists
(``n S(l) + word < K(l)``).

Output word (128 bits): one beat as it leaves, in the format above. The
normalizer writes the column (t, l, f) beat j at offset
``(f L + l) x 3 + j`` of the instance's region, so that egress reads each
region in address order. Offsets from 256 on lie in the second macro of the
pair.

The sequencer asks for a region before it starts an instance, one macro when
``3 N3 L`` is at most 256 and a pair otherwise, and waits while none is free.
Egress frees a region when it has sent its last beat. Each region carries a
descriptor (report tag, N3, L, t, last-instance flag), and egress takes its
loop bounds, ``wgt_tuser`` and ``wgt_tlast`` from it.

Both macros are single-port. Their read data is registered before any
arithmetic. Each macro's clock passes through its own clock gate, enabled only
for an access. Their Liberty is typical only (clock to output 218 ps, setup
50 ps), so their timing carries a 10% derate and every figure resting on it is
an estimate.

Clocks, resets and modes
------------------------

=============  ======  =================  ========  ============================
Clock          Port    func               shift     Domain
=============  ======  =================  ========  ============================
``core_clk``   clk     900 ps             10 ns     datapath, macros, both streams
``apb_clk``    pclk    5 ns               10 ns     APB slave and registers
=============  ======  =================  ========  ============================

The two clocks are asynchronous in every mode. In mode ``func``, scan_en and
scan_mode are 0. In mode ``shift``, scan_mode is 1 and both clock ports run at
100 MHz; scan_en is 1 while the chains shift and 0 for a capture edge, and
sign-off times its change against both clocks at the 10 ns period.

Crossings
~~~~~~~~~

Configuration crosses from APB to the core, and status from the core to APB,
through four-phase request and acknowledge handshakes. The sender loads a held
data register and raises its request. The receiver synchronizes the request
through two flip-flops, takes the data when the synchronized request is high
and its acknowledge low, and raises the acknowledge. The sender drops the
request when the synchronized acknowledge is high, and the receiver drops the
acknowledge when the request has fallen. The data is stable from two receiver
cycles before it is taken until the next transfer starts. Each sender starts a
new transfer as soon as the previous one has returned to zero, so the core
always converges on the APB registers and APB on the core's status. A round
trip takes at most six cycles of each clock (35.4 ns at the nominal periods).
A CONFIG value reaches the core at most 5 ``pclk`` and 9 ``clk`` cycles after
its write completes (33.1 ns), and the status that an APB read returns is at
most 9 ``pclk`` and 6 ``clk`` cycles old at the read's first access cycle
(50.4 ns).

Each domain's reset clears the request of the handshake that it sends. Only a
rising request carries data, so this starts no transfer. A receiver's
acknowledge follows the synchronized request even in reset, so the sender is
never left waiting, and a receiver in reset takes nothing.

Resets
~~~~~~

``rst_n`` resets the core and ``presetn`` the APB side. Each passes through a
two-stage reset synchronizer that asserts and releases on edges of its clock:
the raw reset reaches only the first stage, so no register behind it sees the
reset change asynchronously, and the clock must run while the reset is low.
The rest of each domain uses the synchronized reset as a synchronous reset,
through one distribution register per unit. Every clock gate is enabled while
its unit is in reset, so that gated registers see the reset.

The handshake outputs ``rpt_tready``, ``wgt_tvalid`` and ``apb_pready`` come
straight from registers, with no gate after them. Each of those registers is
cleared by the synchronizer output directly, one edge ahead of the
distribution register, so it falls on the same edge at which the logic behind
it enters reset. A transfer therefore completes only on an edge at which the
logic that takes or offers it is out of reset, and no port accepts or offers a
transfer while the logic behind it is in reset.

Counting edges of the domain's clock from the first that samples the reset
low: the first stage falls on edge 1, the synchronizer output on edge 2, the
handshake output register and the distribution register on edge 3, and the
other registers on edge 4. Transfers on edges 1 to 3 are ordinary transfers
into or out of logic that is still running; what the reset then does with
them is in the interface specification. Release takes the same path: the
first edge at which the domain acts again is edge 4 after the first edge that
samples the reset high, so a handshake output register can rise on that edge
at the earliest.

Each reset must be held for at least four cycles of its own clock: two for the
synchronizer (an asynchronous edge may be missed by the first sample), one
for the distribution register and one for the registers.

The reset must also outlast the handshake request that it clears on edge 4.
If the receiver sampled that request before it fell, its acknowledge still
rises, up to two receiver cycles after edge 4, and reaches the sender's
synchronizer output two sender edges later. The sender raises its next
request on edge 4 after the release at the earliest. If the stale
acknowledge arrives after that request, the sender takes it as the answer to
the new request, and the handshake then carries two requests until a later
reset clears it. Words then cross up to three times as often, some of them
less than 0.1 ns after they are loaded, although the timing of the crossing
rests on data that is held stable. With a reset sampled low on N edges, the
next request rises on edge N + 4, so the stale acknowledge must reach the
synchronizer output by edge N + 3. For a sender period T_s and a receiver
period T_r that gives N >= floor(2 T_r / T_s) + 3.

===========  ==================  ===========  =================================  ===================================
Reset        Request it clears   Answered by  Bound on N                         Minimum length
===========  ==================  ===========  =================================  ===================================
``rst_n``    status              APB side     floor(2 T_pclk / T_clk) + 3 clk    4 clk, 3 pclk and floor(2 T_pclk /
                                              (14 clk at the nominal periods)    T_clk) + 3 clk cycles (17 clk at
                                                                                 the nominal periods)
``presetn``  configuration       core         floor(2 T_clk / T_pclk) + 3 pclk   4 pclk and floor(2 T_clk / T_pclk)
                                              (3 pclk at the nominal periods)    + 3 pclk cycles (4 pclk at the
                                                                                 nominal periods)
===========  ==================  ===========  =================================  ===================================

Either clock may run below its rated frequency, at any ratio, with these
lengths.

For ``rst_n``, a status request cut on clk edge 4 is acknowledged up to 10 ns
later and seen by the core 1.8 ns after that, on clk edge 17 at the latest, so
at least 14 clk cycles are needed. At the nominal periods the three ``pclk``
cycles (15 ns, 17 ``clk`` cycles) are the longest of the three lengths. For
``presetn``, the core acknowledges a cut configuration request within 1.8 ns,
and the APB synchronizer output shows it on pclk edge 6 at the latest, so at
the nominal periods the four cycles of the synchronizer path already cover
it; once the ``clk`` period reaches the ``pclk`` period, the bound
floor(2 T_clk / T_pclk) + 3 is the longer (7 ``pclk`` cycles at ``clk``
100 MHz and ``pclk`` 200 MHz). The lengths apply in mode
``func``. The interface specification gives what each reset alone does at
the ports.

After either reset the configuration is sent again by the running handshake.
The core holds no configuration after ``rst_n`` and keeps ``rpt_tready`` low
until it has received one.

Scan
~~~~

Every register is a scan flip-flop except the first stage of each reset
synchronizer and clock-domain synchronizer. Flip-flops have no asynchronous
reset. Ten chains are stitched in clock-tree order: chains 0 to 8 on ``core_clk``,
balanced, and chain 9 on ``apb_clk``. No chain crosses a clock domain or ends
on a synchronizer stage. In scan mode each reset synchronizer's output is taken
from its reset pin, and each clock gate's test enable is ``scan_en``.

Sizes and margins
-----------------

Size
~~~~

LANES is 4. Three lanes miss the 9,120-cycle largest report (a lane then holds
up to 34 words, so each half of the double buffer takes two macros, 16 in
all), and five lanes add a fifth of the lane logic for a column time that the
three-cycle egress bound already limits. The block was planned at about
48,000 synthesized cells. The first full-size synthesis gave about twice
that, mostly in the normalizer, the ingest decoder and the accumulators:

==================  =======  ==========  ========  ==========
Unit                Plan     Synthesis   Placed    After CTS
==================  =======  ==========  ========  ==========
``rpt_ingest``      8,500    16,745      15,736    16,112
``rot_lane`` x 4    20,000   30,907      29,499    29,500
``beam_acc`` x 12   5,000    14,460      14,181    14,192
``col_norm``        8,000    29,905      28,448    28,772
``out_buffer``      macros   4,081       4,104     4,185
``phase_gen``       1,500    3,681       3,483     3,486
``wgt_egress``      1,500    1,667       1,455     1,471
``seq_ctrl``        1,000    2,210       2,074     2,113
``apb_regs``        2,000    852         813       819
Top level           -        21          1,346     11,602
Total               48,000   104,529     101,139   112,252
==================  =======  ==========  ========  ==========

The plan's ingest figure includes the scatter crossbar. Counts include the
twelve macros and leave out taps and end caps (5,509). At the top level,
placement adds port and repair buffers, and the clock tree and hold repair
add about 8,600 hold buffers and the clock buffers. The figures are from the
run recorded in runs/ as r2 (synthesis, 3_place and 4_cts databases).

The normalizer holds eight squarers and eight scaling multipliers, each
pipelined in two stages for 900 ps, with their operand and delay registers;
the accumulators keep a running and a snapshot sum of 30-bit I and Q for
each of twelve beams (1,504 flip-flops); the ingest decoder has the prefix-sum
network, four select units and dequantizers, and the banks' write registers.
Each of these is what the function and the clock need, so the size stands and
the limits allow it (planned cells 100,000, synthesis at most 1.5 times that).

Timing
~~~~~~

At SS (0.63 V, 100 C), after 27 ps of uncertainty, a scan flip-flop's clock to
output (up to 94 ps) and setup (up to 25 ps), the clock derate and the 5%
logic derate, about 690 ps of logic fit a core stage and about 600 ps a
clock-gate enable path. The fixed one-cycle loops are the accumulator (a
four-way lane select and a 30-bit complex add) and the delay phase
accumulators (a 6-bit add and compare). Everything else is pipelined to that
depth, the 16 x 16 multipliers over two stages.

Floorplan
~~~~~~~~~

The die is a 1.4 : 1 rectangle, long east to west, sized for 48% utilization
at the floorplan, with the coefficient banks on the north and south edges
beside their lanes and the output macros upright in the east region. Reports
enter on the west edge, weights leave on the east, and APB, scan, clock and
reset pins sit on the south edge. *pcr_engine floorplan and power grid* derives
the sizes and describes the macros, pins, reserved M7 tracks and power grid.

Revisions
---------

Releases 1.3 to 1.5 come in two revisions with the same cells in the same
places. The base revision has the function given above and is what make
builds from the frozen RTL. The metal revision is the base changed by a metal-only ECO.
The gates that it needs are taken from the spare cells of the base, and only
wiring on M1 to M5 differs. It changes two things:

================  ======================================  ======================================
Item              Base revision                           Metal revision
================  ======================================  ======================================
Basis-pair angle  ``(theta_d(m) + theta_t(q)) mod 1024``  ``(theta_d(m) - theta_t(q)) mod 1024``
ID register       0x50435201                              0x50435202
================  ======================================  ======================================

In the metal revision the Doppler factor of the weight is
``exp(-j 2 pi t d(q) / N4)``. The phase generator negates the Doppler angle,
which it keeps in eighths of a turn, on its way into the register that delays
it to the column of the delay angle, so the changed gates lie between two
registers. The two revisions give the same weights when N4 is 1 or 2, because
theta_t(q) is then 0 or 512. Read ID to tell them apart.

The RTL, reference model and testbench of the metal revision are those of the
base with the patch in ``eco/`` applied, and its case files, generated by the
patched model, are kept in ``tests/cases/eco``. ``make eco-source`` applies the patch
to a copy in ``build/eco/src``, runs the patched model's tests and fails when
the case files differ from what the patched model generates.
