Release 3.0
===========

Release 3.0 is release 2.0's function at a 125 MHz core clock, in release 2.0's die and with its
pins. The constraints are ``constraints/argun_evc_fast.func.sdc`` (release 1.2's, with every bound
that derives from the core period taken to 8 ns) and release 1.2's shift constraints, which hold no
such bound.

First trial
-----------

Release 2.0's RTL was synthesized for 8 ns and taken through the release 2.0 flow
(``OUTLINE=compact``, release 2.0's pins) to placement and the clock tree in
``build/argun_evc_fast_t1``, on the scripts of commit d5421a6 and the new constraints. The paths were
read at the slow corner with OCV and uncertainty by ``runs/path_classes.tcl``, after placement with
ideal clocks, and after the clock tree and its setup and hold repair with global-route parasitics.
A path that starts or ends at an SRAM pin counts in the class ``sram``.

.. code-block:: text

   stage place, corner slow, 554 failing endpoints
   wns -0.609 ns, tns -229.632 ns

   unit             class  endpoints
   u_calib          sram        512
   u_classify       logic         1
   u_reorder        sram         41

   stage cts, corner slow, 541 failing endpoints
   wns -0.305 ns, tns -69.764 ns

   unit             class  endpoints
   u_calib          sram        500
   u_reorder        sram         41

Worst distinct register pairs (slack in ns, bus indices dropped):

=====================================================  ========  =============
pair                                                   placed    clock tree
=====================================================  ========  =============
``u_reorder.u_rob_lo`` to ``fetched_word``             -0.609    -0.208
``u_calib.u_cal1`` to ``bank_data`` (worst of 8 banks)  -0.591    -0.305 (cal4)
``u_reorder.u_rob_hi`` to ``fetched_word``             -0.363    -0.122
``u_cluster.hold_valid`` to ``u_classify.taken``       -0.019    met
``u_reorder.drain_bin`` to ``bin_head``                +0.006    +0.328
``u_cluster.update_valid`` to ``row_low``              +0.151    above +0.6
``u_cluster.update_valid`` to ``skid_valid``           +0.293    above +0.6
=====================================================  ========  =============

Every failing endpoint is an SRAM read. A read takes 7.70 ns (single-port) and 7.83 ns (two-port)
from the clock pin to the output at the slow corner with the 5% late derate, and the scan flop that
takes it needs 0.32 ns of setup. With the 0.24 ns uncertainty that is 8.26 and 8.39 ns in an 8 ns
cycle, before any wire or logic. In the calibration banks a load-enable multiplexer (0.14 ns) stands
in front of the register as well. The tree builder had already given the SRAM clock pins 0.3 ns of
lead on its own, but the SRAM branches split from their registers' near the root, so the derates
took most of it back (common-path credit 0.10 ns of about 0.27 ns).

The logic paths close after repair. The cluster table's match and write-back, which the estimate from
release 2.0's figures put 1.2 ns short, reads +0.15 ns placed and more than +0.6 ns after the clock
tree, and the table's readout into the classifier reads -0.019 ns placed and meets after repair.
The nearest logic path after the tree is the reorder buffer's drain bin to its bin heads at
+0.328 ns. The clock tree spans 2.483 to 2.901 ns.

Trials
------

Each trial after the first changes one thing or a few, read from the paths and the clock
arrivals of the one before. Trials A to F were judged after the clock tree with global-route
wires, G on from the routed layout with sign-off's ``slack``, ``electrical``, ``parasitics`` and
``clocks`` checks and the own clock check on sign-off's extraction. Slack is the worst setup slack
at the slow corner, skew that of ``clk_core`` with the SRAM clock pins, at the slow corner.

=====  ================================================================  ================  ===============
trial  change                                                            slack             skew
=====  ================================================================  ================  ===============
A      release 2.0's RTL and flow at 8 ns                                 -0.305 (tree)     0.42 (tree)
B      A, SRAM clock pins given 0.4 ns of lead by the tree builder       -0.234 (tree)     0.51 (tree)
C      RTL: clock gates on the bank registers                            -0.290 (tree)     0.41 (tree)
D      C with B's lead of 0.45 ns                                        -0.172 (tree)     0.58 (tree)
E      RTL: gate on the read register; taps on each gate's clock input   +0.126 (tree)     1.15 (tree)
F      E, each tap through its own buffer                                -0.029 (tree)     0.64 (tree)
G      F, the buffer moves up until the lead is 0.45 ns                  -0.073 sign-off   not measured
H      G, repair past the ends it cannot close, at a higher area price   no change         not measured
I      G, select copies in the table, net names, 15% capacitance margin  +0.063 sign-off   0.693
J      I, taps chosen by read slack on placement wires                   stopped           not measured
K      I, weakest buffer at the macro                                    stopped           not measured
L      I, seven tap cells, slowest first, leads 0.35 and 0.45 ns         -0.008 sign-off   0.681
M      L, lead 0.40 ns, read register split in two, idle time 80         -0.176 sign-off   0.625
N      M, repair past the ends it cannot close, at a higher area price   no change         not measured
O      M, read registers relieved in repair, margin 0.6, removal margin  -0.015 sign-off   0.672
P      O, two-port lead 0.50 ns                                          +0.047 sign-off   0.663
=====  ================================================================  ================  ===============

Clock lead. The SRAM reads miss by 0.26 ns (single-port) and 0.39 ns (two-port) without lead
(first trial), so the SRAMs must lead their output registers. Given as pin latencies and built by
the tree builder (B, D), the lead came on branches that left the registers' near the root, and the
derates on the two branches took most of it back: 0.4 ns of lead bought 0.07 ns of slack. The
clock gates (C, E) give each SRAM's output registers a branch of their own, and the taps (E on)
clock the SRAM from that branch's input, so SRAM and registers share the tree down to the gate.
Tapping the gate's input net directly loaded it with the macro pins and their wire, and the
read registers arrived at 3.18 ns (E), so each SRAM takes a cell of its own (F). The tap step then
searched the lead level by level (G), and with one buffer size the single-port macros led by about
0.55 ns where they need 0.26, and the skew reached 0.693 ns of the 0.7 ns allowed (I). Delay cells
as slower tap cells (L) brought the single-port lead to what it needs. At 0.35 ns one read missed by
8 ps, so the single-port lead is 0.40 ns (M).

Read register. With one gate for both halves of ``fetched_word`` the gate's branch spanned both
two-port macros, about 700 um, and those registers were the latest sinks, 2.69 ns against 2.47 ns
for the 99th percentile (L). One gate for each half (M) took the insertion to 2.50 ns and the skew to
0.625 ns.

Logic paths. With the reads closed by the clock, sign-off found logic paths that the flow had
passed: the cluster table's write-back of a join (G, -0.073 ns, 2.9 ns of it spreading the joined
entry's select to all 16 entries), answered by copies of that select (I), and the reorder buffer's
drain (M, -0.176 ns), where a one-drive NAND3 drove a 73 fF routed wire with 1.0 ns of slew. The
flow read that path at +0.095 ns. The repair had not touched it, because it goes by the worst ends,
and those were the SRAM reads, which no repair can shorten. Asking it to go on past them at a
higher price of area (H, N) changed nothing. During repair the read registers now take a setup
uncertainty of -0.3 ns, so the repair looks past the reads, and its margin is 0.6 ns to cover the
routing detours (0.2 ns on that path) and sign-off's slower corner (0.27 ns more). In O the logic
paths all met at sign-off and the two-port read on ``u_rob_hi``, tapped four levels up the tree,
missed by 15 ps, so the two-port lead is 0.50 ns (P).

Removal at the core reset synchronizer (R3). Release 2.0 lost 0.23 ns of removal slack at the slow
corner and 0.11 ns at the fast corner on ``u_core_reset.stage1``, whose clear comes from
``core_reset_request`` (release 1.4: +0.811 and +0.260 ns, release 2.0: +0.448 and +0.148 ns). The
request flop stands on the root gate's ungated branch and the synchronizer on the gated tree, which
the tree builder brought about 0.15 ns later at the fast corner, and the path between them has no
logic to spare. The flow's hold repair also repairs removal checks, but with the 0.05 ns hold
margin it never saw this one. The synchronizers' clock pins now take 0.3 ns of hold uncertainty
during hold repair. In O the path reads +0.844 and +0.317 ns, and the worst removal slack of the
block is +0.238 ns at the fast corner, on the event FIFO.

Release layout
--------------

``make fast`` builds release 3.0 from the patch (``eco/argun_evc_3.0.patch``) in about 12 minutes
on 4 threads once release 2.0 is built: synthesis at 8 ns, the flow with ``OUTLINE=compact
GRADE=fast`` into ``build/argun_evc_fast_flow``, and the spare stage with the 58 groups of
``flow/spare_groups_fast.tcl`` into ``build/argun_evc_fast``. Its routed DEF is
3561cc9fafacfdadaecd146e7c0a5b58, and releases 1.0 to 2.0 rebuild beside it to their released DEFs.

.. image:: ../doc/layout_fast.png

The figures below come from the recording run on the working build (``signoff run
signoff/argun_evc_fast.toml --record``, with bench, size, placement, exceptions, constrained,
slack, power and routing), and the clocks from the own checks on its extraction, unless a line
names another run. Release 2.0's are from its release run and run record.

=========================================  ==================  ==================
figure                                     release 2.0         release 3.0
=========================================  ==================  ==================
core clock                                 10.0 ns             8.0 ns
hit rate, event rate (bench)               100, 62.5           125, 62.5
die, um                                    4,578.72 x 1,247.40 4,578.72 x 1,247.40
utilization, cells and macros over core    71.8%               72.2%
standard-cell density, all rows            49.2%               50.0%
standard-cell density outside the regions  63.3%               64.9%
standard cells (placed, fill excluded)     81,223              82,563
standard-cell area, um2                    1,394,561           1,418,126
cells after synthesis                      65,385              65,499
signal wire length, m                      6.149               6.474
vias                                       696,675             694,952
global-route gcell edges over capacity     448                 838
router violations                          0                   0
workload power, typical, mW                14.629              15.499
=========================================  ==================  ==================

Sign-off's worst slack by mode, check and corner (ns; at least 0), with the worst path of each:

=============  ========  ========  ========  =====================================================
func           slow      typical   fast      worst path
=============  ========  ========  ========  =====================================================
setup          +0.050    +3.184    +2.867    ``u_rob_lo/B_DOUT[16]`` to ``fetched_low[16]`` (slow)
hold           +0.225    +0.143    +0.077    ``u_cluster.beat_kind[1]`` to ``toa_max[14][15]/SCD`` (fast)
recovery       +1.818    +4.078    +5.409    ``u_core_chip_reset.stage2`` to the event FIFO's storage
removal        +0.710    +0.402    +0.241    ``u_tx_reset.stage2`` to ``discard_pending``
output setup   +1.307    +2.305    +2.867    ``u_tx_reset.stage2`` to ``evt_valid``
output hold    +0.946    +0.538    +0.320    ``u_tx.evt_data[19]`` to ``evt_data[19]``
=============  ========  ========  ========  =====================================================

=============  ========  ========  ========  =====================================================
shift          slow      typical   fast      worst path
=============  ========  ========  ========  =====================================================
setup          +23.034   +25.379   +26.696   ``cfg_stb`` to ``u_ring.core_wdata[38]``
hold           +0.225    +0.143    +0.077    as in func
recovery       +33.125   +35.811   +37.351   ``rst_n`` to a hit FIFO's storage
output setup   +25.930   +27.141   +27.800   ``write_gray[2]`` to ``hit1_ready``
output hold    +0.946    +0.538    +0.320    as in func
=============  ========  ========  ========  =====================================================

Against release 2.0 (func, slow): setup +1.252 to +0.050, hold +0.308 to +0.225 and at the fast
corner +0.064 to +0.077, removal +0.448 to +0.710 and at the fast corner +0.148 to +0.241. The
worst setup paths are the SRAM reads, which the clock plan sets; the nearest logic path at the slow
corner has more than +0.15 ns.

Clocks
------

Own clock-tree check on the recording run's extraction (insertion min to max and skew, ns; SRAM
clock pins included):

========= ========================== ========================== =========
clock     release 2.0, slow          release 3.0, slow          limit
========= ========================== ========================== =========
clk_core  2.403 to 2.825, 0.422      1.820 to 2.496, 0.676      3.0, 0.7
clk_ro    1.738 to 1.921, 0.184      2.222 to 2.492, 0.271      2.7, 0.7
clk_tx    1.223 to 1.248, 0.025      1.057 to 1.091, 0.034      2.7, 0.7
clk_cfg   0.665 to 0.685, 0.020      0.855 to 0.870, 0.015      2.7, 0.7
========= ========================== ========================== =========

At the fast corner release 3.0 reads 0.760 to 1.079 ns on ``clk_core``, 0.913 to 1.018 on
``clk_ro``, 0.454 to 0.473 on ``clk_tx`` and 0.384 to 0.393 on ``clk_cfg``. The earliest
``clk_core`` sinks are the SRAM clock pins. The measured leads (``runs/sram_lead.tcl``, slow corner,
without derates) and each SRAM's read slack with them:

============================  ========  ==========  ========  =========
macro                         clock     registers   lead      read
============================  ========  ==========  ========  =========
``u_cal0`` .. ``u_cal7``      1.87-2.01 2.28-2.46   0.382 to  +0.069 to
                                                    0.462     +0.149
``u_rob_hi``                  1.876     2.365       0.488     +0.071
``u_rob_lo``                  1.820     2.324       0.503     +0.050
============================  ========  ==========  ========  =========

The ``clk_core`` insertion fell by 0.33 ns, because the split read-register gates and the repair
left the tree shallower, and the skew rose by the lead, to 0.676 ns of the 0.7 ns allowed.
``clk_ro``'s insertion rose by 0.57 ns to 2.492 ns (limit 2.7 ns); its cause was not examined.

Cells by kind (``runs/cell_kinds.py``, against release 2.0): clock tree 2,853 cells, 58,482 um2
(release 2.0: 49,745 um2), hold buffers 362 (320), of which 104 reach SRAM inputs (240) and 251
scan data inputs (65), timing repair rebuffers 2,110 cells, 14,354 um2, and spare cells 1,450 in
58 groups (1,275 in 51). The SRAM lead took 136 hold buffers off the SRAM inputs, and the later
clocks of the gated output registers added 186 on the scan data inputs of their chain neighbours.

Bench and CI time (R2)
----------------------

The bench at 8 ns takes 55 to 63 s of runs in all against 40 s that signoff recommends (56 s in
release 2.0), measured from each run's CPU time under sign-off. The time goes on ring frames and on
the clocks that run beside them, not on checks: the simulator runs 60 to 180 simulated us a second
whether the design is busy or idle.

================  ======  =========  ==============================================================
run               CPU s   simulated  where the time goes
================  ======  =========  ==============================================================
port_reset        19.2    2.0 ms     300 tx discard trials of 2 to 4 ring frames each, with traffic
ring              10.7    1.9 ms     about 230 ring frames at the ring's own 100 ns
order, join       5.9     0.70 ms    hot-pixel stretches, and the new join case (about 3 s)
soft_reset        5.0     0.56 ms    reading back 33 calibration words after a core reset
reorder           4.8     0.52 ms    filling the buffer with an eviction at every hit
energy            3.8     0.41 ms    loading 225 calibration words over the ring (72%)
tx_stop           3.8     0.37 ms    110 random stops with traffic
others            10.1    1.1 ms     workload, unequal, ro_stop, core_stop, chip_reset
================  ======  =========  ==============================================================

The mutant runs compile and run the bench once for each of 50 mutants, and they take most of CI's
time. No check, mutant or case was dropped. CI now runs the function checks and the layout steps in
two lanes side by side (``make test``), with 4 threads for the layout and the other cores for the
simulations. Stopping ``clk_ro`` and ``clk_tx`` while only the ring works would halve the energy
run's time with the same records, but it changes the stimulus and was left for later.

``.ci/run`` on a clean clone of commit d317152 with an empty HOME passed 10 of 10 steps in
985 s (16 min 25 s), beside the whole sign-off's DRC and LVS on the same machine: the function lane
976 s (``fast-function``, 11 jobs) after the tool check and the patched sources, the layout lane
531 s (``ci-place`` 59 s, ``ci-equivalence`` 22 s, ``ci-early`` 117 s, ``ci-floorplan`` 56 s,
``ci-floorplan-bad`` 175 s, ``ci-xprop`` 102 s). Release 2.0's CI took 22 min 15 s in one lane.

Sign-off runs
-------------

``make signoff THREADS=4 SIGNOFF_JOBS=10`` (release 3.0 is the default) ran on a clean clone of commit
d403008, beside the checkout with ``build/`` linked to a cache folder, after the clone's own
``make fast`` had rebuilt releases 1.0 to 2.0 to their released DEFs and release 3.0 to
3561cc9fafacfdadaecd146e7c0a5b58. Between the build and the run the clone took commit 927115d's
recorded row and later run records, which change no flow input. The whole sign-off passed every
check, the DRC with the kit's extra rules and ``record`` included, in 8,430 s::

    PASS  gatesim      24 of 24 items passed, 1937 s
    PASS  ir           2 of 2 items passed, 2466 s
    PASS  lvs          11 of 11 items passed, 2684 s
    PASS  mutants      2 of 2 items passed, 2972 s
    PASS  drc          3 of 3 items passed, 8283 s
    PASS  goals        7 of 7 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS argun_evc_fast: 31 passed; not applicable: rebuilt, levels, faults

The static drop is 0.03% on VDD and on VSS (release 2.0: 0.020% and 0.022%). The gate-level runs
ran at 8 ns. Of the own checks the clock check (0.676 ns of skew, 2.496 ns of insertion at the slow
corner), the pin places (229 of 229), the scan shift (8 chains, the 116 spare flip-flops in none),
the four-state check and the floorplan check passed, every bad input failing, and the spare reach
check failed as listed in ``signoff/pending``::

    MISS flop u_calib clk_core 306.2 um: ... clock clknet_leaf_769__001161_ 306 um ... (bound 300 um)
    MISS flop u_reorder clk_core 332.8 um: ... clock clknet_leaf_771__001161_ 333 um ... (bound 300 um)

so ``make signoff`` ended with exit 2.

What failed or went unchecked
-----------------------------

- The spare flip-flop reach misses 300 um by 6 and 33 um, since the new clock gates' branches hold
  the leaves next to the SRAM output registers (``signoff/pending``).
- Mutant 113 (``registers_open`` without reset) survives. It shows only for a ring strobe at the
  first ``clk_cfg`` edge after the chip reset ends, and no bench case strobes there. Mutants 9 and 27
  cannot show at any port.
- Design review K3 (16 entries at 125 Mhit/s of real time) and K4 (a hit at the idle limit) have no
  run or case. The cause of ``clk_ro``'s 0.57 ns of added insertion was not examined.
- The tap step and the repair settings were judged by trials with sign-off's checks, not by a
  sweep: trials J and K were stopped, and H and N changed nothing.
- Release 3.0's views were not read into a chip-level timing run, and no ATPG was run.

The release run, ``signoff run signoff/argun_evc_fast.toml -j 12 --release``, ran on a second clean
clone, of commit 47f2584, whose flow inputs are d403008's, after its own ``make fast`` rebuilt the
same DEFs. It passed every check with nothing open, the DRC without the extra rules, as the release
run does, in 2,454 s::

    PASS  drc          3 of 3 items passed
    PASS  goals        7 of 7 items passed
    PASS  record       17 of 17 items passed
    SIGNOFF PASS argun_evc_fast: 31 passed; not applicable: rebuilt, levels, faults
