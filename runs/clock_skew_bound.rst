Skew bound on the clock tree
============================

The tree builder spends skew on timing unless it is given a bound. In the first pass to GDS the
core clock came out with 0.65 ns of skew between its registers, and the project's clock check
measured 0.848 ns at the slow corner on an earlier tree, with the SRAM clock pins at 2.09 ns and
the latest register at 2.94 ns. The specification allows 0.7 ns within a domain.

The router's setup file now bounds the tree's skew at 0.4 ns (tools/ names the option), which
leaves the SRAM clock pins room to run early inside the 0.7 ns. The flow passes the option on to
the tree builder unchanged. We reran every stage at commit d07517f on 4 threads.

::

    [INFO CTS-0911] The tree is balanced: no tree with skew on purpose kept to its limit of 400 ps
    [INFO CTS-0901]  Latency 1886.9 - 2216.9 ps, skew 330.0 ps, largest slew at a register 85.9 ps

=============================  ============  =============
figure                         no bound      0.4 ns bound
=============================  ============  =============
clk_core skew, tree builder    651 ps        330 ps
clk_core latency               1.54-2.19 ns  1.89-2.22 ns
clk_core slack, cts (ns)       +1.248        +0.559
clk_core slack, final (ns)     +1.246        +1.166
worst hold, final (ns)         +0.072        +0.062
cts stage time                 53 s          105 s
cell area, final (um2)         1,306,277     1,316,824
=============================  ============  =============

The project's clock check on the new tree (one session a corner, registers and SRAM clock pins)
passed every clock at both corners:

::

    clk_core  slow    9841     12    2.214    2.685    0.470      3.000    0.700  PASS
    clk_core  fast    9841     12    1.099    1.421    0.322      3.000    0.700  PASS

The scan shift simulation through all eight chains of the placed netlist passed as well
(2,717 shift cycles). The router left no violations, and the final report has no electrical
fault.

We keep the bound. Setup after the tree loses 0.7 ns of margin that routing gives back, and
hold needs no more buffers than before.

Not run: the sign-off command's clock and slack checks on this layout.
