Cells, power and clock of r7
============================

Written by ``flow/report/cell_table.py`` (``make cell-table TABLE_RUN=r7``) from the run's databases and sign-off output.

Cells of the final database (``6_final.odb``) by class, with their area and sign-off power.

=========================  =======  ==========  ==========
class                      cells    area (um2)  power (mW)
=========================  =======  ==========  ==========
logic                      85,320   9,391.4     16.70
flops                      11,537   4,204.8     11.56
clock buffers              1,551    361.8       9.14
clock dummy loads          976      92.4        0.35
clock pads                 1,110    113.3       3.12
clock gates                116      31.0        0.18
hold buffers               8,782    640.2       0.70
fanout and repair buffers  5,506    524.6       4.70
taps and end caps          5,509    160.6       0.00
standard cells             120,407  15,520.1    46.45
macros                     12       6,162.7     55.63
fill, not placed cells     145,965  17,127.3    0.00
=========================  =======  ==========  ==========

A clock net is any net that is reached from ``clk`` or ``pclk`` through buffers, inverters and the clock input of ICG cells. A buffer or inverter whose input is on a clock net is a clock pad when it is named ``clkpad_*``, a clock dummy load when its output drives nothing, and a clock buffer otherwise. The ICG cells are the clock gates, and the other sequential cells are the flops. Off the clock nets, a buffer or inverter named ``hold<N>`` is a hold buffer, one with a synthesis name (``_<N>_``) is logic, and any other is a fanout and repair buffer. Logic also holds the tie cells. Taps and end caps are the well-tap cells inside the rows and at their ends. Filler and decap cells are fill, which is listed but not counted as placed cells. Power is the sign-off instance power, with the memory figures below added to the macros.

The fanout and repair buffers by name are: ``place`` 3,752, ``fanout`` 1,016, ``output`` 172, ``input`` 160, ``wire`` 150, ``load_slew`` 140, ``rebuffer`` 100, ``scan_out_buffer_`` 10, ``clone`` 6. Sign-off counts 114,898 placed cells of 15,359.4 um2 and 6,162.7 um2 of macros, leaving out taps and end caps. The table gives 114,898 cells of 15,359.4 um2 on the same terms.

Hold buffers by the pin at the end of their chain, as buffers and, in parentheses, chains.

============================  =============  ===========  =========  =============  =========  =====
database                      SI             macro input  D          other          mixed      total
============================  =============  ===========  =========  =============  =========  =====
after the tree (4_cts)        5,511 (4,427)  243 (243)    287 (190)  1,354 (950)    791 (522)  8,186
after global route (5_1_grt)  5,934 (4,635)  242 (242)    287 (190)  1,452 (1,021)  867 (529)  8,782
final (6_final)               5,934 (4,635)  242 (242)    287 (190)  1,452 (1,021)  867 (529)  8,782
============================  =============  ===========  =========  =============  =========  =====

A chain is a run of hold buffers, each driving the next, and it is counted at its first buffer. Each buffer is counted under the pins that its chain ends at: a scan input (SI), a memory input, a flop data input (D), or any other pin. A buffer whose chain reaches pins of more than one of these kinds is counted as mixed.
In the final database, the other pins that chains reach, mixed ones included, are of these kinds: logic input (2,319 buffers).
The mixed buffers reach SI and other (866), D and other (1).

Sign-off power by group at the sign-off workload.

=============  =========  =============  ===============
group          here (mW)  sign-off (mW)  difference (mW)
=============  =========  =============  ===============
total          102.08     102.08         +0.000
clock network  12.79      12.79          +0.000
registers      11.56      11.56          +0.000
logic          22.09      22.09          +0.000
memories       55.63      55.63          +0.000
=============  =========  =============  ===============

The total is the sum over every instance of the sign-off power table (``power/instances.tsv``), with 2 mW on each ``fakeram_32x46`` and 6 mW on each ``fakeram_256x128``, as sign-off adds them. The clock network and the registers are the cells that sign-off's own output lists under those groups (``power/clocks.log``), the macros are memories, and the rest is logic.
Sign-off's clock network holds exactly the cells of the four clock classes of the cell table.

``core_clk`` insertion delay from the ``clk`` port at the slow corner without derate, on ``6_final.spef``.

======================  ================  ================
segment                 latest sink (ps)  median sink (ps)
======================  ================  ================
port to first buffer    32.3              33.0
trunk                   191.5             221.0
pads                    0.0               79.3
gate                    22.4              0.0
buffers below the gate  128.8             0.0
leaf                    30.6              26.8
insertion               405.6             360.1
cells on the path       11                10
======================  ================  ================

Each cell on the path takes its own delay and that of the wire after it. The port segment holds the driving cell that the SDC sets on the port and the wire to the first buffer. The trunk holds the buffers above the first clock gate, or above the leaf buffer on a path without a gate, and the buffers below the gate are those between the gate and the leaf buffer. The leaf is the last buffer before the sink. A gate that drives its sink directly keeps that wire. The pads are the ``clkpad_*`` buffers wherever they stand. The latest sink is ``u_norm/wr_region[0]$_DFF_P_/CLK`` and the median sink ``u_out/zero_flags_q[1][9]$_DFFE_PP_/CLK``.

``core_clk`` arrival over its register and memory clock pins, as above.

=============================  =====
figure                         ps
=============================  =====
earliest                       334.6
1st percentile                 337.0
mean                           360.4
99th percentile                386.1
latest                         405.6
spread                         71.0
1st to 99th percentile spread  49.0
=============================  =====

The sinks are the 11,432 pins that ``make check-db`` measures: the clock pins that ``all_registers -clock core_clk`` returns and the memory clock pins on ``core_clk``. The percentile spread leaves out the 114 earliest and the 114 latest sinks.
