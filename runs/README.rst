Runs
====

Each run that decided something has a record here. A run's name is the one
the figures in the README and the documents give.

The table gives each flow run's last stage and its figures there: setup and
hold WNS and setup TNS at the slow corner (hold at the fast corner where
sign-off measured it), global-route overflow, DRC violations (detailed-route
markers, then sign-off's deck) and standard-cell area. Placed figures use
ideal clocks; later ones propagated clocks.

====  =====================  ==============  =========  ==========  ============  ========  ===========  ===========
Run   Commit                 Stage reached   WNS (ps)   TNS (ns)    Hold WNS      Overflow  DRC          Cell area
====  =====================  ==============  =========  ==========  ============  ========  ===========  ===========
r1    6b47c5c                placement       -67.74     -9.93       -             -         -            -
r2    b8d9433, sign-off      sign-off        -259.4     -29.16      -92.9 (FF)    0         18 markers,  15,077 um2
      6f4ff19                                                                               deck 0
r3    c6e6ef9 (tree),        sign-off        +8.2       0           -37.4 (FF)    0         0 markers,   15,277 um2
      c22c2a8 (sign-off)                                                                    deck 0
r4    9b484e3, r3's          global route    -103.1     -           -70.6         0         -            -
      placement                              before
                                             repair
r5    3819a49, clean         sign-off        +4.8       0           +6.6 (FF)     0         0 markers,   15,216 um2
      checkout                                                                              deck 0
r6    af5e036, clean         sign-off        +15.3      0           +8.9 (FF)     0         0 markers,   15,170 um2
      checkout (1.0)                                                                        deck 0
d7    411041a working        sign-off        +10.7      0           +6.7 (FF)     0         0 markers,   15,359 um2
      tree, r6's global      preview                                                        deck 0
      placement
r7    0c28c26, clean         sign-off        +9.7       0           +7.7 (FF)     0         0 markers,   15,359 um2
      checkout (1.1)                                                                        deck 0
d8    working tree on        global route    -          -           -             560       -            -
      c22c06d, r7's          (failed)
      placement
d8a   working tree on        global route    +9.2       0           +10.0         0         -            -
      c22c06d, r7's
      placement
d8b   0b6ff6b's flow, r7's   sign-off        +22.4      0           +6.0 (FF)     0         0 markers    -
      placement              timing only
r8    0b6ff6b, clean         sign-off        +20.9      0           +6.1 (FF)     0         0 markers,   14,839 um2
      checkout (1.2)                                                                        deck 0
r9    e1243c2, clean         sign-off        met        -           -             0         0 markers    -
      checkout, spares       (stopped)
r10   5d17b24, r9's          sign-off        +22.9      0           +9.4 (FF)     0         0 markers,   14,996 um2
      checkout (1.3 base)                                                                   deck 0
e10   ec4165b, metal         sign-off        +22.9      0           +8.9 (FF)     -         0 markers,   14,996 um2
      revision on r10                                                                       deck 0
t11   7e07df5 routed         sign-off        +14.2      0           +9.0 (FF)     -         0 markers,   15,004 um2
      repair on r10's                                                                       deck 0
      routed start
r11   810d9f8, clean         sign-off        +14.6      0           +9.0 (FF)     0         0 markers,   15,005 um2
      checkout (1.3 base;                                                                   deck 0
      stages to detailed
      route from 7e07df5)
e11   810d9f8, metal         sign-off        +14.6      0           +9.0 (FF)     -         0 markers,   15,005 um2
      revision on r11                                                                       deck 0
r12   da3a245, clean         sign-off        +21.6      0           +9.6 (FF)     0         0 markers,   15,005 um2
      checkout (1.4 base)                                                                   deck 0
e12   da3a245, metal         sign-off        +21.6      0           +9.6 (FF)     -         0 markers,   15,005 um2
      revision on r12                                                                       deck 0
r13   5cf18a8, clean         sign-off        +11.3      0           +4.9 (FF)     0         0 markers,   14,998 um2
      checkout; 9e95c3a                                                                     deck 0
      from the tree on
      (1.5 base)
e13   9e95c3a, metal         sign-off        +11.3      0           +6.1 (FF)     -         0 markers,   14,998 um2
      revision on r13                                                                       deck 0
====  =====================  ==============  =========  ==========  ============  ========  ===========  ===========

======  ===========================  ============================================
Run     Commit                       What it decided
======  ===========================  ============================================
r1      6b47c5c, before the          the accumulator flag's fanout set the placed
        accumulator flag copies      worst path; the output-macro region is the
                                     routing hot spot
r2      b8d9433                      placed within 15 ps of 900 ps at SS;
                                     clock skew between gated and ungated
                                     branches; first full run to GDS and sign-off
ci1     b8d9433                      bench, coverage and mutants pass
        6f4ff19 (sign-off)           r2's full sign-off in both modes: 21 checks
                                     pass, 7 fail, each in signoff/pending
s2      1d6abe3 (structure2),        the listed APB bits and the bench's
        b28db8b (gatesim2)           power-on fix clear structure and gatesim
eco     r2's routed database         hold buffers with rerouted nets restart
                                     detailed routing across the design; the
                                     routed repair swaps threshold voltages only
r3      c6e6ef9 and later            two-cut grid stacks, scan port buffers,
                                     balanced clock groups, repair at global
                                     route (``r3_closure.rst``)
r4      working tree after r3        tree builder's delay buffers all removed,
                                     groups balanced again on global-route
                                     parasitics (``r3_closure.rst``)
e0-e11  trials on r3's placement     why the routed tree fell apart, and the
        (3819a49 working tree)       tree settings that r5 takes
                                     (``r5_clock_tree.rst``)
r5      3819a49, clean checkout      tree built against its trial routes: hold,
                                     port skew and signal slew close, clock-pin
                                     slew stays open on one leaf net
                                     (``r5_clock_tree.rst``)
t1,     r5's databases               a far leaf buffer moved to its registers
l4, a1                               mends one net and not the region; M2 and
                                     M3 derated more route the clock leaves
                                     on upper layers (``r5_clock_tree.rst``)
r6      af5e036, clean checkout      release 1.0: M2 and M3 derated at global
                                     route close the clock-pin slew; one net of
                                     99 loads misses signal slew at FF by 2%
                                     (``r6_release.rst``)
r6e     r6's detailed-route          a faster Vt for that net's driver moves
        database, 32abb8f            its slew by 2.4 ps only, so the routed
                                     repair stays as r6 ran it
                                     (``r6_release.rst``)
d7      411041a's flow on r6's       a fanout limit of 32 clears signal slew;
        synthesis and global         the sibling step mends the egress group,
        placement                    and the write gate comes last; a sign-off
                                     preview passes all but ``record``
                                     (``r7_release.rst``)
ta, tc  trees on d7's and r6's       the fanout buffers and the sibling step
        placements, outside the      each make the tree's latest sinks later
        flow                         on the trial route (``r7_release.rst``)
r7      0c28c26, clean checkout      release 1.1: SIGNOFF PASS in both modes;
                                     detailed routing does not repeat d7's from
                                     the same global route
                                     (``r7_release.rst``)
b7,     trees on r7's placement,     restitched chains cut the hold buffers at
t1-t12  outside the flow             ``SI`` by 98%; a trunk, gates moved up
                                     the tree and rebuilt upper levels make the
                                     tree later; flat gates' trees take 28 ps
                                     off the latest group (``r8_release.rst``)
d8,     r7's placement through       the flat gates' trees overflow M5 at global
d8a,    global route; d8b on to      route; without them the route is clean,
d8b     the final stage              and d8b's timing preview passes
                                     (``r8_release.rst``)
r8      0b6ff6b, clean checkout      release 1.2: SIGNOFF PASS in both modes;
                                     6,881 fewer cells, 1.8 mW less power, no
                                     pad ahead of a gate (``r8_release.rst``)
r9      e1243c2, clean checkout      the first spare field reaches sign-off
                                     with its supply pins open: global_connect
                                     skips dont_touch cells (``r10_release.rst``)
t9      metal revision scripts on    the router leaves two M3 corners against
        r9's final database          held special nets, and sign-off's deck
                                     flags one; a second guide margin adds none
                                     (``r10_release.rst``)
r10     5d17b24, r9's checkout       base of 1.3 with 1,440 spares (1.02% of
                                     the cell area): every margin holds but the
                                     port-register skew at SS, 52.5 ps
                                     (``r10_release.rst``)
e10     ec4165b, on r10              metal revision of 1.3: eight spares, 25
                                     nets rerouted, no cell changed, M6, M7, V5
                                     and V6 kept; sign-off fails only the same
                                     skew item (``r10_release.rst``)
a11     7c15b44's tree stage on      the tree step's trial route detoured the
        r10's placement; r10's       port registers' branch and read the leaf
        databases                    86 ps late; its figures stand 29 to 91 ps
                                     later than the routed block
                                     (``r11_release.rst``)
t11     7e07df5's routed repair on   the routed balance pads 32 groups, its
        r10's routed start           predictions agree within 0.6 ps, and
                                     sign-off's port-register skew at SS falls
                                     from 52.5 to 24.3 ps (``r11_release.rst``)
r11     810d9f8, clean checkout;     release 1.3 base: SIGNOFF PASS in both
        stages to detailed route     modes and with ``--release``; port-register
        from 7e07df5                 skew 24.1 ps at SS, arrival spread 74.8 ps
                                     (``r11_release.rst``)
e11     810d9f8, on r11              release 1.3 metal revision: the revision's
                                     scripts serve the new base; the
                                     same eight spares and 25 nets, SIGNOFF
                                     PASS (``r11_release.rst``)
r12     da3a245, clean checkout      release 1.4 base: ``scan_en`` timed in
                                     shift against both clocks meets setup by
                                     1.6 ns at SS and hold by 20.0 ps at FF
                                     through a 54-buffer net; SIGNOFF PASS
                                     (``r12_release.rst``)
e12     da3a245, on r12              release 1.4 metal revision: the same
                                     patch and 25 nets, SIGNOFF PASS
                                     (``r12_release.rst``)
r13     5cf18a8, clean checkout;     release 1.5 base: the assertion guards
        9e95c3a from the tree on     remap three modules, proved equivalent
                                     to 1.4's; M4 and M5 derated by 8% at
                                     global route clear 526 overflows;
                                     SIGNOFF PASS (``r13_release.rst``)
e13     9e95c3a, on r13              release 1.5 metal revision: the same
                                     patch and 25 nets, SIGNOFF PASS
                                     (``r13_release.rst``)
======  ===========================  ============================================

``signoff.csv`` holds the main figures of the last whole sign-off run, as
``signoff run --record`` wrote them; the ``record`` check holds later runs to
it. The pictures are made by ``make layout-png`` (``layout.png``), ``make
placement-png`` (``placement.png``), ``make clock-png``
(``clock_arrivals.png``) and ``make clock-tree-png`` (``clock_tree.png``),
each from the run that the record names. ``make cell-table`` writes the
``*_cell_table.rst`` files. The pictures, ``r13_cell_table.rst`` and
``signoff.csv`` are r13's and e13's (``signoff.csv`` holds both names), and
the older cell tables are r7's, r8's, r10's, r11's and r12's.
