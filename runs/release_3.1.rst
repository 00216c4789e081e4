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

Trials A and B took the RTL at 20 and 24 entries through release 3.0's flow unchanged, C to F added
release 3.1's flow settings. Slack is sign-off's (slow corner with OCV) where marked, else the
flow's. Skew and insertion are ``clk_core``'s with the SRAM clock pins, by the own clock check on the
flow's extraction for A to C and on sign-off's for D to F.

=====  =====================================================  ==========  ===========  ==============
trial  change                                                 placed WNS  routed WNS   skew, insertion
=====  =====================================================  ==========  ===========  ==============
A      20 entries, release 3.0's flow                         -0.414      +0.038       0.735, 2.878
B      24 entries, release 3.0's flow                         -0.567      +0.019       0.730, 2.424
C      20 entries, FAST RESPIN                                -0.415      +0.052       0.671, 2.922
D      24 entries, scan index back to 0, FAST RESPIN          -0.558      +0.031 s/o   0.682, 2.871
E      D with the read past the table defined, density 0.70   -0.371      -0.008 s/o   0.691, 3.232
F      E with a setup margin of 0.7 ns, planning reach 250    -0.371      +0.042 s/o   0.655, 3.198
=====  =====================================================  ==========  ===========  ==============

The worst placed paths are the SRAM reads, which the clock taps close after the tree, as in release
3.0 (``u_rob_lo`` to ``fetched_low``, -0.371 ns in E). Among logic paths the worst placed slack in E
is +0.230 ns (the table's scan index to ``entry_waiting``), so every logic path is within 5% of the
period before routing. In A and C the hit FIFOs' read paths through the merge read -0.414 ns
placed, 0.014 ns beyond 5% of the period, and met after the tree; at 24 entries they do not show.

D's RTL failed CI's equivalence check of the placed netlist (no relation found between the
registers, pointing at ``oldest_index``): the scan reads ``tmin`` at its index, which at 24 entries
is 5 bits wide, and at an index past the table, in states that no scan reaches, the RTL left the
read undefined, where synthesis chose a value of its own. The same failure came with the size
alone (trial B's netlist), and a trial with the read defined as 0 past the table proved equal, so E
takes that change. E also places at a density of 0.70 outside the placement regions, since D's
channel held 68.9% of its rows against the target of 0.66 that the floorplan check holds it to (E:
69.8%). Sign-off then read one path of the table 8 ps short (``skid_valid`` to ``drain_limit[15]``),
which the flow had at +0.018 ns, so F repairs with a setup margin of 0.7 ns. F's spare plan at the
planning reach of 260 um left one register 301.6 um from a spare scan flip-flop, so its plan uses
250 um (58 groups).

The tree builder gave E and F the same tree, whose insertion delay reads 3.232 ns (E) and 3.198 ns
(F, after its repair) at sign-off's slow corner against 3.0 ns, where D's read 2.871 ns. The latest sinks are the cluster table's registers.
The gated tree splits right below its root buffer, so the trunk step has nothing to size there, and
no further attempt on the tree was made in this session.

Release 3.0's misses
--------------------

Spare reach. The new bank and read-register gates of release 3.0 took the ungated clock leaves
near the SRAM output strips, and the spare plan placed groups by register distance alone, so the
nearest free leaf of the root gate's branch lay 306 and 333 um from the best spare flip-flop. The
plan (``flow/spare_plan.py --leaves``) now also judges each register by its nearest free leaf on its
own branch, as the own check does, and adds a group halfway between the register and that leaf
where no group serves both within the reach. Release 3.1's plan has 58 groups, two of them for the
leaves, and the own check gives 243.8 um in u_calib and 244.8 um in u_reorder (36 passed, 0 failed).

Scan hold buffers. In release 3.0, 209 of the 251 hold buffers on scan data inputs stood behind one
cluster entry's field gate, which the tree builder had hung two buffers below the root gate while
the other entries' gates hung three to four down, and stitching by place interleaved the flops of
all sixteen entry gates. Stitching now keeps the flops behind one register clock gate together in
their chain, at the mean of their places in the strip order. Release 3.1 has 341 hold buffers in
all (release 3.0: 362), with 111 scan data inputs behind them (251), and 189 SRAM inputs (104). The
remaining scan data inputs were not read further.

clk_ro insertion. The tree builder sized clk_ro's trunk, below its root buffer, as two buf_4 cells
each driving about 1,000 um of wire, which cost about 0.45 ns (release 3.0: 2.492 ns at sign-off).
The clock tree stage now sizes each listed clock's trunk down to the first split to buf_16, and
clk_ro reads 1.953 ns at most at sign-off's slow corner. The gated ``clk_core`` tree splits right
below its root buffer, so its trunk was left as built.

Release layout
--------------

``make fast31`` builds release 3.1 from the patch on 4 threads once release 3.0 is built: synthesis
at 8 ns, the flow with ``OUTLINE=compact GRADE=fast FLOW_RELEASE=3.1`` into
``build/argun_evc_fast_3.1_flow``, and the spare stage with the 58 groups of
``flow/spare_groups_fast_3.1.tcl`` into ``build/argun_evc_fast_3.1``. Releases 1.0 to 3.0 rebuild
beside it to their released DEFs.

.. image:: ../doc/layout_fast_3.1.png

Figures of the working build (trial F, flow inputs of commit 58c2bb2, DEF ebe510e4...), from
sign-off's ``slack``, ``electrical`` and ``parasitics`` checks, the own clock and reach checks on its
extraction, our own timing of the table on that extraction, the router's logs and
``runs/cell_kinds.py``:

=========================================  ==================  ==================
figure                                     release 3.0         release 3.1
=========================================  ==================  ==================
cluster table entries                      16                  24
cells after synthesis                      65,509              75,505
cells kept from synthesis                  60,712              69,505
clock tree buffers                         2,853               3,329
hold buffers                               362                 341
signal wire length, m                      6.474               7.661
vias                                       694,952             815,007
global-route gcell edges over capacity     838                 1,920
router violations                          0                   0
utilization, placed                        72.2%               73.9%
standard-cell density outside the regions  64.9%               69.8%
func setup, slow                           +0.050              +0.042
func hold, fast                            +0.077              +0.079
table's worst path, slow                   above +0.6 (tree)   +0.257
clk_core skew with SRAM pins, slow         0.676               0.655
clk_core insertion, slow                   2.496               3.198 (miss)
clk_ro insertion, slow                     2.492               1.953
spare flip-flop reach, worst               332.8 um            244.8 um
=========================================  ==================  ==================

Failed or not run
-----------------

* The own clock check misses ``clk_core``'s insertion delay, 3.198 ns against 3.0 ns at the slow
  corner (``signoff/pending``).
* Sign-off's ``clocks`` check, the whole ``make signoff``, ``--release``, the recording run, power, IR
  drop, DRC and LVS were not run on trial F. Trial D's build passed sign-off's ``clocks`` check.
* The hand-off views of trial F were written and checked (five view checks, the LEF's outline and
  every pin equal to release 3.0's, the moved-pin cases failing as they must), by the targets that
  ``make check-handoff-3.1`` runs, but not through that target itself.
* Mutants 3, 6 and control 107 of release 3.1's draw survive and were not examined.
