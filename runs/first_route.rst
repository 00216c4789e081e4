First pass to detailed routing
==============================

The flow took the full netlist of commit ae791fa from synthesis through floorplan, power grid,
placement with scan stitching, clock tree and routing on 4 threads. This is the first layout of
the whole design, so it fixes the outline and gives the figures that later runs are held to.

Outline
-------

Synthesis gave 60,954 cells. After the swap to scan flops the cells take 1,173,296 um2 and the
ten SRAMs 2,639,904 um2, so at 56% the core is 4,524.48 x 1,508.22 um (6.82 mm2), 3:1 with the
long side north. The north row leaves 800 um and the south row 602 um for their gaps. The
outline is larger than the plan's 4,320 x 1,440 um because the cells came out at 1.17 mm2 with
scan, against 0.85 mm2 planned.

::

    floorplan: cells 1173296 um2, macros 2639904 um2, core 4524.48 x 1508.22 um, utilization 55.9%

Stages
------

=========  ========  ==========  ==========  =========  ======================================
stage      time (s)  clk_core    worst hold  cell area  notes
                     slack (ns)  (ns)        (um2)
=========  ========  ==========  ==========  =========  ======================================
floorplan  3                                 1,173,296  11,438 flops swapped to scan flops
pdn        1                                            VDD and VSS connected
place      22        +0.301      -0.544      1,254,675  8 chains: 4 x 2,422 core, 2 x 674 ro,
                                                        152 tx, 239 cfg
cts        49        +0.889      +0.101      1,279,166  hold margin 0.1 ns
route      38        +0.919      +0.099      1,280,119  0 router violations, no overflow
=========  ========  ==========  ==========  =========  ======================================

Slacks at placement are with ideal clocks, after that with the tree and estimated wires (global
routes for the route stage). clk_ro, clk_tx and clk_cfg met at every stage by 3.2, 1.7 and 52 ns
or more. Utilization was 57% after repair and the tree.

The clock tree of clk_core, which passes the root gate, came out with 684 ps of skew and 1.5 to
2.2 ns of latency, the other clocks with under 45 ps::

    [INFO CTS-0901]  Latency 1506.5 - 2190.1 ps, skew 683.6 ps, largest slew at a register 84.1 ps
    [INFO CTS-0901]  Latency 1471.7 - 1514.8 ps, skew 43.1 ps, largest slew at a register 83.1 ps

That skew sits just inside the specification's 0.7 ns, because the tree builder spends skew on
timing. Bounding it is the next change to the clock tree stage.

Checks
------

- The floorplan check passed all 67 items on the placed DEF, and failed, as it must, on the copy
  with calibration bank 3 turned to R0.
- The early sign-off run on the placed DEF passed lock, sdc, constrained and exceptions.
- Static drop on the routed grid, at 47 mW with an input activity of 0.2 and the supply pins as
  sources, was 0.38% on VDD and 0.21% on VSS, against the 3% target.
- Global routing left no overflow. 115 gcell edges exceed the adjusted capacity by 121 tracks
  but all have free tracks. Antenna repair added 77 diodes and 208 jumpers, and check_antennas
  found none after detailed routing.

Not run
-------

Extracted parasitics, timing at the fast corner after routing, KLayout DRC, LVS and the GDS
merge were not run, since the final stage does not exist yet. The equivalence of the placed
netlist was attempted on an earlier netlist whose RTL had changed since, so its inconclusive
verdict says nothing about this layout.
