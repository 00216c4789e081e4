Release 1.2
===========

Release 1.2 is the lower-power implementation of release 1.1, for the same place in the chip. Its
RTL is release 1.1's patched copy with 333 clock gates in front of the storage that is written in
few cycles (``eco/argun_evc_1.2.patch``, specification section "Register clock gates"), and it is
taken through synthesis, scan, placement, clock tree and routing anew into ``build/argun_evc_lp``
with release 1.1's constraints and pins. Sign-off's power check gave 15.05 mW on the workload at
the typical corner, against 30.17 mW for release 1.1 and the goal of 21.0 mW.

Release 1.2 is commit 890dd90. The figures below come from the working build of commit 341e40e,
the same flow, whose routed DEF has md5 775f6f0c36dd0c167b12c4e17463015f, and from sign-off runs
on it with ``--only``. The release runs on clean clones of 890dd90 rebuilt the same three routed
DEFs and gave the same figures (section "Sign-off").

Gates
-----

=========================================  =====  =========  ============================
group                                      gates  registers  clock edges let through
=========================================  =====  =========  ============================
hit FIFOs, one a word (``clk_ro``)         32     1,280      0.41%
hit FIFOs, read head (core)                4      160        7.9%
event FIFO, one a word (core)              8      512        2.1%
event FIFO, read head (``clk_tx``)         1      64         4.4%
page links, one a page                     128    896        0.05%
bin tails and fill, one a bin              64     640        0.49%
bin heads, one a bin                       64     448        0.08%
cluster entry fields, one an entry         16     2,496      2.0%
cluster entry column range                 16     224        2.0%
total                                      333    6,720      of 11,933 registers (56%)
=========================================  =====  =========  ============================

The share of edges is that of each gate's own clock, which for the core's gates is the root-gated
clock, open in 33.3% of the workload. The root gate stays as in release 1.1.

Power
-----

Sign-off's power check on the workload at the typical corner, summed with
``runs/power_breakdown.py`` (release 1.1 from its release run):

=====================  ============  ============
group                  release 1.1   release 1.2
=====================  ============  ============
registers              19.671 mW     8.354 mW
clock tree buffers     8.891 mW      4.860 mW
combinational logic    1.054 mW      1.084 mW
SRAM macros            0.551 mW      0.551 mW
clock gates            0.003 mW      0.200 mW
total                  30.174 mW     15.053 mW
=====================  ============  ============

=================  ============  ============
registers of unit  release 1.1   release 1.2
=================  ============  ============
``u_cluster``      4.538 mW      0.963 mW
``u_hit_fifo`` x4  4.470 mW      0.343 mW
``u_reorder``      3.408 mW      0.768 mW
``u_energy``       2.045 mW      2.047 mW
``u_classify``     1.663 mW      1.664 mW
``u_calib``        1.230 mW      1.228 mW
``u_event_fifo``   1.122 mW      0.149 mW
others             1.195 mW      1.192 mW
=================  ============  ============

The gated groups lose 88% of their power and the clock tree 45%, since the subtrees behind the
gates stop as well. The tree has more buffers than release 1.1's (3,954 on ``clk_core`` against
2,035), mostly small ones behind the gates, and its wire grew from 201 to 348 mm. The ungated
pipelines of calibration, energy and classifier now take 5.0 of the 8.4 mW in registers. Sign-off
reads the power from a simulation without cell delays, so glitch power is left out, as for release
1.1.

Timing
------

Slack of sign-off's timing check in ns, with extracted parasitics and 5% derates. Setup and hold
include the port paths.

==============  ========  ========  ========  ==========================
check, func     slow      typical   fast      release 1.1, slow / fast
==============  ========  ========  ========  ==========================
setup           +0.764    +2.208    +2.738    +0.645 / +2.934
hold            +0.128    +0.073    +0.044    +0.271 / +0.049
recovery        +2.496    +5.061    +6.026    +1.731 / +6.500
removal         +0.680    +0.397    +0.239    +0.653 / +0.198
pulse width     +3.746    +3.851    +3.904    +3.768 / +3.909
==============  ========  ========  ========  ==========================

In the shift mode setup is +22.376 ns (release 1.1 +21.032) and hold +0.129 / +0.044 ns at the slow
and fast corners.
The worst setup path is in the cluster table's one-cycle update, as in release 1.0
(``u_cluster.column_high[4]`` to ``u_cluster.toa_high[0]``). The worst hold path is an SRAM input
(``u_cfg_cross.access_data[16]`` to ``u_cal0`` ``A_DIN[16]``).

Sign-off's slack check times the enable pin of every clock gate, root gate included, like any
other endpoint of its clock, at each corner. ``runs/gate_slack.py``, which judges nothing, draws the
worst gate-enable rows from that run's timing output (``timing/MODE/CORNER/sta.tsv``); in the func
mode, 334 gates:

========  ======================================================  ==============================================
corner    worst gate-enable setup                                 worst gate-enable hold
========  ======================================================  ==============================================
slow      +1.720 ns, ``u_reorder.g_page[95].u_link_gate``         +1.402 ns, ``g_hit[3]`` FIFO read head gate
typical   +4.252 ns, ``g_hit[3]`` FIFO word gate, ``hit3_valid``  +0.835 ns, the same head gate
fast      +5.067 ns, the same word gate                           +0.519 ns, the same head gate, from ``closed_seen``
========  ======================================================  ==============================================

The worst gating path runs from ``u_reorder.drain_bin[1]`` through the drain's page decode into a
page link gate whose clock arrives 0.61 ns before the launching flop's::

                            2.670    2.670   clock network delay (propagated)
     2    0.023    0.102    0.443    3.114 v u_reorder.drain_bin[1]$_DFFE_PP0P_/Q (sg13g2_sdfrbpq_2)
     ...
     3    0.074    0.986    0.788    9.500 ^ _101900_/Y (sg13g2_a22oi_1)
     8    0.030    0.273    0.367    9.866 v rebuffer9898/Y (sg13g2_inv_2)
                   0.273    0.002    9.868 v u_reorder.g_page[95].u_link_gate.u_cell/GATE (sg13g2_slgcp_1)
                            2.061   12.061   clock network delay (propagated)
                           -0.270   11.588   library setup time
                                     1.720   slack (MET)

The gate nearest its clock's root is the root gate itself, clocked at 0.564 ns at the slow corner,
with +5.510 ns of setup and +3.574 ns of hold slack on its enable. The pulse-width slack above
covers every clock pin, the gated ones included.

Clock trees
-----------

The own clock check on sign-off's SPEF (every register and SRAM clock pin, through the gates):

=========  ======  =================  =======  ==================  =======
clock      limit   slow, min to max   skew     fast, min to max    skew
=========  ======  =================  =======  ==================  =======
clk_core   3.0     2.160 to 2.638     0.478    0.896 to 1.119      0.223
clk_ro     2.7     1.800 to 2.062     0.262    0.789 to 0.894      0.105
clk_tx     2.7     1.205 to 1.262     0.057    0.537 to 0.562      0.025
clk_cfg    2.7     0.721 to 0.751     0.030    0.330 to 0.343      0.013
=========  ======  =================  =======  ==================  =======

Skew stays within 0.7 ns. Against release 1.1 (slow: clk_core 1.638 to 2.096, clk_ro 1.506 to
1.688) the insertion delay of ``clk_core`` grew by 0.54 ns and its skew by 0.02 ns, so the margin
to the 3.0 ns insertion limit fell from 0.90 to 0.36 ns. The gated subtrees add the gate and one
or two buffer levels, and the tree builder balances the rest of the tree against them. The chip
top balances its clock against these figures (integration notes).

Size
----

============================  ============  ============
figure                        release 1.1   release 1.2
============================  ============  ============
synthesized cells             65,424        64,996
placed cells                  78,083        83,471
cell area                     1,350,006     1,416,883 um2
utilization                   57.6%         58.6%
wire length                   6,040,589     6,258,154 um
static IR drop                0.05%         0.06%
============================  ============  ============

The outline, pins, pin order and ports are release 1.1's (frozen check: ports, pins, pin order and
outline unchanged), and the LEF abstract equals release 1.1's in outline and all 229 signal pins
(``make check-handoff-1.2``).

Sign-off
--------

Two runs signed release 1.2 off, each on a clean clone of 890dd90 at 4 threads for the flow, where
the lock check passed. They ran side by side.

- ``make lp THREADS=4``, then ``signoff run signoff/argun_evc_lp.toml -j 6 --release --out OUT``:
  the release bars, which run every check and allow nothing open. It took 33 min 8 s in all, the
  three releases' flows about 4 min of it::

      PASS  frozen       4 of 4 items passed, 362 s
      PASS  slack        39 of 39 items passed, 577 s
      PASS  power        6 of 6 items passed, 713 s
      PASS  drc          3 of 3 items passed, 1304 s
              note: the kit's extra rules were not run: this is a release of over 10,000 cells
      PASS  gatesim      24 of 24 items passed, 1314 s
      PASS  rtl          7 of 7 items passed, 1538 s
              note: not a full proof: 27 of 38620 compare points rest on 20000 random cycles
      PASS  mutants      2 of 2 items passed, 1737 s
      PASS  goals        4 of 4 items passed, 0 s
      PASS  record       17 of 17 items passed, 0 s
      SIGNOFF PASS argun_evc_lp: 31 passed; not applicable: rebuilt, levels, faults

- ``make signoff THREADS=4 SIGNOFF_JOBS=8``: releases 1.0 and 1.1 from synthesis to their GDS, release
  1.2's patched copy, synthesis and stages to its GDS, the whole sign-off of
  ``signoff/argun_evc_lp.toml`` with the kit's extra DRC rules, compared with ``runs/signoff.csv``,
  and then release 1.2's own checks. It took 1 h 26 min 56 s, of which the DRC took 4,924 s::

      PASS  frozen       4 of 4 items passed, 366 s
      PASS  power        6 of 6 items passed, 578 s
      PASS  mutants      2 of 2 items passed, 1408 s
      PASS  drc          3 of 3 items passed, 4924 s
              note: density was not checked
      PASS  record       17 of 17 items passed, 0 s
      SIGNOFF PASS argun_evc_lp: 31 passed; not applicable: rebuilt, levels, faults

  The own checks that followed all passed: floorplan and scan targets on the routed DEF, 83 of 83
  (utilization 58.6%); the four-state check on the patched RTL and the final netlist; the scan
  shift, ``SCAN PASS: 8 chains, 2805 shift cycles``; the clock trees, 0 of 4 clocks missed at
  either corner, with the figures of section "Clock trees"; an own gating check at the gate
  enables, 0 of 2 missed at either corner, since removed because sign-off's slack check judges the
  same endpoints (figures above); and the bad inputs of the gating margin and of a wire on
  TopMetal1, which failed as they must.

Both builds gave the same routed DEFs as the working build:

==============================  ================================
layout                          routed DEF md5
==============================  ================================
release 1.0 (``make final``)    8f82caab99daf6175f62147e0851ac44
release 1.1 (``make eco``)      eefae1896dfd746718c54c1389d23573
release 1.2 (``make lp``)       775f6f0c36dd0c167b12c4e17463015f
==============================  ================================

The first two are the released layouts of releases 1.0 and 1.1, so the changes to the floorplan's
pins and the route stage's repair, which those releases do not switch on, did not move them.

The ``rtl`` check proved the final netlist equal to release 1.2's RTL but for 27 compare points in
the energy pipeline's products, which rest on 20,000 random cycles. Mutants: 28 of 30 caught, the
same two survivors as in releases 1.0 and 1.1, and 20 of 20 in control logic, among them a gate
enable stuck at 1 (proved equivalent, since the write enable stays at the data inputs) and a
word's write enable stuck at 1 (caught by the chip reset run).

Hand-off views
--------------

``make check-handoff-1.2 THREADS=4`` on the release run's clone wrote release 1.2's views into
``build/argun_evc_lp/handoff/`` and checked them: 5 of 5 checks passed (LEF and GDS outline, 229 of
229 signal pins, no GDS pin without a LEF pin, 180 ``VDD`` and 183 ``VSS`` TopMetal1 rectangles),
and the LEF abstract equals release 1.1's (outline, 229 signal pins and both supply pins). A copy
with ``hit2_valid`` moved by a pitch failed the comparison on that pin. Worst slack of each corner's
views session, setup and hold: slow +0.715 / +0.100 ns, typical +2.200 / +0.038 ns, fast +2.757 /
+0.008 ns.

What failed on the way
----------------------

- Synthesis's own clock-gate inference, on release 1.1's RTL, gated 16 register bits (run record
  "Power of release 1.1"), so the gates are written in the RTL.
- The first layout placed its own pins, and the pin placer put 103 south pins one pitch west of
  release 1.1's: the frozen check failed on pins. The floorplan now copies release 1.1's pins from
  its routed DEF.
- A first clock-tree check read 0.797 ns of skew on ``clk_core``. That run had rebuilt the layout
  with placed pins, because the check's make call lacked the pin source, and read it with the
  SPEF of the other layout. Every make call on release 1.2's folder now takes one set of variables.
  The hand-off target met the same fault and rebuilt the stages from release 1.0's RTL before it was
  fixed.
- The reviewed RTL took the gates' test enable from ``test_mode``, which hides a stuck enable in
  capture (design review L1). The released RTL takes ``scan_en``.
- Sign-off's electrical check found two pins over the slew limit of 2.507 ns at the slow corner
  (2.705 ns at the input of ``rebuffer9105``), on an 800 um net of the calibration read mux that
  the route stage's timing repair had left on an ``a22oi_1``. The route stage of release 1.2 now
  repairs slew and capacitance once more after timing repair, which added 25 cells. Power did not
  move (15.053 mW), setup fell from +1.037 to +0.764 ns.
- A tree built with the tree builder's own cloning of clock gates had not finished after 20
  minutes and was stopped. Tighter skew bounds (0.25 and 0.15 ns) cut the tree's own skew to 281
  and 178 ps at the cost of 0.1 to 0.2 ns of latency, and were not taken, since the check passes
  with the default bound.

Not run
-------

The DRC and LVS decks ran only in the release runs.
No ATPG was run, so the test coverage that ``scan_en`` on the gates gains was not measured. Glitch
power is not counted. The hand-off views were not read into a chip-level timing run.
