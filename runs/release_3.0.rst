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
