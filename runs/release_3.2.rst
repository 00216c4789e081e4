Release 3.2
===========

Release 3.1's cluster table joined a hit to the lowest open entry whose bounding box, grown by one
pixel, and whose ToA span, grown by the window, held it, and it never merged entries. A hit that
linked two open entries therefore joined only one of them, and a hit next to an entry's box joined
it while touching no hit of the cluster, so the records depended on the arrival order inside a bin.
Release 3.2 keeps each hit of an open entry in one of 64 pixel slots, links a hit to the slots one
pixel away or closer whose toa lies within the window, and merges every entry that the hit links
(specification, "Clustering"). The RTL, model and bench change is ``eco/argun_evc_3.2.patch`` on
release 3.1's patched sources, the flow is release 3.0's with ``FLOW_RELEASE=3.2`` (section CLUSTER
MEND of the flow settings), in release 3.0's die and with its pins.

The failure before the mend
---------------------------

The bench's new ``link`` case, run with the new model and bench on release 3.1's RTL, fails on the
two cases that the mend is for. Lines from that run:

.. code-block:: text

   link, order (31, 94) (33, 94) (32, 94): unexpected record 00803208ccaf01f8 (flags 0000 size 2 energy 200 toa 9010 y 1504 x 504)
   link, order (31, 94) (33, 94) (32, 94): unexpected record 00401908ccaf0210 (flags 0000 size 1 energy 100 toa 9010 y 1504 x 528)
   link, order (31, 94) (33, 94) (32, 94): missing record 00c04b08ccaf01f8 (flags 0000 size 3 energy 300 toa 9010 y 1504 x 504) (x1)
   link, order (33, 94) (31, 94) (32, 94): missing record 00c04b08ccaf01f8 (flags 0000 size 3 energy 300 toa 9010 y 1504 x 504) (x1)

With the second electron at (14, 94) fifth or sixth in the order, release 3.1 sends the one record
01809608feaf40a8 (size 6, energy 600) in place of 01407d08feaf40a8 and 00401908feaf00e0. The
groups in which the linking hit comes first or second pass on release 3.1 as well, since the box
then grows through the linking hit before the far hit arrives. The same run fails the link case's
later groups (a merge beside an entry of 60 hits, and an eviction for a slot, which release 3.1 does
not have).

Design and bench
----------------

The plan was reviewed before the layout (design review, U1 to U7). The first draft had 48 slots,
sized from the average of 2.5 hits a cluster, which the review showed too few at the peak and too
few for a 63-hit entry, so the release has 64, the most that the size bar leaves room for.

The bench found three faults in the first RTL, each fixed before the layout that the figures come
from:

* A new entry was opened while the hit that needed it waited for a slot or for a merge, so an
  entry without a hit took its place. The real-time case at TW = 32 then stalled with 979 hits
  queued, and the join case sent a zero-sum record.
* A stopped entry that stayed open kept a release pending in every cycle, so a hit that found
  every slot taken waited for a release that freed nothing and never evicted. The link case's
  slot eviction beside a stopped entry hung there. The wait now counts only releases that free a
  slot.
* The sums' saturation, added for merges past 64 hits, could never act, since every hit of an
  entry that takes hits holds a slot. It was removed, with the model's.

Trials
------

Every trial is release 3.2's RTL in release 3.0's outline with its pins, at ``THREADS=4``. Slack is
the flow's own after its final stage unless marked s/o (sign-off, slow corner with OCV), and the
density is that of the standard cells over the rows outside the placement regions, by the own
floorplan check on the layout with its spares.

=====  ========================================================  ========  ===========  ========
trial  change                                                    cells     routed WNS   density
=====  ========================================================  ========  ===========  ========
P      48 slots, slot test in the match cycle, CI pins (placed)  92,458    -0.446 pl.   n/a
1      64 slots, slot test a stage early, bound test and release  97,442    +0.054       91.0%
       a cycle late, release 3.1's regions, density 0.80
2      one owner test for the release and the move of a merge    94,343    +0.039       88.3%
3      north and south unit regions 60 um deep, 40 um beside     94,343    +0.008       80.5%
4      3 with density 0.82, synchronizer links kept, reach 230   94,343    -0.047       n/a
5      ``merge_active`` in a register, no saturation             94,496    +0.029       81.5%
6      regions 30 um deep, 10 um beside, density 0.80            94,496    -0.017       n/a
7      5 with the slot wait fixed, spare plan within 300 um      94,496    +0.053       80.7%
8      7 with release 3.1's regions at a density of 0.88         94,496    +0.018       88.3%
9      7 with the spare plan within 280 um and room for spares   94,496    +0.053       80.9%
10     9 with the repair ECO on the routed database              94,496    +0.055 s/o   80.9%
=====  ========================================================  ========  ===========  ========

Trial 1 met timing but filled the channel outside the regions to 91.0% of its rows against the
target of 0.80, put the utilization at 81.4% beyond the band of 80%, and left 50 of the 66 items of
the spare reach check beyond 300 um. Its cell count, 97,442, was over the size bar of 96,000 (1.5 times the
planned 64,000). Trial 2 brought the cells to 94,343 with one test of each slot's entry label that
serves both the release of a closed or stopped entry and the move of a merged one (stopped entries
release nothing during a merge). The regions of the four hit FIFOs and the serializer, whose cells
fill a few percent of them, then gave part of the channel back in trial 3 (0.87 to 0.67 mm2 of
rows), which brought the density to 80.5%. Its clock tree put the two stages of a hit FIFO's pointer
synchronizers on leaves 0.19 ns apart, and hold repair put a buffer between them (the floorplan
check's chain test found it), so from trial 4 the flow keeps those nets as they are during hold
repair; without the buffer the fast corner reads +0.05 ns there. Trial 4 read the table's readout
select from ``merge_pending`` through its OR, -0.047 ns into the classifier's input register, which
trial 5 takes from a register of its own. Trial 6 cut the regions further and lost timing in the
hit FIFOs' nets and the table's match, so the release keeps trial 5's settings.

Sign-off's ``slack`` check passed on trial 5 at both corners. Its ``electrical`` check found two
output pins over their capacitance limit (a hit FIFO pointer synchronizer's second stage, 340 fF
against 300 fF, and a hit FIFO storage bit, 316.5 fF), its ``clocks`` check 16 clock pins of hit FIFO
0's storage over the slew limit at the typical corner (321.7 ps against 150 ps), its ``parasitics``
check two tie nets of spare groups 51 and 91 without complete parasitics, and the own reach check
spare scan flip-flops up to 523.3 um from a register (groups at the west end of the channel were
legalized up to 768 um from their places).

Trial 7 was the working build until the repair ECO (routed DEF ccce741944ade2511357180fc24bae63). Its RTL
is trial 5's with the fix of the slot wait, which changed the placement enough that no spare plan
within 250 or 270 um exists: hit FIFO 2's registers beside their macro lie 416 um from where a group
may stand. The plan within 300 um has 49 groups. Sign-off on trial 7:

.. code-block:: text

   PASS  size, placement, antenna, frozen, parasitics, routing
   FAIL  slack        38 of 39 items passed
         fail setup/func/slow_1p08V_125C: -0.12761 ns, g_hit[3].u_hit_fifo.u_fifo.rd_data[6]$_DFFE_PP0P_/Q
         to g_hit[0].u_hit_fifo.u_fifo.rd_data[37]$_DFFE_PP0P_/D; 1 of 31609 endpoints miss
   FAIL  clocks       27 of 28 items passed
         fail port_skew/func/slow_1p08V_125C/clk_ro: 0.64248 ns (at most 0.5), 87 of 1323 port registers over
   FAIL  electrical   15 of 19 items passed
         fail capacitance/func/slow_1p08V_125C: 2 pins over; worst _128689_/Y 336.4 fF (at most 300)
   figures: synth_cells=94280 setup_slack_ns=-0.12761 hold_slack_ns=0.062616 wire_length_um=9.1218e+06

The own floorplan check passes (utilization 80.7%, 80.7% of the rows outside the regions against
the target of 0.82, every chain with its synchronizer stages next to each other), the pin check
finds all 229 pins in release 3.0's places, and the reach check misses 33 of 59 items, worst 422.2
um. The congestion map gathers where the hit FIFOs under their gaps meet the channel, and each miss
lies on a hit FIFO's nets, so trial 8 gave the gap regions back their release 3.1 size at a density
of 0.88. Its electrical and parasitics checks passed, but two setup endpoints of the hit FIFOs'
read into the merge missed by up to 0.214 ns, the density reached 88.3% against 0.88, and the reach
check's worst item was 763.2 um, so trial 7 stayed the base of the repair below.

Repair ECO and spares
---------------------

The three sign-off misses of trial 7 had one cause. A hit FIFO's word clock gates and its head
gate are unit cells, so they stay in the FIFO's placement region under the gap, while the tree
builder places the buffer that each gate drives, and the gate's own clock and enable drivers, in
the channel below. A gate up to 428 um from its buffer drives that wire alone with the kit's only
size of gate, so its slew reached 0.80 ns and its registers got their clock up to 0.8 ns late.
Hit FIFO 3's head gate launched the failing setup path, and the late word gates of hit FIFOs 1
and 2 were the port registers over the skew bound. The two nets over 300 fF are hit FIFO 0's
write data, driven by one-size inverters in the channel into hold buffers at the storage
registers, 300 um north. From the probe on sign-off's extraction:

.. code-block:: text

   g_hit[2].u_hit_fifo.u_fifo.g_word[0].u_gate.u_cell/GCLK (sg13g2_slgcp_1)   0.124 pF  slew 0.785  delay 0.646
   clkbuf_0__001472_/X (sg13g2_buf_16)                                      0.081 pF  slew 0.083  delay 0.314
   _128689_/Y (sg13g2_inv_1)   0.336 pF  slew 1.726  delay 1.225  -> hold47068/A at (868, 1087), driver at (878, 792)

``flow/repair_eco.tcl`` is a scripted stage on the routed database with its spares, in
``build/argun_evc_fast_3.2/final`` (section REPAIR ECO of the flow settings). It moves every clock
gate farther than 40 um from the one buffer that it drives out of its region and beside that
buffer (25 gates, 42 to 428 um), runs ``repair_design`` with margins of 20% on capacitance and 10%
on slew on the flow's extraction (19 capacitance violations; 111 cells resized, 128 buffers on 119
nets, part of them for the router's own noise rule), legalizes only the moved and repaired cells,
and routes their nets again. It takes 50 s at four threads, and the router leaves no violation.

The spare reach missed mostly by a few microns, and by up to 122 um where a spare flip-flop found
no free run of its width near its group. The plan within 280 um exists on this layout (60 groups)
and leaves 20 um for legalization. With it alone the stage still moved 55 flip-flops over 12 rows
(one by 891 um). The spare stage now leaves the cells within 30 um of each group centre free, with
``detailed_placement -max_displacement 30`` for the flip-flops' pass (section CLUSTER MEND SPARES,
``spare_room``; 0 and the old behaviour for releases 1.3 to 3.1). Then 4 flip-flops moved over 12
rows (at most 65 um), and 1,677 cells shifted by up to 39 um to make room, whose 3,570 nets were
routed again without a violation.

.. code-block:: text

   trial 7   FAIL slack      setup/func/slow_1p08V_125C -0.12761 ns; 1 of 31609 endpoints miss
             FAIL clocks     port_skew/func/slow_1p08V_125C/clk_ro 0.64248 ns (at most 0.5), 87 of 1323 over
             FAIL electrical capacitance/func/slow_1p08V_125C: 2 pins over; worst _128689_/Y 336.4 fF (at most 300)
   trial 10  PASS slack      39 of 39 items passed
             PASS clocks     port_skew/func/slow_1p08V_125C/clk_ro 0.22888 ns (at most 0.5), 0 of 1323 over
             PASS electrical 19 of 19 items passed
             figures: period_ns=8 setup_slack_ns=0.055121 hold_slack_ns=0.088945

==============================  ============  ============
figure                          trial 7       trial 10
==============================  ============  ============
setup, slow with OCV            -0.128 ns     +0.055 ns
hold, worst corner              +0.063 ns     +0.089 ns
clk_ro port skew                0.642 ns      0.229 ns
clock skew, all domains         0.892 ns      0.414 ns
pins over 300 fF                2             0
spare reach items, missed       33 of 59      0 of 36
spare groups                    49            60
outside-region density          80.7%         80.9%
==============================  ============  ============

Trial 10 is the working build of commit 2c48b2d (routed DEF ae51934e870a7382544dbec570cb4de8),
which ``make fast32`` builds with releases 1.0 to 3.0 unchanged. The sign-off lines above are from
``signoff run --only slack,clocks,electrical`` on a DEF of the same checksum, which the two stages
wrote when run outside make. The own floorplan, pin and reach checks pass on it.

Sign-off
--------

``make signoff THREADS=4 SIGNOFF_JOBS=12 SIGNOFF_ARGS=--record`` ran on a clone of fe62763. The
clone had built every release from commit 2c48b2d (the flow inputs of trial 10) and took the
later commits, after which make redid only the repair stage, for a comment, and gave the same DEF,
ae51934e. The whole sign-off passed, the DRC with the kit's extra rules included, in 10,582 s with
the own checks:

.. code-block:: text

   PASS  power        6 of 6 items passed, 1489 s
   PASS  ir           2 of 2 items passed, 2195 s
   PASS  mutants      2 of 2 items passed, 2309 s
   PASS  lvs          11 of 11 items passed, 2552 s
   PASS  drc          3 of 3 items passed, 10359 s
   PASS  goals        7 of 7 items passed, 0 s
   SIGNOFF PASS argun_evc_fast_3.2: 30 passed; not applicable: rebuilt, levels, faults, record

Its figures: power 18.035 mW on the workload at the typical corner (release 3.0: 15.50 mW, limit
21.0 mW), static drop 0.035% on VDD and 0.054% on VSS, 1,007,819 vias and 9.092 m of wire, mutants
93.3% (control 90.0%), lines 100% and branches 98.0%. The first try of this run stopped power and
IR drop at an error, since the shared power setting named the run ``test=workload``, which the
bench of releases 3.1 and 3.2 runs together with the real-time case. Commit fe62763 names the
workload case alone by its plusargs for both releases, and keeps the old setting for releases 1.0
to 3.0. The recorded row comes from a recording run of bench, size, placement, exceptions,
constrained, slack, power and routing on the working build (commit cd4b101).

Of the own checks the floorplan check (86 items, utilization 80.8%, 80.9% of the rows outside the
regions), the four-state check on the RTL and the routed netlist, the scan shift (8 chains, the 120
spare flip-flops in none), the spare reach (36 items) and the pin places (229 of 229) passed, each
bad input failing. The clock-tree check missed at the slow corner, so ``make signoff`` ended with
exit 2:

.. code-block:: text

   clock     corner  sinks  srams   min ns   max ns  skew ns  insertion     skew  result
   clk_core  slow   13516     12    2.170    3.071    0.901      3.000    0.700  MISS insertion, skew
     earliest u_reorder.u_rob_hi.u_macro/B_CLK
     latest   g_hit[1].u_hit_fifo.u_fifo.g_write_sync[1].u_sync.stage1$_DFF_PP0_/CLK
   clk_ro    slow    1344      0    2.428    2.808    0.380      2.700    0.700  MISS insertion
     latest   g_hit[3].u_hit_fifo.u_fifo.u_discard_sync.q$_DFF_PP1_/CLK

The latest sinks of both clocks are hit FIFO registers in the regions under the gaps, whose
branches run up from the channel. The fast corner passes (clk_core 1.279 ns, skew 0.341 ns). The
same check on the database before the repair stage, with sign-off's extraction of it, read
clk_core at 3.397 ns with 1.230 ns of skew (latest hit FIFO 3's read register, behind its head
gate) and clk_ro at 3.329 ns with 0.886 ns (hit FIFO 2's storage word 0), so the moved gates took
most of the miss away and the rest lies on ungated leaves in the regions. The miss stands in
``signoff/pending``.

``make check-handoff-3.2`` passed on the working build: the LEF outline and the 229 signal pins and
two supply pins equal release 3.0's, and every LEF pin has its GDS pin box, metal and label.

CI ran on a clean clone of fe62763 with an empty home directory: 10 of 10 steps passed in 22 min
48 s (mutants 90.0%, control 90.0%; survivors 3, 9 and 32, control 105 and 107; lines 100%,
branches 98.0%). A clean clone of 5979670 built releases 1.0 to 3.2 with ``make fast32
fast32-synth`` in 30 min 10 s, to release 3.0's DEF and release 3.2's ae51934e.

The release run, ``signoff run signoff/argun_evc_fast_3.2.toml -j 12 --release``, ran on a clean
clone of 5979670 after its own ``make fast32 fast32-synth``, brought to cd4b101 for the recorded
row, which changes no flow input. It passed every check with nothing open, the DRC without the
kit's extra rules, as the release run does, in 4,471 s:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 3316 s
   PASS  rtl          7 of 7 items passed, 4446 s
   PASS  goals        7 of 7 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS argun_evc_fast_3.2: 31 passed; not applicable: rebuilt, levels, faults

What failed or went unchecked
-----------------------------

- The own clock check misses at the slow corner, as above (``signoff/pending``), so release 3.2 is
  signed off by the command but not by every own check.
- The repair stage's ``repair_design`` inserted 128 buffers on 119 nets, part of them for the
  router's own noise rule (RSZ-9970, RSZ-9972), which no limit asks for. They were not taken out.
- No chip-level timing run read the hand-off views, and no ATPG was run.
