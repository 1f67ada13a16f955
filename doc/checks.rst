Project checks
==============

``pcr_engine`` is closed flat as one level, with ten scan chains, two clocks
(``clk`` and ``pclk``) and a layout that must leave M8, M9, V7 and V8 empty and
every third M7 track to the top. The sign-off command judges function,
timing, layout and the bench goals. The checks in this guide measure the
targets that it does not: scan shift, unknown control outputs after reset,
the removed layers and reserved tracks, the SLVT share, and the clock tree
figures. Because there is one level, flat timing across a hierarchy does not
apply and has no check.

Every check prints its progress and its figures, and exits with a non-zero
status when the target is missed or when the check cannot run. A missing
input file, a missing tool, a simulation that times out and a report line
that cannot be read are all failures.

Running the checks
------------------

Each check is a make target. The Makefile includes the targets from the
checks fragment of the flow, and every output goes under ``build/checks/``.
You can point a check at another input with a make variable, for example::

    make check-scan NETLIST=build/checks/netlist/3_3_place_gp.v
    make check-vt CHECK_ODB=build/flow/results/asap7/pcr_engine/base/3_place.odb
    make check-bench-figures BENCH_LOG_DIR=build/signoff/bench1

===================  ==============  ====================================================
Target               Variable        Default input
===================  ==============  ====================================================
check-scan           NETLIST         final netlist ``6_final.v``
check-xprop          XPROP_NETLIST   synthesized netlist ``1_2_yosys.v``
check-layers         CHECK_GDS,      final layout ``6_final.gds``, and the LEF
                     CHECK_LEF       abstract ``build/views/pcr_engine.lef``
check-vt             CHECK_ODB       final database ``6_final.odb``
check-db             CHECK_ODB       final database ``6_final.odb``, with
                     CHECK_SPEF      ``6_final.spef`` when it exists
check-bench-figures  BENCH_LOG_DIR   ``build/signoff/pcr_engine`` and its sub-folders
===================  ==============  ====================================================

The flow files lie in ``build/flow/results/asap7/pcr_engine/base/``. Before
the final netlist exists, you can run the scan check on a placed database,
because the target ``build/checks/netlist/NAME.v`` writes the netlist of the
flow database ``NAME.odb`` and ``check-scan`` builds it first. ``check-layers`` runs in the Python that holds the KLayout
module, named by ``PYTHON_EXE``. OpenROAD runs with four threads.

What each check measures
------------------------

===================  ===========================================  ===========================================
Target               Measures and passes when                     Limits
===================  ===========================================  ===========================================
check-scan           Traces the ten chains from ``scan_in`` to    Zero-delay logic, so shift timing and hold
                     ``scan_out`` through buffers and inverters,  are left to sign-off. Needs a flat netlist
                     then shifts a random pattern through every   with the chains stitched.
                     chain in Icarus. Passes when every scan
                     flop is on a chain and each chain's output
                     follows its input after exactly the traced
                     number of edges, with the traced polarity.
check-xprop          Four-state Icarus run of the netlist from    Idle inputs, one reset sequence. Runs on
                     power-up with both resets held for their     the synthesized netlist, because Icarus
                     minimum length while both clocks run.        cannot parse the RTL.
                     Passes when ``rpt_tready``, ``wgt_tvalid``,
                     ``wgt_tlast``, ``apb_pready``,
                     ``apb_pslverr`` and ``apb_irq`` are never X
                     or Z for 2 us after the later release.
check-layers         Counts shapes and labels on M8, M9, V7 and   The memory macros have no layout in the
                     V8, and M7 shapes that overlap a reserved    kit, so only their abstracts' pins and
                     track. In the LEF abstract, counts reserved  obstructions are seen, and those stop at M4.
                     tracks under an M7 obstruction or pin,       ``make views`` builds the abstract first.
                     other M7 tracks left open, and M7 shapes of
                     the GDS outside the abstract's obstructions
                     and pins. Passes when every count is 0.
check-vt             Counts standard cells and their area by      Fillers, taps and macros are left out.
                     threshold voltage. Passes when SLVT is at
                     most 25% of the cells.
check-db             Utilization of the core, and for each        The skew is the spread of insertion delay
                     clock the register and memory sinks, the     over all sinks, not the skew of each timing
                     insertion delay (least, mean, greatest) and  path.
                     the skew at the slow corner. Passes when
                     both trees are built and ``core_clk`` has
                     at most 50 ps of skew
                     (``CHECK_SKEW_LIMIT``) and less than 300 ps
                     of insertion (``CHECK_INSERTION_LIMIT``).
check-bench-figures  Reads the ``FIGURE`` lines of a bench log    The goals themselves are judged by
                     folder and prints ``bench_sustained_pct``    sign-off.
                     and ``bench_report_cycles``. Passes when
                     both are present and numeric.
===================  ===========================================  ===========================================

Scan shift
~~~~~~~~~~

The check holds ``scan_en`` and ``scan_mode`` at 1 and the resets inactive.
It first pulses ``clk`` alone for the longest core chain plus 64 cycles,
driving chains 0 to 8 together, and then pulses ``pclk`` alone for chain 9
plus 64 cycles. A chain that has a flop on the other clock, a clock gate
without ``scan_en`` on its test enable, or a flop whose scan enable is not
``scan_en`` therefore stays unknown or shifts the wrong data. Every flop
starts unknown, so the number of edges before ``scan_out`` first becomes known
is the measured length. Each SDFH flop has only QN, so a chain inverts once
per flop and once per inverter on its links, and the check compares the
polarity with that count.

The cell models are the kit's, made for all three threshold voltages, without
their timing checks, and with a 10 ps delay on every flop and latch output.
The models have zero delay everywhere else, so without that delay a flop on a
short branch of the clock tree would update before a flop on a longer branch
had sampled it. The memory macros use the project's own behavioural models,
which make the array and the read port unknown on an unknown enable or
address.

Reset
~~~~~

Both resets are low from time 0, with ``clk`` at 900 ps and ``pclk`` at 5 ns.
Each is released at the falling edge after the fourth rising edge of its own
clock, which is the minimum length in the specification (section Resets).
From the later release, every change of the six control outputs is watched
for 2 us, and a change to X or Z fails the check. All other inputs are held at
known idle values.

Layers and reserved tracks
~~~~~~~~~~~~~~~~~~~~~~~~~~

Layer numbers are taken from the layer map of the kit's KLayout technology
file, and every datatype of a removed layer counts. The die is the outline
on the ``DIEAREA`` layer of the GDS. Reserved track i lies at
x = 0.016 + 0.064 i um from the die's west edge for every i with i mod 3 = 0.
The check draws a minimum-width wire (0.032 um) on each reserved track over
the die height and counts every M7 shape of the block, pins included, that
overlaps one. Labels are not shapes and are not counted on M7.

Clock tree figures
~~~~~~~~~~~~~~~~~~

The check reads the database, the slow-corner Liberty that the flow uses and
the constraints in mode ``func`` with propagated clocks. It reads
``CHECK_SPEF`` when that file exists, and otherwise estimates parasitics from
placement with the platform's layer RC. The 5% timing derate is removed for
the measurement, since it would widen the spread between the earliest and
the latest sink. A clock whose tree holds no buffer or inverter is reported
as not built, and the check fails, so a database from before clock tree
synthesis always fails.

Self-test
---------

``make check-selftest`` builds small cases under ``build/checks/selftest/`` and
runs every check on them. A good case must pass, and a bad case must fail with
the message given below. The target fails if any case gives another result.

===================  ===================================================  ==========================================
Check                Case                                                 Required result
===================  ===================================================  ==========================================
check-scan           ten stitched chains of 4 to 13 flops, one inverter   pass
check-scan           one flop with its scan enable tied to 0              fail, 1 of 10 chains do not shift
check-scan           one core chain flop clocked by ``pclk``              fail, 1 of 10 chains do not shift
check-scan           netlist missing                                      fail, netlist is missing
check-xprop          six output registers cleared in reset                pass
check-xprop          ``wgt_tlast`` register without reset                 fail, X or Z on ``wgt_tlast``
check-layers         M7 wires on free tracks only                         pass
check-layers         an M7 wire on a reserved track                       fail, 1 M7 shape on a reserved track
check-layers         an M7 strap overlapping a reserved track             fail, 1 M7 shape on a reserved track
check-layers         a shape on M8 and one on V7                          fail, 2 shapes on removed layers
check-layers         an abstract that leaves every reserved track open    pass
check-layers         an abstract with an obstruction on a reserved track  fail, 1 reserved tracks obstructed
check-layers         an abstract that leaves two other tracks open        fail, 2 other tracks open
check-layers         a GDS M7 wire beside a reserved track, outside the   fail, 1 GDS M7 shapes outside the abstract
                     abstract
check-layers         an abstract with an M7 ``POLYGON``                   fail, a POLYGON on M7
check-layers         abstract missing                                     fail, absent.lef is missing
check-vt             placed case with clock trees                         pass
check-vt             most cells moved to SLVT                             fail, over the 25% limit
check-db             placed case with clock trees                         pass
check-db             placed case with clock trees, skew limit 0 ps        fail, clock tree targets missed
check-db             placed case without clock trees                      fail, 2 clocks without a built tree
check-db             constraints file missing                             fail, file is missing
check-bench-figures  both figures present                                 pass
check-bench-figures  ``sustained_pct`` missing                            fail, no ``FIGURE sustained_pct`` line
===================  ===================================================  ==========================================

Floorplan and scan check in CI
------------------------------

``make ci-floorplan`` reads the globally placed database with
``flow/checks/check_floorplan.tcl`` and holds it to the floorplan and scan
targets: outline and aspect ratio, utilization at the floorplan, macro
orientation (R0, R180, MX or MY only), places, halos and overlaps, pin sides
and layers, no routing layer above M7, no supply or pin shape on a reserved
M7 track and every reserved track blocked, and the ten chains with their
clocks, lengths, balance and a buffer on every ``scan_out`` port. Read on the
floorplan database, where no chain is stitched yet, it fails on all ten
chains, and read on r2's placed database, whose stitch put no port buffers
in, it misses seven ``scan_out`` ports, which is how it was seen to fail.

Netlist comparison
------------------

``make compare-netlists NETLIST_GOLD=A.v NETLIST_GATE=B.v`` compares two
synthesized netlists of the block (``1_2_yosys.v``, one module a unit)
module by module, with ``flow/report/compare_netlists.py``. A module with the
same text in both is identical. For any other, every flip-flop, clock gate
and macro, matched by instance name, is cut into ports of the same names in
both copies, the cells take their functions from the flow's SS Liberty, and
ABC's ``iprove`` decides a miter of the two: ``UNSATISFIABLE`` proves the
logic between the cut points equal. A module in one netlist only, a cut cell
without its partner, an unknown sequential cell, a tool error or a missing
verdict fails, and so does a difference. The cut matches registers by name,
so a netlist whose registers were renamed or retimed fails even where it is
equivalent. It was seen to fail with an ``AND2x2`` of ``out_buffer`` made
``OR2x2``, with an ``INVx1`` that drives ``alloc_gnt`` made a ``BUFx2``
(both ``different``), with a flip-flop renamed (cut cells without a
partner) and with a missing file.
