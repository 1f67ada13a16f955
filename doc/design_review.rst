Design review
=============

The plan was reviewed before design work by reviewers who had no part in it
and who were given only the requirements and the plan. Each finding below has
a failing case worked through the plan, and the table gives the fix that the
specification now carries and the test or run that covers it. Bench runs are
named by their plusargs (``test=collision``), flow runs by their make target.
``test=reset_core`` runs in sign-off's extra bench, with the macro clock
checks, and every other named run in the main bench.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Beam-interleaved dealing puts one beam twice in a slot. A K = 45
       layer with beams holding 8, 8, 8, 5, 4, 3, 3, 2, 2, 1, 1, 0 takes 14
       cycles a column instead of 12 (10,336 cycles for the largest report).
     - serious
     - Column-major dealing in bitmap order, entry j to lane j / S. With the
       issue rule of S2 below, no beam meets itself in a cycle.
     - ``test=collision`` (both profiles, column time checked);
       ``test=largest`` (9,120 cycles with the first profile)
   * - R2
     - Two fixed output banks and three-cycle columns make a rank-1 report
       (K = 12 over 12 beams, N3 = 19, N4 = 8) wait for the bank swap at every
       instance: 84% of the rate.
     - serious
     - Four output macros with their own address and enable, handed out per
       instance as regions of one macro (up to 256 words) or a pair.
     - ``test=workload`` with rank-1 small-K reports at N3 = 19, rate printed
       per report class
   * - R3
     - Three lanes need 34 words a lane (K = 47, 47, 1, 1), over 32. Five lanes
       with a five-deep slot need a 48-bit word.
     - serious
     - Column timing is held by the sequencer per layer, not in the word.
       The word keeps 46 bits at any lane count. Three lanes would need two
       macros a bank half, so four lanes were kept.
     - ``test=limits`` with a report at the depth bound (27 words a lane) and
       one-beam layers; the model's lane-load search
   * - R4
     - A slot length stored in the bank word arrives two cycles after the read
       that needs it.
     - serious
     - The sequencer computes each lane's read address from the layer's S, T
       and K, two cycles ahead of use. Nothing is read back from the word.
     - ``test=collision`` with a long slot followed by short ones
   * - R5
     - A two-entry skid buffer behind a two-cycle macro read gives at most two
       beats in three.
     - minor
     - Three-entry output queue with read credits.
     - ``test=backpressure``; ``test=largest`` and ``test=workload`` at
       three-cycle columns
   * - R6
     - A K = 1 layer at f = 0, t = 0 normalizes to +1.0, which wraps in 16
       bits. Two equal coefficients at delay indices 0 and 19 with N3 = 38
       cancel in every odd subband, so the column energy is zero.
     - serious
     - Saturation at +/-32767. A zero column gives zero weights, flagged in
       ``wgt_tuser`` and counted. K = 0 is malformed. The energy is taken in
       block floating point and normalized by leading zero pairs.
     - ``test=limits`` with both cases (the cancelling column as the
       specification's example), bit-exact against the model
   * - R7
     - ``rst_n`` falls mid-stream and ``rpt_tready`` stays high for three more
       edges. A gated register group never sees the synchronous reset.
     - serious
     - Every clock gate is enabled in reset, and each reset has a stated
       minimum length. The handshake output registers fall on the same edge
       at which the logic behind them enters reset (see S5, which replaced
       the first fix, an asynchronous gate on each output).
     - ``test=reset_core``, ``test=reset_apb``, ``test=reset_both``; the
       four-state simulation; gate-level runs from all ones
   * - R8
     - APB changes N3 and N4 during a report, and egress, one instance behind,
       uses the new bounds.
     - serious
     - Each output region carries a descriptor. Each report takes its
       configuration once, at its header (see S2 below).
     - ``test=cfgchange`` (N3 from 38 to 2 and from 1 to 38)
   * - R9
     - A core reset alone returns the core's configuration to defaults while
       APB still shows the written values.
     - serious
     - The configuration is sent continuously. The core holds none after its
       reset and keeps ``rpt_tready`` low until one lands. CORE_CONFIG shows
       what the core holds.
     - ``test=reset_core``, ``test=reset_both`` with non-default N3 and N4
   * - R10
     - The IR budget left out the macros' Liberty clock energy, and M7 alone
       gives at most 0.42 S a rail against 0.8 to 0.96 S needed.
     - serious
     - A clock gate on each macro clock, widened M5 straps, macros on the
       north and south edges, and an IR estimate at placement before the
       grid is fixed.
     - ``make place`` IR estimate recorded in runs; sign-off ``ir``
   * - R11
     - The stage budget ignored clock to output, setup and clock derate:
       about 690 ps remain, 600 ps for a clock-gate enable.
     - minor
     - Pipelines are cut to about 690 ps a stage.
     - placed timing at SS in runs
   * - R12
     - The output macros do not fit an east third of 62 um.
     - minor
     - Superseded by S3: the output macros stand upright in the east region.
     - floorplan script and ``flow/checks/check_floorplan.tcl`` in CI

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - Four layers with K = 24, three beams holding all eight basis pairs.
       With S = 6 every slot holds a beam twice and a column takes 12 cycles,
       where the fullest beam needs only 8.
     - serious
     - Column time T = max(3, S, R), R being the fullest beam's entry count.
       Entry j is issued in cycle j mod T, so a beam's consecutive entries
       never share a cycle.
     - ``test=collision`` (T = 8 checked)
   * - S2
     - A report starts with N3 = 38 and a new N3 = 19 lands a cycle later.
       The sequencer runs 38 subbands while the phase generator rotates by
       f n / 19.
     - serious
     - The configuration is captured once, when the header is accepted, and
       carried with the report. No unit reads the live copy.
     - ``test=cfgchange``, a CONFIG write in the first cycles after a header
   * - S3
     - The plan turns the SRAM macros by a quarter, which puts their fins
       across the standard cells' fins.
     - serious
     - Macros are placed R0, R180, MX or MY only. The east region was redrawn
       with upright output macros, and the channels and the IR estimate
       follow from it.
     - ``flow/checks/check_floorplan.tcl`` (orientation) in CI
   * - S4
     - The report tag had no source. After a dropped report a counting tag
       shifts every later report by one UE.
     - serious
     - The tag is a header field, returned unchanged in ``wgt_tuser``.
     - ``test=malformed`` (tags of the reports around a dropped one)
   * - S5
     - The reset synchronizer asserted at once and gated ``rpt_tready``,
       ``wgt_tvalid`` and ``apb_pready`` after their registers, so a reset
       alone could drop them inside the setup window of a neighbour that is
       still running.
     - serious
     - The synchronizer asserts and releases on clock edges, and the gates
       are gone. Each handshake output register is cleared by the
       synchronizer output, one edge ahead of the unit's distribution
       register, so it falls on the edge at which the logic behind it enters
       reset and no transfer completes into logic in reset. The minimum
       reset length counts both synchronizer stages.
     - ``test=reset_core``, ``test=reset_apb``, ``test=reset_both``
       (outputs fall on the third edge, every transfer up to it is an
       ordinary one); sign-off ``crossings`` (the raw reset reaches only the
       first stages)
   * - S6
     - A column that cancels exactly is known only to the normalizer; a
       descriptor with one set of fields per instance cannot carry its flag
       to ``wgt_tuser``.
     - serious
     - Already in the design: the output buffer keeps one zero flag per
       column beside the macros, written by the normalizer and read by
       egress for all three beats of the column.
     - ``test=limits``: 76 cancelling columns, 228 beats with the flag,
       bit-exact against the model

Found in verification
---------------------

The reset sweeps found the fault below. It shows only inside the design, so it
was measured in a simulation that watches the handshake registers of
``apb_regs``, which the bench itself must not reach.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - V1
     - ``rst_n`` held for its minimum of four ``clk`` cycles cuts a status
       request raised on ``clk`` edge 1, 2 or 3 of the reset. The APB
       synchronizer still catches the short pulse, and the core raises its
       next request before the first is acknowledged. The status handshake
       then carries two requests and takes a word every 10 ns instead of
       every 30 ns, in some runs less than 0.1 ns after the core loaded it.
       The crossing's 0.9 ns maximum delay and untimed hold rest on held
       data, so a CORE_CONFIG or counter value can be torn. The state lasts
       until a later reset happens to clear it. The ports show no error in
       RTL simulation.
     - serious
     - ``rst_n`` must now be held for at least four ``clk`` cycles and at
       least three ``pclk`` cycles (17 ``clk`` cycles), with no RTL change.
       A request cut on edge 4 can be acknowledged up to 10 ns later and is
       seen by the core 1.8 ns after that, so 14 ``clk`` cycles are needed,
       and ``presetn`` needs three of its four cycles by the same count. The
       specification derives both under Resets. A core that kept a raised
       request through its reset until acknowledged would also remove the
       fault.
     - ``test=reset_sweep_cfg`` and ``test=reset_sweep_stat`` hold every
       ``rst_n`` for exactly 17 ``clk`` cycles and fail on any other count,
       over every edge of both handshakes, alone and with ``presetn``. Each
       status step starts from a 17-cycle ``rst_n``. In the watching
       simulation over four seeds of the status sweep, status requests came
       10 ns apart in every seed at 4 and 10 cycles, and no closer than
       about 20 ns (four ``pclk`` cycles) at 14 and 17 cycles. The sweep
       passed at 4 cycles as well, because every word still lands whole in
       RTL simulation, so no bench run checks the state itself. Sign-off
       ``bench`` passes all 12 runs, and ``coverage`` reaches 100% of lines
       and 99.2% of branches. ``test=reset_core`` now holds ``rst_n`` for 17
       cycles too; ``test=reset_both`` still releases ``rst_n`` after about
       four, because it covers the release before ``pclk`` edge 3, which
       in-specification resets can no longer reach.

Clock tree and grid review
--------------------------

The new clock-tree plan (memory gates sized to ``ICGx4_ASAP7_75t_L`` at their
clock pins, the tree builder's delay buffers removed, early groups padded with
``BUFx4_ASAP7_75t_L`` chains to the 97th percentile of the group means, repair
with a 50 ps setup margin, repair at global route, and routed repair by Vt
swaps and hold buffers) and the grid change (two-cut M2 to M5 stacks, bank M5
pairs kept off the long edges) were reviewed against the requirements. The
figures come from single-corner OpenROAD sessions on r3's clock-tree database
with placement parasitics, on r2's frozen databases with their extracted SPEF,
and from the logs of r3's tree and global-route steps. The IR figures were
taken with ``flow/power/ir_estimate.tcl`` on r2's placement, with the grid
rebuilt by each version of ``flow/floorplan/pdn.tcl``. The rebuild was checked
first: the old script gave the stored grid's figures again (10.68 and
10.05 mV). ``vt_swap.tcl`` and ``repair_routed.tcl`` changed while the review
ran, and rows C6 and C13 cover both versions.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - C1
     - ``balance_tree.tcl`` matches ``delaybuf_*`` against the full instance
       name, so it keeps every delay buffer inside a module. In r3 the tree
       builder inserted 44 delay buffers (CTS-0037), the script removed 15, and
       29 remain. Two of them, ``u_acc/delaybuf_16_core_clk`` and
       ``u_acc/delaybuf_17_core_clk`` (26.1 and 28.4 ps at SS), stand ahead of
       the snapshot gate of beam 7. Their branches keep the builder's coarse
       balance, which the step and the new clock-tree section say is taken out.
     - minor
     - Match on the last component of the name. Print the number removed
       against the builder's total, and stop when they differ.
     - Fixed after r3 (9b484e3): the script matches the last component of
       the name, and in r4's tree it removed all 44. r3 kept 29.
   * - C2
     - A pad is assumed to add 25 ps, and every early group gets at least one.
       At SS a pad takes 28.1 ps (median, 25.5 to 43.4 ps), so chains
       overshoot. After four rounds the median core group sits at 373.2 ps
       against a 368.4 ps target, and 214 of 476 groups are more than 6 ps
       late. On ``apb_clk`` (6 groups, target 189.5 ps, the latest group) four
       groups got four pads and ended at 200.6 to 201.6 ps, so the insertion
       grew by 12 ps. ``core_clk`` insertion is 342.7 to 373.8 ps, and check-db
       misses its 300 ps insertion target.
     - minor
     - Take the stage delay from the pads already placed, round the count down,
       and leave a group alone when its deficit is under one stage.
     - check-db on r3 (insertion miss). r4 rounds the count to the nearest
       pad at 28 ps: its insertion fell to 322.1 to 369.0 ps, but its spread
       on placement parasitics was 46.9 ps against r3's 31.1 ps. r5 keeps
       that rounding; routed, its ``core_clk`` arrivals run from 312.6 to
       373.7 ps (r6: 317.6 to 385.6 ps; r7: 334.6 to 405.6 ps; r8: 327.8
       to 402.7 ps), so check-db still misses the insertion target. Open.
   * - C3
     - The pads are sized on placement parasitics, which do not hold after
       routing. On r2's final database the mean arrival of the register gates'
       groups moved by +38.8 ps (median, +3.4 to +89.8 ps) from the placement
       estimate to extraction. The leaf-buffer groups moved by -21.5 ps (-29.9
       to +31.2 ps). Had every r2 group been balanced at placement, the routed
       sink spread would still be 144 ps, against the 50 ps of check-db and the
       45 ps port skew limit. r3 keeps the same shallow gates' tree
       (``clkbuf_1_0_0_clk`` drives 17 leaf buffers, 91.5 fF). Its global-route
       step, still running when read, starts repair at -176.8 ps setup and
       -124.0 ps hold (r2: -201.4 and -117.9 ps), so the balance and the 50 ps
       margin do not carry over.
     - serious
     - Balance again on global-route parasitics before the repair in
       ``post_grt.tcl``. Also give the gates' tree a level more, or clock RC
       for the layers that it is routed on.
     - Confirmed on r3: on global-route parasitics the ``core_clk`` sinks
       spread from 352.2 to 469.3 ps (117 ps) against 31.1 ps after the
       tree, and sign-off found 70 to 79 ps of port-register skew. On r4,
       ``post_grt.tcl`` balanced the groups again on global-route parasitics
       (means within 54 ps, 1,757 more pads), but the next estimate stopped
       with EST-0104, so ``GRT_BALANCE`` is off. Since 3819a49 the tree is
       padded on the placement estimate plus each group's offset on one
       trial global route, the gate clusters are 40 um at most, and nets
       wider than 70 um are split (``runs/r5_clock_tree.rst``, trials e0 to
       e11). r5, routed: 312.6 to 373.7 ps (61.1 ps), and sign-off's
       port-register skew 29.9 ps, within its 45 ps. r6 (M2 and M3 derated
       at global route): 317.6 to 385.6 ps (68.0 ps, 37.3 ps from the 1st
       to the 99th percentile), port-register skew 20.5 ps. The 50 ps of
       check-db is still missed, by one egress gate's group at 385 ps.
       r7 hands each sink to a sibling buffer that stands more than 10 um
       nearer (``runs/r7_release.rst``): the egress group came at 379.1 ps,
       but the write gate's registers in the normalizer came last at up to
       405.6 ps, and the sinks spread 71.1 ps (49.1 ps from the 1st to the
       99th percentile). Port-register skew 24.3 ps, clock-pin slew at TT
       33.5 ps (r6: 59.0 ps). r8, with the pads behind the gates: 74.8 ps
       (42.5 ps from the 1st to the 99th percentile), port-register skew
       14.7 ps, clock-pin slew at TT 40.0 ps (``runs/r8_release.rst``). Open.
   * - C4
     - Padding moves a group's mean, never the spread below its gate.
       ``u_norm/u_product.u_gate.u_icg`` clocks 318 registers over 73 x 85 um,
       the farthest 77 um from the gate, and ``u_norm/u_scale.u_gate.u_icg``
       clocks 38 registers up to 47 um away. At r3's placement they spread 19.2
       and 6.1 ps. In r2 the same groups spread 28 and 15 ps at placement and
       91 and 46 ps routed. ``u_norm/product_d[306]``, below ``u_scale``, had
       r2's worst clock slew (140 ps at TT).
     - serious
     - Clone a gate that serves far-apart clusters, one copy per cluster placed
       at it, and let the builder build each subtree.
     - Open. The spread of each gate's group on the final SPEF, and the
       sign-off clocks check (slew). Each register gate is now placed at the
       centre of its registers before the tree (``CLOCK_GATE_CENTRE``). A
       flat tree below every register gate (``flow/cts/gate_trees.tcl``) took
       the latest group from 399.0 to 371 ps in the tree trials, but in the
       flow (d8) global routing ended with 560 overflows on M5 among the
       gates' nets, so it is off (``runs/r8_release.rst``). Gates were not
       cloned.
   * - C5
     - On r3's tree, with placement parasitics at TT, 34 clock-tree pins exceed
       60 ps. The two first-level buffers of the gates' tree
       (``clkbuf_1_0_0_clk`` with 17 loads, ``clkbuf_1_1_0_clk`` with 14) reach
       81.5 and 64.2 ps at their outputs and up to 154.8 ps at 28 leaf-buffer
       inputs. The root buffers' inputs on the ``clk`` port net reach 67.3 ps,
       a dummy load 65.5 ps, and ``clkpad_468/A`` 67.4 ps on a net of
       ``clkbuf_5_13_0_clk_regs``. No pad output exceeds 12.0 ps, so the BUFx4
       chains themselves meet the limit. The twelve memory clock pins reach
       63.4 to 64.2 ps at SS, the corner at which the requirements ask the tree
       to meet the limit. Routed slews will be higher.
     - serious
     - Give the builder a clock slew and capacitance limit that it meets at SS,
       add a level to the gates' tree, and put a root buffer at the ``clk``
       pin.
     - Sign-off clocks (slew at TT). No project script yet reads the slew
       at every tree pin at each corner, as the requirements ask. Since
       3819a49 the gates' tree has a second level and nets wider than 70 um
       are split; r5's worst clock pins are the twelve registers of one
       leaf net of the normalizer's write gate, 95.1 ps at TT, because the
       global router routes leaf clock nets as signals, over crowded M2 and
       M3 there. af5e036 derates M2 and M3 more at global route. Closed by
       r6: the worst clock pin at TT is 59.0 ps; r7: 33.5 ps.
       ``flow/report/slew_nets.tcl`` with ``SLEW_KIND=CLOCK`` now reads
       the slew at every register clock pin for one corner's Liberty.
   * - C6
     - As first read, ``vt_swap.tcl`` swapped the cell of every output pin of
       ``[$end path] pins``, a list that runs back through the launch clock
       path to the ``clk`` port. On r3's tree the 100 worst setup paths list
       113 clock-tree cells (62 BUFx12, 47 pads, 4 ICGx1). Swapped to SLVT in a
       trial session (SS, placement parasitics, nothing written), they moved
       the ``core_clk`` sinks from 359.8 to 392.5 ps to 173.0 to 318.9 ps. Hold
       then fell from +16.9 to -57.1 ps, with 182 failing endpoints. The later
       version skips cells that drive a CLOCK net, which covers all 2,623 tree
       cells of r3 (1,526 buffers, 952 pads, 116 gates, 29 delay buffers). It
       still swaps the launching flops, whose QN nets are data nets, and
       ``swapMaster`` ignores DONT_USE (``SDF*``). At FF an ``SDFHx1`` in SLVT
       is 3.5 to 5 ps faster from CLK to QN than in LVT, against the 11.3 ps
       that the scan pair of C7 keeps.
     - minor
     - Skip sequential and DONT_USE cells as well.
     - Fixed before r3's routed repair: both passes skip cells that drive a
       clock net, and the setup pass skips the flops. check-db runs on the
       repaired database in ``make signoff``.
   * - C7
     - Scan shift hold between a padded and an unpadded group. The worked case
       runs from ``u_acc/g_beam[7].u_beam_acc.acc_q_q[6]`` (accumulate gate,
       one pad) to ``u_acc/col_w[460]/SI`` (snapshot gate, no pad). The two
       paths split at the tree's first level, so common path pessimism removal
       gives back only 10.1 ps at SS and 6.1 ps at FF. The skew without derates
       is +2.6 and -2.9 ps. Yet 5% OCV on about 250 ps of unshared path costs
       24 ps at SS and 14 ps at FF after that credit. With 8 ps uncertainty and
       4.7 ps hold the pair keeps 11.3 ps at FF, from 35.1 ps of clock to QN. A
       capture group about 11 ps later fails, and the group means spread 27 ps.
       After the balance, hold repair still inserted 8,554 buffers (r2: 8,572),
       6,127 of them ending at SI pins (r2: 6,001).
     - serious
     - Stitch each chain in clock-tree order, with the registers of one gate or
       leaf buffer next to each other. Neighbours then share their path down to
       the gate, and the OCV term covers only the last stages.
     - Fixed after r7: ``flow/cts/scan_restitch.tcl`` stitches chains 0 to 8
       again in the tree's order. Hold buffers ending at ``SI`` after the tree
       fell from 5,511 (r7) to 120 (r8), and in the final database from 5,934
       to 145 (``make cell-table``). Sign-off hold in ``shift``: r8 +18.2 ps at
       SS and +6.1 ps at FF.
   * - C8
     - Sizing the memory gates to ICGx4 took the memories off an early branch,
       but the padding then put them late. 10 of 12 memory gates got one to
       three pads, and their clocks arrive at 363.4 to 388.0 ps against a sink
       mean of 375.7 ps. Three of the four banks of lanes 2 and 3 come at 386.3
       to 388.0 ps. Each pad adds about 28 ps to the hold that every bank input
       needs, and hold buffers ending at macro pins rose from 104 (r2) to 232.
       The two banks of a pair arrive 16.0 ps apart in lane 1 and 10.5 ps apart
       in lane 3.
     - minor
     - Pad a memory gate only up to the mean of the registers that read and
       write its memory, not to the 97th percentile.
     - Fixed after r7: a memory gate is padded up to the mean arrival of the
       registers in the fan-in of its memory's inputs and the fan-out of its
       outputs. Hold buffers ending at macro inputs after the tree went from
       243 (r7) to 213 (r8). Sign-off hold: r8 +6.1 ps at FF.
   * - C9
     - The 952 pads draw 2.71 mW at TT with the clocks toggling every cycle.
       That is 2.9% of the 92 mW that the IR estimate uses, and a quarter of
       r2's measured clock power (10.7 mW). Every pad sits on the ungated side,
       and 134 of them stand ahead of a clock gate, so they toggle while their
       group is gated off. The IR estimate leaves the clock tree out.
     - minor
     - Put a gated group's pads on the gate's output, ahead of its subtree,
       where they have the same effect on arrival but stop with the gate. Count
       the tree in the IR estimate.
     - Fixed after r7 for the pads: a gated group's pads stand behind its gate,
       and ``balance_tree.tcl`` stops if any pad stands ahead of one (r7: 177).
       r8 has 951 pads (r7: 1,110), none ahead of a gate, and its clock network
       takes 11.23 mW at the sign-off workload (r7: 12.79 mW). The IR estimate
       after the tree is still open.
   * - C10
     - The two-cut stacks raise the drop. With r2's placement the worst drop is
       10.68 and 10.05 mV with the old grid, 10.68 and 10.13 mV with only the
       bank change, and 12.87 and 12.39 mV with the two-cut stacks (VDD, VSS).
       That is +0.31 and +0.32 points from the stacks alone. On average a stack
       carries 131.5 mA over 21,325 stacks, which is 6.2 uA. Through 23.1 ohm
       (8.6 ohm each for V2 and V3, 5.9 ohm for V4) that gives 0.14 mV, where
       the old 22, 15 and 13 cuts had 2.8 ohm. The mean node drop rises by 0.05
       mV or less. The worst cells sit at concentrated loads, clock gates that
       still drive their whole gated net before the tree. The floorplan guide
       still states "far less than 0.1 mV", 1.58 and 1.47%, and 0.42 points of
       margin. r3 reads 1.65 and 1.75%, which leaves 1.77 mV on VSS for the
       clock tree and the pads.
     - serious
     - Choose the cut count from an IR estimate taken after the tree, with
       clock power included, and correct the figures in the floorplan guide.
       Four cuts in a row would halve the stack resistance and keep the pads
       narrow.
     - The floorplan guide now gives these figures. ``make ir-estimate`` at
       placement (r3 1.65 and 1.75%). Open: the estimate after the tree, and
       four cuts. Sign-off ``ir``.
   * - C11
     - Electromigration in the stacks is not checked. An average stack puts 3.1
       uA through each 18 x 18 nm cut (about 1 MA/cm2). The 2.2 mV rise at the
       worst cell points to about 0.1 mA in its nearest stack, if the whole
       rise is taken there. The kit's technology LEF has no current density
       rule, so no check can fail on it.
     - minor
     - Record the per-cut current of the worst stacks from the IR solution, and
       state that no limit is available.
     - Open. Per-stack currents from ``analyze_power_grid`` after the tree.
   * - C12
     - The bank grid has enough metal for its current. The M5 count only shifts
       the drop between the rails, so M5 is not what limits it. With r2's
       placement the banks drop 9.27 to 10.36 mV (VDD) and 5.92 to 7.86 mV
       (VSS) with four pairs, and 8.82 to 9.97 and 7.43 to 9.02 mV with three
       (5.2 mA a bank in the estimate). Although they sit next to the feeds,
       the banks come close to the die's worst drop. Their current runs down
       the minimum-width M7 straps above them (about 32 a net over 6.08 um,
       12.5 ohm/um), and a hand estimate over the bank's 11.2 um gives about 11
       mV. About 4 mV of headroom is left.
     - minor
     - None needed for the M5 pairs. More headroom would need bank M6 pairs
       that reach the M7 straps beside the bank.
     - ``make ir-estimate`` (macro nodes in the voltage files), sign-off
       ``ir``.
   * - C13
     - Above 3,000 hold misses ``post_grt.tcl`` leaves hold to the routed
       repair. Hold buffers there never closed hold on r2 (17 for 3,695
       endpoints in eco1, 43 for 3,372 in the ``ecotest`` trial, RSZ-0064), and
       the later ``repair_routed.tcl`` adds no cell and repairs hold only by
       slowing cells one Vt step. On a scan path with no logic only the
       launching flop can change, and an ``SDFHx1`` from LVT to RVT gains 6.5
       to 7.5 ps of CLK to QN at FF. r2's sign-off hold was -68 to -93 ps. r3's
       global route starts hold repair at -124.0 ps with 690 endpoints below
       zero (4,307 within the 15 ps margin), so r3 stays under the cap for now.
     - serious
     - Keep hold buffers in the routed repair for misses beyond one Vt step,
       with their nets rerouted in a held-wire session, or close hold at global
       route with the margin that extraction takes away.
     - A routed repair run whose hold endpoint count falls to zero, and
       sign-off hold. Closed by r5: with the tree balanced against its
       routes, 11 endpoints missed hold at global route before repair (r3:
       690), repair there ended at the 10 ps margin, the routed repair's Vt
       swaps ended at +10.0 ps on extraction, and sign-off hold was +22.1,
       +14.7 and +6.6 ps at SS, TT and FF.

No finding came from the reserved M7 tracks. The first version of the routed
repair rerouted only the nets of new cells, because every old cell was locked
and the Vt swaps came before the snapshot of masters. The later version adds
no cell and reroutes nothing. The reserved tracks carry the floorplan's
full-height obstructions in the same database, and ``check-layers`` measures
the final GDS. With the first version the detailed router could still move
clock wires near the rerouted nets, so the tree would need check-db again
after that repair.

Spare field and metal revision review
-------------------------------------

The spare field and the metal revision of release 1.3 were reviewed against
the requirements' ECO rule and the frozen-layout checks of sign-off. The cases
below were worked through on r8's routed database, on the first spare run r9,
and on a trial revision of r9's database.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - E1
     - ``global_connect`` skips ``dont_touch`` cells (ODB-0383). The spare
       script marked its cells before connecting their supplies, so r9's
       1,440 spares reached sign-off with no supply pin connected, and the
       grid check failed on 2,880 pins.
     - serious
     - Connect the supplies first, then mark the spares and tie nets
       ``dont_touch``.
     - ``check-spares`` checks every spare's supply pins and fails on r9's
       database with 2,880 errors; sign-off ``grid`` on r10.
   * - E2
     - The ID change shows in the patched netlist only when an APB read
       selects the ID word, about once in 65,536 random patterns. On r8's
       database, 16,384 random patterns found the four Doppler points and
       missed both ``prdata_q`` points.
     - serious
     - ``derive_patch.py`` sweeps every compare point with ABC and proves the
       rest with SAT, then derives again from SAT's counterexamples until
       every differing point is proved equal after the patch.
     - ``make eco-selftest`` (its case needs the sweep to find ``r_id``);
       sign-off ``equiv`` on the revision.
   * - E3
     - Detailed routing of the changed nets with the other nets left as
       routed nets worked over the whole die (about 4.5 minutes for each
       10%, DRT-1231 on untouched nets, no result after 14 minutes) and may
       move any neighbour's wire, M6 and M7 included. Lowering the top layer
       on the routed database stops at the base's guides (DRT-0155).
     - serious
     - Route in a session where every other net is special wiring, with the
       base's guides set aside and box guides on M1 to M5 for the changed
       nets, then restore every held wire and compare it byte for byte.
     - The apply report (held nets with a changed wire: 0), ``frozen`` with
       M6, M7, V5 and V6 kept, and the layer comparison of the two GDS.
   * - E4
     - The router does not see a corner against the held special wiring.
       The first route of the r9 trial left two 18 nm M3 corners against
       held nets, and sign-off ``drc`` on that trial's GDS failed on one of
       them (M3.S.6 at 43.23, 58.65 um). The router's own checker also
       reports 44 violations of the base in that box, which sign-off passes.
     - serious
     - Check the box around the changed nets with the router's checker in
       the result and in the start, count only what the patch adds, and
       route again with other guide margins until nothing is added.
     - ``route_check.tcl``: on the r9 trial margin 3 added two violations
       and margin 2 none; sign-off ``drc`` on the revision.
   * - E5
     - Mutant 2 clears ``read_bank_q[0]`` where the design holds it. From a
       state with bank 1 last read, a reset makes the egress load bank 0's
       word, so ``wgt_tdata`` differs while ``wgt_tvalid`` is low.
     - minor
     - None. The data is undefined there in the design too (the memory
       model returns X on an edge without an access), and AXI4-Stream
       carries no data while ``wgt_tvalid`` is low.
     - ``make mutant-proofs``: equivalent at every port once that window is
       left out (``mutant_2_settled``); mutant 110 equivalent at every port
       in every cycle.
   * - E6
     - The spare field moves the placement, and so the clock tree. In r10 one
       free-register leaf group (``clkbuf_leaf_257_clk_regs``, three
       ``u_egress`` port registers) was read at or after 392 ps on the tree
       step's trial route and never padded, while the final extraction puts
       it about 90 ps earlier. The port-register skew at SS rose from 14.7 ps
       (r8) to 52.5 ps against 45 ps.
     - serious
     - None in 1.3, since the base flow may change only by the spare stage.
       The leaf drives only those registers, and an RVT swap of it makes them
       10.2 ps later (scratch session, flow extraction at SS), which fits
       the routed repair. The balance should also see the group's real
       arrival.
     - Sign-off ``clocks`` in r10 and e10 (failed, listed in
       ``signoff/pending``).

Clock balance review
--------------------

The tree step's balance was checked against the flow's extraction of r10's
routed database, group by group, after the port-register skew miss of
release 1.3 (row E6). Its per-group figures were read from the tree stage
run again on r10's placement (``4_1_balance.txt``; the tree database came
out byte-identical to r10's), and the trial route was repeated on r10's tree
database. The figures are in ``runs/r11_release.rst``.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - B1
     - The balance trusted its trial route. That route took
       ``clknet_5_29_0_clk_regs``, the branch above the port registers'
       leaf and the three ``u_egress`` gates, about 225 um of guides north
       round a congested patch (sinks 45 um apart), and read 48.7 ps of wire
       delay where the final extraction has 12.2 ps. The leaf got an offset
       of +86.3 ps, the largest of 483, and was read at 394.8 ps against a
       final 304.0 ps. Over all groups the trial-route figures stand 29.1 to
       90.8 ps later than the extraction (median 44.7), while the plain
       placement estimate stands 27.8 ps earlier to 1.9 ps later, so the
       offsets added error rather than removed it.
     - serious
     - A second balance on the routed database, on the flow's own
       extraction (``flow/eco/balance_routed.tcl``), pads every group that
       is early against the mean where its timing room allows and routes
       only the changed clock nets. The routed repair prints each group's
       tree figure, prediction and final figure and fails when a
       prediction and the final extraction differ by more than 8 ps. The
       tree step keeps its trial route, so that the base up to global route
       repeats r10 exactly; a balance on the placement estimate alone is
       untried.
     - The comparison in ``5_2_eco.log`` on every run; sign-off ``clocks``
       (port-register skew) in the trial and in r11.
