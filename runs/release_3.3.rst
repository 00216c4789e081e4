Release 3.3
===========

Release 3.2's cluster table took a hit that linked open entries as a join and then stood for the
merge: one cycle for the bound test, one for each merged entry read through the classifier's
readout port and one for the last write, k + 2 cycles for k merged entries. Clusters that arrive in
two parts then passed at half a hit per core cycle, against the specification's one hit per core
cycle. Release 3.3 takes a merge of one entry in the hit's own update cycle (specification,
"Release 3.3 merge rate"). The RTL and bench change is ``eco/argun_evc_3.3.patch`` on release 3.2's
patched sources, and the flow is release 3.0's with ``FLOW_RELEASE=3.3`` (section MERGE RATE of
the flow settings), laid out anew in release 3.0's die and with its pins.

The failure before the mend
---------------------------

The bench's ``merge_rate`` case sends 2,500 groups of three hits, two that open two entries and one
that links them, at the ports' full rate. On release 3.2's RTL every record is right and the rate
is half the specification's:

.. code-block:: text

   merge rate: 1536 hits taken in 3078 core cycles (window 24624.0 ns), 1536 hits in the records sent meanwhile
   FIGURE merge_rate_hits_per_cycle 0.499
   BENCH FAIL at 152816.7 ns (merge_rate): merge rate: 0.4990 hits taken per core cycle, at least 0.99 expected

On release 3.3's RTL the same case takes 3,078 hits in 3,078 core cycles (1.000) and passes.

Design
------

The bound test moved to the hit's update stage, where the entries stand as before the hit, and
reads stop and near flags written with each entry's fields. The lowest other matching entry is
read through the readout port and added with the hit as a third operand, and the next beat's
match, free test and close test count the merged entries as the joined one in that cycle. The
slots of every merged entry move in that cycle through the owner test, and the releases due then
wait one cycle. A merge that may leave the entry near a bound holds the next beat for one cycle.
A hit that merges k entries, k of 2 or more, still holds the table, for k cycles (release 3.2:
k + 2).

Merging every linked entry in the hit's cycle was tried first. Its sums of 25 operands and trees
of comparisons over all entries synthesized to 115,345 cells with the update 3.76 ns short of
the period, far over the size bar of 96,000 cells, so it was dropped.

The synthesizer's aim of 80% of the period built the new update and match paths with about 2,500
more cells (97,306 in all, over the bar). Release 3.3 is synthesized at an aim of 85%
(``SYNTH_AIM``, ``tools/README.rst``), which gave 94,834 cells on the first RTL and 95,186 on the
released one. The first layout at that aim missed by 0.78 ns from ``merge_active`` through the
readout port's select into the entries' earliest pixel, after which the port's select for a merge
comes from a register of its own.

The plan was reviewed before the release layout (design review, V1 to V4). The review found that a
merge which stops its entry could be closed by the next beat before the stop flag was written, so
the record lost its split flag (V1). The split flag now reads the stop flag as well, and the bench's
``link`` case has two 63-hit merges closed at once by the flush and by a mark, which fail without
that fix.

Trials
------

Every trial is release 3.3's RTL in release 3.0's outline with its pins, at ``THREADS=4`` and the
synthesis aim of 85%. Slack is the flow's own after its final stage unless marked s/o (sign-off,
slow corner with OCV, on the layout with spares and the repair stage). Clock figures are the own
check at the slow corner, on the flow's extraction unless marked s/o.

=====  ==========================================================  ========  ==========  ========  ============================
trial  change                                                      cells     setup       hold      clk_core, skew, clk_ro
=====  ==========================================================  ========  ==========  ========  ============================
1      release 3.2's flow settings                                 94,834    +0.028      +0.026
2      1 with the regions open during the tree and buf_16          94,834    +0.008      +0.061    2.495, 0.626, 1.793
3      2 with the split flag fix                                   95,550    -0.784      +0.103    2.647, 0.683, 1.923
4      3 with the readout port's merge select in a register        95,186    +0.029      +0.123    2.621, 0.624, 1.692
4      with spares (51 groups) and the repair stage                95,186    +0.025 s/o  +0.090    2.870, 0.756, 2.034 s/o
5      4 with the repair stage's clock sizes                       95,186    +0.015 s/o  +0.029    2.877, 0.764, 2.033 s/o
6      4 with a tree buffer distance of 200 um                     95,186    +0.038      +0.077    5.127, 0.655, 2.979
=====  ==========================================================  ========  ==========  ========  ============================

Trial 3's miss ran from ``merge_active`` through a chain of buffers on its fanout and the readout
port's select into the entries' earliest pixel (0.28 ns of it clock skew, the launch on a late
branch), and trial 4 takes the merge's port select from a register. Its spare stage stopped at the
room of 30 um, where the legalizer shifted a start cell by 66 um, over the stage's bound of twice
the room; with a room of 40 um, 1,059 start cells moved by at most 45.1 um and their 2,837 nets were
routed again. The repair stage moved 12 clock gates beside their buffers and resized or added 22 cells. Trial 4 is the working
build (routed DEF 51599f7525e2ac16cb85fd2ead012554), whose sign-off ``slack``, ``electrical`` and
``clocks`` checks passed (setup +0.025 ns on the reorder SRAM's reads, hold +0.090 ns).

Clock tree
----------

Release 3.2's misses at the slow corner came from its placement regions, which keep the tree's
cells out. The hit FIFOs' registers hang in the gaps up to 530 um from their leaf buffers, and the
tree builder balanced every branch to those: ``clk_ro`` took 14 to 16 levels, where release 3.1
took 8 to 9. Release 3.3 builds the tree with the regions open and stands them again afterwards
with the tree's cells inside, and adds buf_16 to the tree's cells, since stages drive up to 900 um
of wire. Three attempts were made on the skew with the SRAM clock pins, which the first left over
the limit:

=========  =============================================================  ==========  ==========  ========
attempt    change                                                         clk_core    skew        clk_ro
=========  =============================================================  ==========  ==========  ========
3.2        release 3.2 as signed off                                      3.071 ns    0.901 ns    2.808 ns
1          regions open during the tree, buf_16 among its cells           2.870 ns    0.756 ns    2.034 ns
2          1, and the repair stage sizes gate drivers and gated branches  2.877 ns    0.764 ns    2.033 ns
3          1, and a tree buffer distance of 200 um                        5.127 ns f  0.655 ns f  2.979 f
=========  =============================================================  ==========  ==========  ========

Figures are the own clock check at the slow corner on sign-off's extraction, f on the flow's
extraction. The earliest sink is the reorder SRAM ``u_rob_hi``'s clock pin, whose lead of about
0.51 ns over its output registers its reads need (sign-off setup +0.025 ns on those reads). The
latest are hit FIFO 0's read registers, behind a gate that a buf_2 leaf drives at 0.15 ns of slew
(2.870 ns), and the cluster table's entry registers, which lie up to about 600 um from their gates
on one wire (2.85 ns). Attempt 2 resized 217 tree buffers in the repair stage; a probe of the sizes
alone on sign-off's extraction read 0.672 ns, but the rebuilt layout moved and rerouted them and
read 0.764 ns, with hold down from +0.090 to +0.029 ns. Attempt 3 buffered every long tree wire
and took the insertion far over its limit. Both were reverted, and the release keeps attempt 1,
whose skew stays listed in ``signoff/pending``.

Sign-off
--------

``make signoff THREADS=4 SIGNOFF_JOBS=14 SIGNOFF_ARGS=--record`` (release 3.3 is the default) ran
on a clean clone of 44218b4, which built every release and release 3.3's routed DEF 51599f75. The
whole sign-off gave **SIGNOFF PASS**, 30 passed, the DRC with the kit's extra rules included
(9,518 s of it), and make ended with exit 2 after 9,700 s on the own checks' misses below. Its
recorded row is in ``runs/signoff.csv``:

.. code-block:: text

   PASS  slack        39 of 39 items passed
   PASS  clocks       28 of 28 items passed
   PASS  drc          3 of 3 items passed, 9518 s
   figures: synth_cells=95176 power_mw=18.231 setup_slack_ns=0.025335 hold_slack_ns=0.090297
   SIGNOFF PASS argun_evc_fast_3.3: 30 passed; not applicable: rebuilt, levels, faults, record

Setup is +0.025 ns on the reorder SRAM's reads at the slow corner with OCV, hold +0.090 ns at the
fast corner, static IR drop 0.034%, wire 8.740 m with 1,003,707 vias, mutants 90.0% (control
85.0%), lines 100%, branches 98.1%.

Of the own checks the floorplan check passed (86 items, utilization 80.6%, 79.5% of the rows outside
the regions against the target of 0.82), as did the pin places (229 of 229 equal to release 3.0's)
and ``make check-handoff-3.3`` (LEF outline and pins equal to release 3.0's), each bad input
failing. The spare reach check missed on three items by 1.0 to 7.7 um and the clock-tree check on
``clk_core``'s skew, both listed in ``signoff/pending``. The scan shift (8 chains, 3,581 shift cycles, the 102 spare flip-flops in
none) and the four-state check on the RTL and the routed netlist passed. These own checks ran on
the working build, whose routed DEF equals the clean clone's, with the sign-off run's extraction.

CI ran on clean clones with an empty home directory: 10 of 10 steps passed on fd9795a in 21 min
and on 490731a, with the bench's slot-move groups (acea780), in 30 min beside the sign-off run
(mutants 90.0%, control 85.0%; lines 100%, branches 98.1%). The slot-move groups came after the
sign-off clone; they change no RTL and no flow input.

What failed or went unchecked
-----------------------------

* Merges of three entries or more still hold the table for k cycles, and no bench case measures
  their rate.
* The skew with the SRAM clock pins and the spare reach stay missed on the released layout, after
  the attempts above for the skew and none for the reach.
* Mutant survivor 22 (the merge hold's page test) is judged by reasoning, not by a test: it drops
  only holds from which no stop can follow. Control survivor 96 (a merge's slot move) stayed alive
  in the draw on 490731a, although the link case's slot-move groups fail with the move removed
  from every slot; it was not examined further. Survivors 6, 107 and 110 were not proved.
* The release run (``signoff run --release``) was not run: it needs the recorded row, which the sign-off run above wrote at its end, and
  it stays open for release 3.3.
