Cells, power and clock of r12
=============================

Written by ``flow/report/cell_table.py`` (``make cell-table TABLE_RUN=r12``) from the run's databases and sign-off output.

Cells of the final database (``6_final.odb``) by class, with their area and sign-off power.

==========================  =======  ==========  ==========
class                       cells    area (um2)  power (mW)
==========================  =======  ==========  ==========
logic                       85,320   9,391.2     16.74
flops                       11,537   4,204.8     11.63
clock buffers               1,551    361.8       8.64
clock dummy loads           0        0.0         0.00
clock pads                  1,117    119.0       3.02
clock gates                 116      31.0        0.12
hold buffers                2,832    206.5       0.33
fanout and repair buffers   5,650    538.1       4.75
taps and end caps           5,509    160.6       0.00
spare cells and their ties  1,440    152.8       0.00
standard cells              115,072  15,165.8    45.22
macros                      12       6,162.7     55.62
fill, not placed cells      145,900  17,481.6    0.00
==========================  =======  ==========  ==========

A clock net is any net that is reached from ``clk`` or ``pclk`` through buffers, inverters and the clock input of ICG cells. A buffer or inverter whose input is on a clock net is a clock pad when it is named ``clkpad_*``, a clock dummy load when its output drives nothing, and a clock buffer otherwise. The ICG cells are the clock gates, and the other sequential cells are the flops. Off the clock nets, a buffer or inverter named ``hold<N>`` is a hold buffer, one with a synthesis name (``_<N>_``) is logic, and any other is a fanout and repair buffer. Logic also holds the tie cells. Taps and end caps are the well-tap cells inside the rows and at their ends. Filler and decap cells are fill, which is listed but not counted as placed cells. Power is the sign-off instance power, with the memory figures below added to the macros.

The fanout and repair buffers by name are: ``place`` 3,752, ``fanout`` 1,015, ``output`` 172, ``input`` 160, ``load_slew`` 136, ``rebuffer`` 113, ``wire`` 95, ``scan_tap_8_`` 32, ``scan_tap_4_`` 26, ``scan_tap_5_`` 21, ``scan_tap_2_`` 16, ``scan_tap_1_`` 14, ``scan_tap_7_`` 14, ``scan_tap_3_`` 13, ``scan_tap_6_`` 11, ``scan_out_buffer_`` 10, ``scan_out_tap_`` 9, ``clone`` 6, ``scan_tap_0_`` 5, ``scan_in_repeater_6_`` 3, ``scan_out_repeater_7_`` 3, ``scan_in_repeater_8_`` 3, ``scan_out_repeater_8_`` 3, ``scan_out_repeater_1_`` 2, ``scan_out_repeater_6_`` 2, ``scan_in_repeater_0_`` 1, ``scan_out_repeater_0_`` 1, ``scan_in_repeater_1_`` 1, ``scan_repeater_1_370_`` 1, ``scan_in_repeater_2_`` 1, ``scan_out_repeater_2_`` 1, ``scan_in_repeater_3_`` 1, ``scan_out_repeater_3_`` 1, ``scan_in_repeater_4_`` 1, ``scan_out_repeater_4_`` 1, ``scan_in_repeater_5_`` 1, ``scan_repeater_5_367_`` 1, ``scan_out_repeater_5_`` 1, ``scan_in_repeater_7_`` 1. Sign-off counts 109,563 placed cells of 15,005.2 um2 and 6,162.7 um2 of macros, leaving out taps and end caps. The table gives 109,563 cells of 15,005.2 um2 on the same terms.

Hold buffers by the pin at the end of their chain, as buffers and, in parentheses, chains.

============================  =========  ===========  =========  =============  =======  =====
database                      SI         macro input  D          other          mixed    total
============================  =========  ===========  =========  =============  =======  =====
after the tree (4_cts)        118 (112)  267 (267)    302 (282)  1,882 (1,313)  18 (15)  2,587
after global route (5_1_grt)  129 (123)  266 (266)    305 (285)  2,112 (1,418)  20 (17)  2,832
final (6_final)               129 (123)  266 (266)    305 (285)  2,112 (1,418)  20 (17)  2,832
============================  =========  ===========  =========  =============  =======  =====

A chain is a run of hold buffers, each driving the next, and it is counted at its first buffer. Each buffer is counted under the pins that its chain ends at: a scan input (SI), a memory input, a flop data input (D), or any other pin. A buffer whose chain reaches pins of more than one of these kinds is counted as mixed.
In the final database, the other pins that chains reach, mixed ones included, are of these kinds: logic input (2,132 buffers).
The mixed buffers reach SI and other (18), macro and other (1), D and other (1).

Sign-off power by group at the sign-off workload.

=============  =========  =============  ===============
group          here (mW)  sign-off (mW)  difference (mW)
=============  =========  =============  ===============
total          100.83     100.83         -0.000
clock network  11.77      11.77          +0.000
registers      11.63      11.63          +0.000
logic          21.82      21.82          +0.000
memories       55.62      55.62          +0.000
=============  =========  =============  ===============

The total is the sum over every instance of the sign-off power table (``power/instances.tsv``), with 2 mW on each ``fakeram_32x46`` and 6 mW on each ``fakeram_256x128``, as sign-off adds them. The clock network and the registers are the cells that sign-off's own output lists under those groups (``power/clocks.log``), the macros are memories, and the rest is logic.
Sign-off's clock network holds exactly the cells of the four clock classes of the cell table.

``core_clk`` insertion delay from the ``clk`` port at the slow corner without derate, on ``6_final.spef``.

======================  ================  ================
segment                 latest sink (ps)  median sink (ps)
======================  ================  ================
port to first buffer    28.2              28.4
trunk                   186.4             229.9
pads                    0.0               58.8
gate                    23.1              0.0
buffers below the gate  126.7             0.0
leaf                    29.7              28.0
insertion               394.1             345.1
cells on the path       11                9
======================  ================  ================

Each cell on the path takes its own delay and that of the wire after it. The port segment holds the driving cell that the SDC sets on the port and the wire to the first buffer. The trunk holds the buffers above the first clock gate, or above the leaf buffer on a path without a gate, and the buffers below the gate are those between the gate and the leaf buffer. The leaf is the last buffer before the sink. A gate that drives its sink directly keeps that wire. The pads are the ``clkpad_*`` buffers wherever they stand. The latest sink is ``u_norm/wr_region[0]$_DFF_P_/CLK`` and the median sink ``u_ingest/beat_data_q[87]$_DFF_P_/CLK``.

``core_clk`` arrival over its register and memory clock pins, as above.

=============================  =====
figure                         ps
=============================  =====
earliest                       320.0
1st percentile                 324.0
mean                           345.3
99th percentile                366.7
latest                         394.1
spread                         74.1
1st to 99th percentile spread  42.7
=============================  =====

The sinks are the 11,432 pins that ``make check-db`` measures: the clock pins that ``all_registers -clock core_clk`` returns and the memory clock pins on ``core_clk``. The percentile spread leaves out the 114 earliest and the 114 latest sinks.
