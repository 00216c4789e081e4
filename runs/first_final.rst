First pass to GDS
=================

The whole flow ran from synthesis to a GDS at commit afdf403 on 4 threads: floorplan, power
grid, placement with scan, clock tree, routing, fill, extraction and the stream merge. It is the
first run of the final stage.

An earlier try of the final stage showed one electrical fault, the input port hit2_data[17]
driving 9 pins against the kit's fanout limit of 8::

    hit2_data[17]                             8      9     -1 (VIOLATED)

Repair left the port alone, because nothing buffers a port's own net. The placement stage now
puts a buffer on every input port (``buffer_ports -inputs``) ahead of global placement, and the
final report has no slew, capacitance or fanout fault.

=========  ========  ==========  ==========  ==========  ========================================
stage      time (s)  clk_core    other       worst hold  notes
                     slack (ns)  clocks (ns) (ns)
=========  ========  ==========  ==========  ==========  ========================================
floorplan  3                                             core 4524.48 x 1508.22 um, 56.0%
pdn        1                                             VDD and VSS connected
place      32        -0.616      +2.46       -0.446      ideal clocks, estimated wires
cts        53        +1.248      +2.23       +0.100      hold margin 0.1 ns
route      35        +1.229      +2.64       +0.101      0 router violations, no overflow
final      16        +1.246      +2.66       +0.072      extracted, slow and fast corners
=========  ========  ==========  ==========  ==========  ========================================

"Other clocks" is the worst of clk_ro, clk_tx, clk_cfg and the reset recovery checks. The GDS
merge took another 25 s. Cells take 1,306,277 um2 after the tree and repairs, 58% with the
macros.

The worst core path at placement, -0.62 ns with ideal clocks, again runs from the cluster
table's waiting flags into the classifier's first stage through about 30 gates. That is over
the plan's 5% of the period at the first placement, so it goes back to the RTL, although the
repair after the tree closes it.

Figures of the final stage
--------------------------

- Extracted timing: setup +1.246 ns on clk_core, hold +0.072 ns at the fast corner, TNS 0.
- Antennas: none after detailed routing.
- Power at the slow corner with default activities: 88.9 mW, of which 11.0 mW in the clock
  network and 5.1 mW in the SRAMs.
- Static drop at that power with the TopMetal1 pins as sources: 0.39% on VDD, 0.31% on VSS.
- The stream merged 98 cell masters from the kit's GDS into the final DEF.

Not run
-------

KLayout DRC and LVS, the sign-off command's timing and IR checks on this layout, and the shift
simulation through the chains. Clock skew on clk_core is about 0.65 ns, within the
specification's 0.7 ns only narrowly; the tree builder's skew bound is not set yet.
