Release 3.1
===========

Release 3.1 is release 3.0 with a cluster table of 24 entries, sized from the real-time case of
run record "Cluster table at 125 Mhit/s", in release 3.0's die and with its pins. The RTL patch
(``eco/argun_evc_3.1.patch``, on release 3.0's patched sources) sets ``CLUSTER_ENTRIES`` to 24 in the
RTL and the bench, returns the eviction scan's index to 0 after the last entry (design review, T7),
and adds the bench's real-time, straggler and first-strobe cases. The flow is release 3.0's with
``FLOW_RELEASE=3.1`` (section FAST RESPIN of the flow settings).

Trials
------

Trials A and B took the RTL at 20 and 24 entries through release 3.0's flow unchanged, C and D
added release 3.1's flow settings. Slack and skew are the flow's own figures unless the column
names sign-off (sign-off's extraction, slow corner with OCV). Skew is ``clk_core``'s with the SRAM
clock pins, by the own clock check.

=====  ===============================================  ============  ============  =============  =====================
trial  change                                           placed WNS    routed WNS    table path     skew, insertion
=====  ===============================================  ============  ============  =============  =====================
A      20 entries, release 3.0's flow                   -0.414        +0.038        +0.764 (tree)  0.735, 2.878
B      24 entries, release 3.0's flow                   -0.567        +0.019        +0.221 (tree)  0.730, 2.424
C      20 entries, FAST RESPIN                          -0.415        +0.052        not read       0.671, 2.922
D      24 entries, scan index fix, FAST RESPIN          -0.558        +0.017        +0.329         0.682, 2.871
                                                                      +0.031        (sign-off)     (sign-off)
                                                                      (sign-off)
=====  ===============================================  ============  ============  =============  =====================

The worst placed paths are the SRAM reads, which the clock taps close after the tree, as in release
3.0 (u_rob_lo to ``fetched_low``, -0.558 ns in D). Among logic paths the worst placed slack in D is
-0.054 ns (reorder drain bin to ``input_hit``), within 5% of the period, and the table's match and
write-back reads +0.248 ns placed. In A and C the hit FIFOs' read paths through the merge read
-0.414 ns placed, 0.014 ns beyond 5% of the period, and met after the tree. No RTL change was made
for them, since the release takes 24 entries (D), where they do not appear below 0.

At 24 entries the table's worst path is the match into the joined-entry select copies
(``drain_limit`` to ``fold_select_y``), +0.329 ns at sign-off's slow corner, read by our own timing on
sign-off's extraction. Sign-off's worst setup path is an SRAM read, +0.031 ns (release 3.0:
+0.050 ns).

Release 3.0's misses
--------------------

Spare reach. The new bank and read-register gates of release 3.0 took the ungated clock leaves
near the SRAM output strips, and the spare plan placed groups by register distance alone, so the
nearest free leaf of the root gate's branch lay 306 and 333 um from the best spare flip-flop. The
plan (``flow/spare_plan.py --leaves``) now also judges each register by its nearest free leaf on its
own branch, as the own check does, and adds a group halfway between the register and that leaf
where no group serves both within the reach. Release 3.1's plan has 57 groups, two of them for the
leaves, and the own check gives 256.5 um in both u_calib and u_reorder (36 passed, 0 failed).

Scan hold buffers. In release 3.0, 209 of the 251 hold buffers on scan data inputs stood behind one
cluster entry's field gate, which the tree builder had hung two buffers below the root gate while
the other entries' gates hung three to four down, and stitching by place interleaved the flops of
all sixteen entry gates. Stitching now keeps the flops behind one register clock gate together in
their chain, at the mean of their places in the strip order. Release 3.1 has 222 hold buffers in
all (release 3.0: 362), with 122 scan data inputs behind them (251). The remaining ones sit between
leaves of different gates at the group boundaries and were not read further.

clk_ro insertion. The tree builder sized clk_ro's trunk, below its root buffer, as two buf_4 cells
each driving about 1,000 um of wire, which cost about 0.45 ns (release 3.0: 2.492 ns at sign-off).
The clock tree stage now sizes each listed clock's trunk down to the first split to buf_16, and
clk_ro reads 1.860 to 2.111 ns at sign-off's slow corner. The gated ``clk_core`` tree splits right
below its root buffer, so its trunk was left as built.

Release layout
--------------

``make fast31`` builds release 3.1 from the patch on 4 threads once release 3.0 is built: synthesis
at 8 ns, the flow with ``OUTLINE=compact GRADE=fast FLOW_RELEASE=3.1`` into
``build/argun_evc_fast_3.1_flow``, and the spare stage with the 57 groups of
``flow/spare_groups_fast_3.1.tcl`` into ``build/argun_evc_fast_3.1``. Releases 1.0 to 3.0 rebuild
beside it to their released DEFs.

.. image:: ../doc/layout_fast_3.1.png

Figures of the working build, from sign-off's ``slack``, ``electrical``, ``parasitics`` and ``clocks``
checks and the own clock and reach checks on its extraction, the router's logs and
``runs/cell_kinds.py``. These checks ran on the build with a spare plan that still held release 3.0's
hand-placed group (DEF 1e2ea302...). The release build's plan drops that group (DEF 939606f6...),
which moves only spare cells and their tie nets, and on it only the ``parasitics`` check and the own
reach check were run again. The clock trees, the signal nets and their repair are those of one flow
run in both.

=========================================  ==================  ==================
figure                                     release 3.0         release 3.1
=========================================  ==================  ==================
cluster table entries                      16                  24
cells after synthesis                      65,509              74,970
cells kept from synthesis                  60,712              68,946
clock tree buffers                         2,853               3,385
hold buffers                               362                 222
signal wire length, m                      6.474               7.501
vias                                       694,952             806,445
global-route gcell edges over capacity     838                 1,507
router violations                          0                   0
func setup, slow                           +0.050              +0.031
func hold, fast                            +0.077              +0.080
table match and write-back, slow           above +0.6 (tree)   +0.329
clk_core skew with SRAM pins, slow         0.676               0.682
clk_core insertion, slow                   2.496               2.871
clk_ro insertion, slow                     2.492               2.111
spare flip-flop reach, worst               332.8 um            256.5 um
=========================================  ==================  ==================

Failed or not run
-----------------

* Sign-off's ``parasitics`` check fails on one net, ``spare47_tie_net5``: the extraction splits its
  resistor network in two, the tie cell apart from the seven spare inputs, while the DEF's wire
  joins all eight pins. A spare plan without release 3.0's hand-placed group gave the same group and
  the same failure. The row stands in ``signoff/pending``, and the cause was not found.
* The whole ``make signoff`` and ``--release`` runs of release 3.1 were not run in this session.
* The recording run, power, IR drop, DRC and LVS of release 3.1 were not run.
