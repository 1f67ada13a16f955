Cells, power and clock of r13
=============================

Written by ``flow/report/cell_table.py`` (``make cell-table TABLE_RUN=r13``) from the run's databases and sign-off output.

Cells of the final database (``6_final.odb``) by class, with their area and sign-off power.

==========================  =======  ==========  ==========
class                       cells    area (um2)  power (mW)
==========================  =======  ==========  ==========
logic                       85,463   9,408.3     16.72
flops                       11,537   4,204.8     11.63
clock buffers               1,552    362.1       8.73
clock dummy loads           0        0.0         0.00
clock pads                  1,007    104.3       2.63
clock gates                 116      31.0        0.12
hold buffers                2,150    156.7       0.25
fanout and repair buffers   5,916    575.8       4.92
taps and end caps           5,509    160.6       0.00
spare cells and their ties  1,458    154.7       0.00
standard cells              114,708  15,158.3    45.00
macros                      12       6,162.7     55.52
fill, not placed cells      145,884  17,489.1    0.00
==========================  =======  ==========  ==========

A clock net is any net that is reached from ``clk`` or ``pclk`` through buffers, inverters and the clock input of ICG cells. A buffer or inverter whose input is on a clock net is a clock pad when it is named ``clkpad_*``, a clock dummy load when its output drives nothing, and a clock buffer otherwise. The ICG cells are the clock gates, and the other sequential cells are the flops. Off the clock nets, a buffer or inverter named ``hold<N>`` is a hold buffer, one with a synthesis name (``_<N>_``) is logic, and any other is a fanout and repair buffer. Logic also holds the tie cells. Taps and end caps are the well-tap cells inside the rows and at their ends. Filler and decap cells are fill, which is listed but not counted as placed cells. Power is the sign-off instance power, with the memory figures below added to the macros.

The fanout and repair buffers by name are: ``place`` 3,905, ``fanout`` 1,007, ``wire`` 269, ``output`` 172, ``input`` 160, ``load_slew`` 144, ``rebuffer`` 88, ``scan_tap_7_`` 21, ``scan_tap_4_`` 19, ``scan_tap_8_`` 17, ``scan_tap_6_`` 16, ``scan_tap_1_`` 15, ``scan_tap_5_`` 11, ``scan_out_buffer_`` 10, ``scan_tap_0_`` 9, ``scan_out_tap_`` 9, ``scan_tap_3_`` 8, ``scan_tap_2_`` 7, ``scan_out_repeater_7_`` 3, ``scan_in_repeater_8_`` 3, ``scan_out_repeater_8_`` 3, ``scan_out_repeater_3_`` 2, ``scan_out_repeater_4_`` 2, ``scan_in_repeater_5_`` 2, ``scan_out_repeater_6_`` 2, ``scan_in_repeater_0_`` 1, ``scan_out_repeater_0_`` 1, ``scan_in_repeater_1_`` 1, ``scan_out_repeater_1_`` 1, ``scan_in_repeater_2_`` 1, ``scan_out_repeater_2_`` 1, ``scan_in_repeater_3_`` 1, ``scan_in_repeater_4_`` 1, ``scan_out_repeater_5_`` 1, ``scan_in_repeater_6_`` 1, ``scan_in_repeater_7_`` 1, ``clone`` 1. Sign-off counts 109,199 placed cells of 14,997.7 um2 and 6,162.7 um2 of macros, leaving out taps and end caps. The table gives 109,199 cells of 14,997.7 um2 on the same terms.

Hold buffers by the pin at the end of their chain, as buffers and, in parentheses, chains.

============================  =========  ===========  =========  =============  =======  =====
database                      SI         macro input  D          other          mixed    total
============================  =========  ===========  =========  =============  =======  =====
after the tree (4_cts)        127 (119)  241 (241)    211 (211)  1,251 (878)    15 (10)  1,845
after global route (5_1_grt)  162 (152)  241 (241)    238 (238)  1,492 (1,031)  17 (11)  2,150
final (6_final)               162 (152)  241 (241)    238 (238)  1,492 (1,031)  17 (11)  2,150
============================  =========  ===========  =========  =============  =======  =====

A chain is a run of hold buffers, each driving the next, and it is counted at its first buffer. Each buffer is counted under the pins that its chain ends at: a scan input (SI), a memory input, a flop data input (D), or any other pin. A buffer whose chain reaches pins of more than one of these kinds is counted as mixed.
In the final database, the other pins that chains reach, mixed ones included, are of these kinds: logic input (1,509 buffers).
The mixed buffers reach SI and other (17).

Sign-off power by group at the sign-off workload.

=============  =========  =============  ===============
group          here (mW)  sign-off (mW)  difference (mW)
=============  =========  =============  ===============
total          100.52     100.52         -0.000
clock network  11.48      11.48          +0.000
registers      11.63      11.63          +0.000
logic          21.89      21.89          +0.000
memories       55.52      55.52          +0.000
=============  =========  =============  ===============

The total is the sum over every instance of the sign-off power table (``power/instances.tsv``), with 2 mW on each ``fakeram_32x46`` and 6 mW on each ``fakeram_256x128``, as sign-off adds them. The clock network and the registers are the cells that sign-off's own output lists under those groups (``power/clocks.log``), the macros are memories, and the rest is logic.
Sign-off's clock network holds exactly the cells of the four clock classes of the cell table.

``core_clk`` insertion delay from the ``clk`` port at the slow corner without derate, on ``6_final.spef``.

======================  ================  ================
segment                 latest sink (ps)  median sink (ps)
======================  ================  ================
port to first buffer    30.5              31.1
trunk                   185.1             192.8
pads                    0.0               27.4
gate                    22.0              19.1
buffers below the gate  114.9             34.6
leaf                    33.4              38.1
insertion               385.9             343.0
cells on the path       10                9
======================  ================  ================

Each cell on the path takes its own delay and that of the wire after it. The port segment holds the driving cell that the SDC sets on the port and the wire to the first buffer. The trunk holds the buffers above the first clock gate, or above the leaf buffer on a path without a gate, and the buffers below the gate are those between the gate and the leaf buffer. The leaf is the last buffer before the sink. A gate that drives its sink directly keeps that wire. The pads are the ``clkpad_*`` buffers wherever they stand. The latest sink is ``u_norm/product_q[302]$_DFF_P_/CLK`` and the median sink ``u_ingest/g_code_layer[1].g_code_row[0].codes_q[89]$_DFF_P_/CLK``.

``core_clk`` arrival over its register and memory clock pins, as above.

=============================  =====
figure                         ps
=============================  =====
earliest                       314.1
1st percentile                 323.8
mean                           343.4
99th percentile                365.3
latest                         385.9
spread                         71.9
1st to 99th percentile spread  41.5
=============================  =====

The sinks are the 11,432 pins that ``make check-db`` measures: the clock pins that ``all_registers -clock core_clk`` returns and the memory clock pins on ``core_clk``. The percentile spread leaves out the 114 earliest and the 114 latest sinks.
