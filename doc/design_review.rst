Design review
=============

The plan was reviewed before design work by reviewers who had no part in it
and who were given only the requirements and the plan. Each finding below has
a failing case worked through the plan, and the table gives the fix that the
specification now carries and the test or run that covers it. Bench runs are
named by their plusargs (``test=collision``), flow runs by their make target.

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
       and 99.2% of branches.
