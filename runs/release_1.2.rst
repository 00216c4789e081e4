Release 1.2
===========

Release 1.2 is the lower-power implementation of release 1.1, for the same place in the chip. Its
RTL is release 1.1's patched copy with 333 clock gates in front of the storage that is written in
few cycles (``eco/argun_evc_1.2.patch``, specification section "Register clock gates"), and it is
taken through synthesis, scan, placement, clock tree and routing anew into ``build/argun_evc_lp``
with release 1.1's constraints and pins. Sign-off's power check gave 15.05 mW on the workload at
the typical corner, against 30.17 mW for release 1.1 and the goal of 21.0 mW.

The figures below come from the working build of commit 341e40e, whose routed DEF has md5
775f6f0c36dd0c167b12c4e17463015f, and from sign-off runs on it with ``--only`` (every check but
the DRC and LVS decks and the function checks, which ran on their own). The release runs on clean
clones are given in "Sign-off".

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

The own gating check (``make check-gating``, setup and hold at the enable pin of every gate, root
gate included, on sign-off's SPEF) passed at both corners:

========  ======================================================  =====================================
corner    worst setup                                             worst hold
========  ======================================================  =====================================
slow      +1.720 ns, ``u_reorder.g_page[95].u_link_gate``         +1.402 ns, a hit FIFO read head gate
fast      +5.094 ns, a hit FIFO word gate from ``hit3_valid``     +0.519 ns, a hit FIFO word gate
========  ======================================================  =====================================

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

The figures above are from ``--only`` runs. The DRC and LVS decks ran only in the release runs.
No ATPG was run, so the test coverage that ``scan_en`` on the gates gains was not measured. Glitch
power is not counted. The hand-off views were not read into a chip-level timing run.
