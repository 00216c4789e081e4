Release 3.4
===========

Release 3.3 took a hit that merged one other entry in the hit's own cycle, but a hit that linked k
open entries, k of 2 or more, held the cluster table for k cycles while the entries after the lowest
were read one a cycle through the classifier's readout port. Groups of four hits whose last links
three parts then passed at two thirds of a hit per core cycle, below the requirement's one hit per
core cycle. Release 3.4 takes such merges without the hold (specification, "Release 3.4 wide
merge"). The RTL and bench change is ``eco/argun_evc_3.4.patch`` on release 3.3's patched sources,
and the flow is release 3.3's with ``FLOW_RELEASE=3.4`` (sections WIDE MERGE and WIDE MERGE SPARES
of the flow settings), laid out anew in release 3.0's die and with its pins.

The failure before the mend
---------------------------

The bench's ``merge_wide`` case sends 1,500 groups of four hits and then 1,500 groups of five, each
group on one port, every port offering at each edge. On release 3.3's RTL every record is right and
the rate is two thirds of the specification's:

.. code-block:: text

   merge wide, four hits: 1083 hits taken in 1620 core cycles (window 12960.0 ns), 1084 hits in the records sent meanwhile
   FIGURE merge_wide_four_hits_per_cycle 0.669
   merge wide, five hits: 1010 hits taken in 1620 core cycles (window 12960.0 ns), 1005 hits in the records sent meanwhile
   FIGURE merge_wide_five_hits_per_cycle 0.623
   BENCH FAIL at 238976.7 ns (merge_wide): merge wide, four hits: 0.6685 hits taken per core cycle, at least 0.99 expected

On release 3.4's RTL both streams take 1,620 hits in 1,620 core cycles (1.000), with all 3,000
records equal to their exact words and to the model.

Design
------

Adding every merged entry in the hit's cycle needs a sum over all entries, which took a trial of
release 3.3 to 115,345 cells. The table has the bandwidth to add them later, since every entry
leaves it once, but not a second write in the cycles of the hits that follow. Release 3.4 therefore
keeps release 3.3's merge of the lowest other entry and makes the others parts of the joined entry.
A part keeps its fields, and is added to its root one a cycle through the readout port, beside a
hit that opens a new cluster (two bank buses for the two writes), while a beat waits, or with a hit
that joins the root. Four sets hold the parts of four merges. Until its last part is added, the root
counts as expired only when every part has passed its window, and closes, is evicted or flushed
only afterwards. A merge with parts is taken at once only under a bound (58 hits, the hit's page), so
that the root's stop and near flags stay those of the whole cluster while its parts wait.

Two whole counts at once were tried before the bound: a sum of the counts of every merged entry and
a count of the moved slots. Both were exact, and both cost 1,000 to 1,400 cells and put the count on
the path to the stop flags (synthesis estimate -0.34 to -0.57 ns at 95%).

The plan and RTL were reviewed before the layout (design review, W1 to W6). A draft that merged a
root whose parts still waited handed the parts to an entry that a FLUSH behind closed at once, and
lost a part's energy (W1); its close test in the merge cycle missed a merged root's parts (W2). A
hit that matches such a root now waits for its parts, and the first part of a merge is planned in
the merge's cycle, which keeps every shape the review built at or below release 3.3's cycles:

======================================================  ============  ============
review case (table alone, classifier always ready)      release 3.3   release 3.4
======================================================  ============  ============
groups of four and of five, four groups to a bin        k cycles      1 beat a cycle
groups of six, the second link merging the root         2,701 cycles  2,401 cycles
a merge of four others (three parts), 200 clusters      2,201 cycles  2,201 cycles
a merge of three others, parts of 15 hits, 200          9,801 cycles  9,801 cycles
a merge of three others, 200 clusters                   1,401 cycles  1,001 cycles
======================================================  ============  ============

Synthesis
---------

Release 3.4's RTL at the synthesis aims tried, all at 8 ns (``SYNTH_AIM``, ``tools/README.rst``):

=====  ===========  ======================================================
aim    cells        worst path by ``report_checks``
=====  ===========  ======================================================
0.90   97,479       SRAM reads, -0.021 ns by the estimate
0.95   96,401       classifier divider -0.36 ns
0.97   96,691
0.98   96,044       energy moments -0.57 ns
1.00   95,786       classifier divider -0.79 ns
=====  ===========  ======================================================

Release 3.3's RTL gives 93,146 cells at 0.95 and 95,186 at its own 0.85, so the parts cost about
3,300 cells at one aim, 650 of them in the two bank buses. Only the aim of 1.0 keeps the netlist
under the bar of 96,000, with 214 cells to spare. The flow's placement started from -1.185 ns and
its repair closed every path by the routing stage.

Layout
------

The flow is release 3.3's with three changes, each found on a layout and kept for the next.

The first two concern the clock tree and were found on release 3.3's netlist. Its repair ECO had
moved hit FIFO 0's read gate, 43.5 um from its one tree buffer, out of its region, and the
legalizer left it 137 um away, so its 40 registers came 0.21 ns late, the latest of ``clk_core``. A
tree buffer that a gate alone drives from farther than 20 um now moves beside the gate. The cluster
table's entry gates each clock 133 registers over about 1,300 x 700 um through three levels, which
came up to 0.73 ns after the earliest SRAM; their branches take buf_16 cells and buf_8 leaves. On
release 3.3's netlist the two took ``clk_core``'s skew with the SRAM clock pins from 0.756 to
0.651 ns at sign-off's extraction.

On release 3.4's first layout (DEF a291fd2d) the skew read 0.694 ns, but the own spare reach check
missed on one item by far: an event FIFO read register at (3715, 144) lay 717 um from the nearest
ungated ``clk_tx`` leaf, which a spare flip-flop for it must reach, so no plan could bring one
within 300 um (478 um measured; release 3.3's layout read 301 um for that item). The placer had put the FIFO's 64
read registers and their head gate by their storage words, up to 450 um east of the serializer.
They now join the serializer's region after global placement, each at the nearest point inside it.
Put in the region from the floorplan on, they made the placer move the table's drain limit 1,900 um
and miss setup by 0.07 ns, so that variant was dropped. The second layout (DEF 77100dd0) passed the
spare reach, but its tree came out 0.2 ns faster with the SRAM taps 0.24 ns earlier, and the skew read
0.735 ns: u_rob_hi at 1.853 ns, whose reads need their lead (setup +0.068 ns), and 260 registers of
the ungated tree after 2.55 ns. The third change therefore moves the four earliest SRAMs (u_rob_hi,
u_cal7, u_cal3, u_cal0) and their output registers' gates one buf_2 later together, each through a
buffer of its own, so that their leads stay.

========================  ==========  ==========  ========  ========  =========  ==============
layout (release 3.4)      setup ns    hold ns     skew ns   reach um  DRC        routed DEF
========================  ==========  ==========  ========  ========  =========  ==============
1, tree changes           +0.068 s/o  +0.064 s/o  0.694     478 miss  0          a291fd2d
2, 1 with the FIFO region +0.068 s/o  +0.104 s/o  0.735 mis 265.9     0          77100dd0
3, 2 with later SRAMs     +0.080 s/o  +0.110 s/o  0.684     264.2     0          d686d94c
========================  ==========  ==========  ========  ========  =========  ==============

Setup and hold are sign-off's (s/o, slow corner with OCV and fast corner), the skew the own clock
check on sign-off's extraction at the slow corner, the reach the own spare check. On the third
layout the flow read setup +0.060 ns and hold +0.094 ns after the repair ECO, which moved 12 clock
gates; the plan gives 73 spare groups. Its placement started from -1.185 ns, from synthesis at
100%, and a recovery miss after the tree (-0.421 ns, through 19 buffers that the placement's repair
had strung on the core chip reset's net) was closed by the routing stage's repair. Every earlier
release rebuilt to its own DEF beside it.

Sign-off
--------

Sign-off ran in parts on the third layout, ``signoff run signoff/argun_evc_fast_3.4.toml --only``
with every check but the function checks, the DRC and the recorded row (``make fast34-function``
ran those function checks beside it on the same RTL and bench but for the link groups added last):

.. code-block:: text

   PASS  slack        39 of 39 items passed, 549 s
   PASS  clocks       28 of 28 items passed, 1085 s
   PASS  gatesim      24 of 24 items passed, 1756 s
   PASS  lvs          11 of 11 items passed, 2583 s
   ERROR goals        5 of 7 items passed, 0 s
   figures: synth_cells=95776 ... power_mw=18.166 period_ns=8 setup_slack_ns=0.079873 hold_slack_ns=0.10973
   SIGNOFF FAIL argun_evc_fast_3.4 (not signed off): 23 passed; failed: goals; ... not run: lock, design, bench, coverage, mutants, drc, ...

The goals failed only for want of the bench's figures, which a part without the bench does not
measure; the function run gave them (125 Mhit/s, 62.5 Mevent/s, merge rate and both wide streams
1.000). Setup is +0.080 ns on the reorder SRAM's reads at the slow corner with OCV, hold +0.110 ns
at the fast corner, power 18.166 mW on the workload at the typical corner, static IR drop 0.023%,
LVS and routing clean, wire 9.334 m. The function run passed the bench (18 items; the runs took
79 s on a loaded machine), coverage (lines 100%, branches 97.9%) and mutants at 93.3% (28 of 30, 3
more proved equivalent) and control 70.0% (14 of 20, the bar): survivors 9 and 109 (``req_sync``
stuck at 1 in ``u_cfg_cross``), 22 (the merge hold's page test of the second entry below the hit's
page), 95 (the slot move into ``slot_entry`` stuck at 0), 102 (one entry's field write stuck at 1
for its late flag), 104 and 108 (one entry's field write stuck for its one-page flag) and 106
(``is_hit`` stuck at 1 in a slot's load enable). The link case then gained 22 clusters open at once,
ten with late hits, which fail with one entry's late flag written in every cycle; CI's run on a
clean clone of 56a9a09 with it gave 93.3% and control 75.0%, with 102 caught.

The own checks on the third layout, with that run's extraction where they need one: the clock check
passed every clock at both corners (``clk_core`` 1.914 to 2.598 ns at the slow corner, skew 0.684 ns
with the SRAM clock pins; ``clk_ro`` 1.916 to 2.186 ns), the spare reach passed 36 of 36 (worst
264.2 um, u_calib's nor3), the floorplan check 86 of 86 (utilization 81.3%, 81.0% of the rows outside
the regions against the target of 0.82), the pin places 229 of 229 equal to release 3.0's, the scan
shift through all 8 chains, the four-state check on the RTL and the final netlist, and ``make
check-handoff-3.4`` (LEF outline and pins equal to release 3.0's). Each bad input failed its check.

Not run: the DRC with the kit's extra rules, ``make signoff`` on a clean clone with its recorded row,
and the release run, which needs that row.
