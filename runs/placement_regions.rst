Placement regions for the hit FIFOs and SRAM outputs
=====================================================

In the first layouts the placer pulled all four hit FIFOs towards the merge, near the middle of
the channel. FIFO 0 sat 1,440 um east of its port's pins and FIFO 3 under the gap of port 2. The
calibration banks' output registers sat up to 400 um from their SRAM pins, behind a buffered
wire, so the SRAM read, the tightest budget of the plan, had only 0.42 ns at placement.

We now give the placer inclusive regions, written by the floorplan stage:

- one for each hit FIFO's registers, the gap over which its port's pins lie and 150 um of the
  channel below, 100 um wider on each side;
- one for each SRAM, a 30 um strip along its pin edge past the 10 um halo, holding every
  register that its read data reaches within three gates, with those gates (the enable
  multiplexer of a bank register).

Other cells may still be placed inside a region. The floorplan check now holds every region's
cells inside it.

Both runs below used the same netlist (the RTL of commit 1e21160) and 4 threads. The run
without regions used the flow of commit 2ca0348.

=========================  ==============  ==============
figure                     without         with regions
=========================  ==============  ==============
worst SRAM read slack,     0.42 (cal7)     0.70 (cal7)
place (ns)
clk_core slack, place      +0.42           -0.29
clk_core slack, cts        +1.25           +1.13
clk_core slack, route      +1.27           +1.07
worst hold, route          +0.101          +0.102
hit FIFO centres, x (um)   2421 3283       899 1866
(ports at 979 1963                         3448 4388
3475 4389)                 3592 3474
router violations          0               0
=========================  ==============  ==============

The FIFO centres without regions are those of the first run on an earlier netlist of the same
design. With regions the worst core path at placement moves from the SRAM read to the cluster
table's closing logic, which the repair after the clock tree mends::

    Startpoint: u_cluster.hold_valid$_DFF_PP0_
    Endpoint:   u_classify.stage_side[0][0]$_DFFE_PP0P_
                                 -0.29   slack (VIOLATED)

We keep the regions. They put the FIFOs and the bank registers where the plan puts them and
give the SRAM read paths their margin, at 0.2 ns of core slack elsewhere, which stays well
positive after the tree.

Not checked: other seeds of either placement, and whether a narrower output strip would give
the read paths more.

A later run (commit e1e1fcd) added a fifth region of the same kind for the word serializer,
over the south gap of the evt_ pins and 150 um of the channel above it, since its last
registers belong at the south edge. The netlist came from the RTL of the working tree, which
held edits to the cluster table, classifier, energy pipeline and ring crossing that were not
committed yet (core 4,536 x 1,512 um). It reached the final stage with clk_tx at +2.54 ns (+2.68 ns before on the older netlist), clk_core at
+1.16 ns, hold at +0.065 ns and no router violation.
