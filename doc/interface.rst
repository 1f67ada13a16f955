pcr_engine interface
====================

This is what you see at the ports and registers of ``pcr_engine``. The formats
of reports and weights, and the function between them, are in the
specification. Every input is taken into a register and every output comes
straight from one, the handshake outputs ``rpt_tready``, ``wgt_tvalid`` and
``apb_pready`` included.

Ports
-----

=================  =====  =====  ==========  =====================================
Port               Dir    Width  Clock       Use
=================  =====  =====  ==========  =====================================
clk                in     1      -           core clock, 1.11 GHz
rst_n              in     1      async       core reset, active low
rpt_tdata          in     128    clk         report beat
rpt_tvalid         in     1      clk         report beat valid
rpt_tlast          in     1      clk         last beat of a report
rpt_tready         out    1      clk         engine takes the beat
wgt_tdata          out    128    clk         four weights
wgt_tvalid         out    1      clk         weight beat valid
wgt_tlast          out    1      clk         last beat of a report
wgt_tuser          out    16     clk         tag, t, layer, zero flag, beat
wgt_tready         in     1      clk         weight unit takes the beat
pclk               in     1      -           APB clock, 200 MHz
presetn            in     1      async       APB reset, active low
apb_psel           in     1      pclk        APB select
apb_penable        in     1      pclk        APB access phase
apb_pwrite         in     1      pclk        write
apb_paddr          in     12     pclk        byte address
apb_pwdata         in     32     pclk        write data
apb_prdata         out    32     pclk        read data
apb_pready         out    1      pclk        transfer ends
apb_pslverr        out    1      pclk        transfer refused
apb_irq            out    1      pclk        interrupt, active high, level
scan_en            in     1      -           scan shift enable
scan_mode          in     1      -           scan mode (reset bypass)
scan_in            in     10     per chain   chain inputs
scan_out           out    10     per chain   chain outputs
=================  =====  =====  ==========  =====================================

The AXI4-Stream ports follow the AXI4-Stream protocol: a beat moves in a
cycle in which both valid and ready are high, and valid, once high, is held
with its data until the beat moves. ``rpt_tready`` may depend on nothing that
``rpt_tvalid`` does in the same cycle.

Report flow control
-------------------

The engine takes a header beat only into a free coefficient bank half and
while the core holds a configuration, so ``rpt_tready`` can be low between
reports. Once it has taken a header beat, ``rpt_tready`` stays high until it
takes the beat with ``rpt_tlast``, however long the report runs and whatever
``rpt_tvalid`` does. AXI4-Stream would let a sink lower its ready at any time,
but you can rely on the engine never stalling the stream inside a report.
Only ``rst_n`` ends this, on the third ``clk`` edge that samples it low, as
given under Resets.

Registers
---------

Registers are 32 bits at word addresses. A transfer takes one wait state:
``apb_pready`` rises in the second cycle of the access phase. Unmapped
addresses read 0, ignore writes and answer with ``apb_pslverr``. An address
whose bits 1:0 are not 0 is unmapped. A write to a read-only register is
ignored and answered without ``apb_pslverr``. In every register, bits outside
the fields are ignored on a write and read 0.

=======  ============  ======  ===========  ======================================
Offset   Name          Access  Reset        Fields
=======  ============  ======  ===========  ======================================
0x000    ID            RO      0x50435201   block identifier
0x004    CONFIG        RW      0x00000826   5:0 N3 (1 to 38), 11:8 N4 (1, 2, 4, 8)
0x008    CORE_CONFIG   RO      0            5:0 N3 and 11:8 N4 that the core holds,
                                            31 the core holds a configuration; all
                                            bits read 0 while the core holds none
0x00C    IRQ_STATUS    W1C     0            0 DROP, 1 ZERO
0x010    IRQ_ENABLE    RW      0            0 DROP, 1 ZERO
0x014    REPORTS       RO      0            15:0 good reports taken, modulo 2^16
0x018    DROPS         RO      0            15:0 reports dropped, modulo 2^16
0x01C    ZEROS         RO      0            15:0 zero columns, modulo 2^16
=======  ============  ======  ===========  ======================================

The table gives the base revision. In the metal revision (releases 1.3 to
1.5), ID reads 0x50435202, and the weights differ in the sign of the Doppler
phase (see the specification, section Revisions).

A write to CONFIG with N3 of 0 or above 38, or N4 other than 1, 2, 4 or 8, is
refused with ``apb_pslverr`` and changes nothing.

CORE_CONFIG and the three counters show the core's values as of the latest
status transfer. The status that a read returns is at most 9 ``pclk`` and 6
``clk`` cycles old at the read's first access cycle (50.4 ns at the nominal
periods). The counters are the core's, and ``rst_n`` clears them. A report is
counted once its last beat is taken, at most 38 ``clk`` cycles after the
``clk`` edge that takes its last beat (33 with five lanes, 5 for a dropped
report).

``DROP`` is set when a status transfer reports at least one dropped report
since the previous transfer, and ``ZERO`` likewise for zero columns.
``apb_irq`` is registered and is high when any bit is set in both IRQ_STATUS
and IRQ_ENABLE.

Configuration transfer
----------------------

The APB side sends CONFIG to the core without a pause, one transfer after
another. A CONFIG value therefore reaches the core at most 5 ``pclk`` and 9
``clk`` cycles after its write completes (33.1 ns at the nominal periods). A
report takes the configuration that the core holds in the cycle in which its
header beat is accepted, and keeps it to its last weight.

Concurrent requests
-------------------

===================================================  ===========================================
Case                                                 Outcome
===================================================  ===========================================
APB write to CONFIG while a transfer to the core     The transfer under way completes with the
is under way                                         old value. The next one carries the new
                                                     value. No value is torn.
APB write to CONFIG while a report is being          The report keeps the configuration it took
received or computed                                 at its header. The next report whose header
                                                     is accepted after the core holds the new
                                                     value uses it.
APB write to IRQ_STATUS in the cycle in which a      Setting wins. The bit stays set.
status transfer sets the same bit
A report arrives while both coefficient bank halves  ``rpt_tready`` stays low until the report
are full                                             being computed ends and its half is free.
``wgt_tready`` low while the output buffer is full   Egress holds its beat. The sequencer starts
                                                     no instance without a free region, so the
                                                     core waits at an instance boundary, the
                                                     banks fill and ``rpt_tready`` falls. No
                                                     beat is lost or repeated.
A malformed report                                   Dropped whole as the specification states.
                                                     Reports before and after it are unchanged.
                                                     Its tag never appears on ``wgt_tuser``.
Two reports with the same tag                        Both are computed. The tag is not checked.
===================================================  ===========================================

Resets
------

Hold ``rst_n`` low for at least four ``clk`` cycles, three ``pclk`` cycles and
floor(2 T_pclk / T_clk) + 3 ``clk`` cycles, and ``presetn`` for at least four
``pclk`` cycles and floor(2 T_clk / T_pclk) + 3 ``pclk`` cycles (17 ``clk``
and 4 ``pclk`` cycles at the nominal periods). Either clock may run below its
rated frequency, at any ratio, with these lengths. Both clocks must run
throughout a reset. Outside a reset either clock may stop, and transfers
across the crossings wait until it runs. The ``pclk`` cycles of ``rst_n`` let
a status transfer that the reset cuts finish on the APB side before the core
starts the next one. A shorter ``rst_n`` can leave the status handshake with
two requests in flight, which the ports do not show but which can tear a
status word. The two resets may be asserted in any order and overlap in any
way.

=======================  ======================================================
Event                    What the ports show
=======================  ======================================================
``rst_n`` falls          ``rpt_tready`` and ``wgt_tvalid`` fall on the third
                         ``clk`` edge that samples ``rst_n`` low. Beats
                         transferred up to
                         and including that edge are taken or offered by
                         logic that is still running, and then lost with the
                         rest: a report being received or computed, and
                         weights not yet sent, are lost. A weight packet
                         stops without ``wgt_tlast``, and the weight unit must
                         discard it. The APB side keeps running.
                         CORE_CONFIG bit 31 and the counters read 0 after the
                         next status transfer.
``rst_n`` rises          The core acts from the fourth ``clk`` edge that
                         samples ``rst_n`` high. It holds no configuration, so
                         ``rpt_tready`` stays low until the next configuration
                         transfer lands, and rises at most 6 ``pclk`` and 6
                         ``clk`` cycles after that edge (35.4 ns at the
                         nominal periods). A beat offered in the first cycle
                         waits on ``rpt_tready`` and is taken as a header.
                         ``wgt_tvalid`` stays low until a new report is
                         computed.
``presetn`` falls        ``apb_pready`` falls on the third ``pclk`` edge that
                         samples ``presetn`` low, and ``apb_irq`` on the
                         fourth. An access that completes up to then has
                         taken effect; one that has not completed waits, with
                         ``apb_pready`` low, until the domain runs again, and
                         then completes normally on the reset values. The
                         core keeps running on the configuration it holds.
``presetn`` rises        The registers hold their reset values, so the next
                         configuration transfer brings N3 = 38 and N4 = 8 to the
                         core, for reports whose headers come after it lands.
                         A transfer that starts in the first cycle after the
                         release waits, with ``apb_pready`` low, until the
                         domain runs, and then completes normally.
Both together            Both of the above. ``rpt_tready`` rises once a
                         configuration transfer lands after the core's release.
                         The APB side runs until the third ``pclk`` edge that
                         samples ``presetn`` low. If ``rst_n`` is released
                         before then, that transfer can carry the CONFIG value
                         held before the reset. The reset values then follow
                         with the next transfer, and a report whose header is
                         taken in between uses the earlier value. To start
                         from the reset values, hold ``rst_n`` low until four
                         ``pclk`` cycles after ``presetn`` falls. At power-up
                         the CONFIG value before ``presetn`` is undefined, so
                         ``presetn`` must fall no later than ``rst_n``.
=======================  ======================================================

Resets during a transfer
------------------------

Both crossings keep running while either side is in reset, so a reset can
meet a configuration or status transfer in any of its cycles. The outcome is
the same in every cycle.

======================  ====================================================
Reset and transfer      Outcome
======================  ====================================================
``rst_n`` during a      The core takes no configuration while it is in
configuration           reset, but it acknowledges every request, so the
transfer                APB side never waits for it. The transfers go on,
                        and ``rpt_tready`` rises within the bound that
                        Resets gives for ``rst_n`` rising, with the core
                        holding the current CONFIG value.
``presetn`` during a    A transfer that starts on ``pclk`` edges 1 to 3 of
configuration           the reset carries the CONFIG value held before it
transfer                and can still land. No transfer starts after that
                        until the APB side acts again, and the first one
                        then carries the reset values. Until it lands, the
                        core keeps the configuration it holds. A CONFIG
                        value written on those edges reaches the core only
                        if such a transfer starts after it.
``rst_n`` during a      A status transfer sent on ``clk`` edges 1 to 3 of
status transfer         the reset carries the values from before the reset.
                        The transfers after it carry counters that restart
                        from 0, and CORE_CONFIG bit 31 clear until a
                        configuration lands.
``presetn`` during a    The APB side takes no status while it is in reset,
status transfer         but it acknowledges every request, so the core never
                        waits for it. CORE_CONFIG and the counters read 0
                        from the release until the next status transfer
                        lands, and then the core's values, which
                        ``presetn`` does not change. A DROP or ZERO event
                        whose transfer arrives during the reset is counted
                        but not set in IRQ_STATUS.
======================  ====================================================

No value is invented. CORE_CONFIG shows only 0, a value written to CONFIG or
the reset values, and a counter never reads above both its value before the
reset and its value after it.

Scan
----

In shift mode (scan_mode = 1, both clocks at 100 MHz), while scan_en is 1,
``scan_in[i]`` shifts through chain i to ``scan_out[i]`` on rising edges of
the chain's clock: ``clk`` for chains 0 to 8 and ``pclk`` for chain 9. A rising
edge with scan_en at 0 captures the functional inputs of every flip-flop.
scan_en changes only within its input budget against each clock
(*Integrating pcr_engine*, section Port timing). In functional mode both scan
inputs are 0 and ``scan_out`` is not used.
