Power of release 1.1
====================

Sign-off's power check of release 1.1 (the release run of 2631068, ``signoff run
signoff/argun_evc_eco.toml --release``) gave 30.174 mW on the workload at the typical corner. We
summed its ``power/instances.tsv`` by group, unit and register group with
``runs/power_breakdown.py``, and read each group's clock and output activity from the same run's
workload activity. The workload lasts 1,139.5 us. For most of it the core is gated at the root while
the calibration is loaded over the ring at 100 ns a bit, so the core registers see a clock of 33.25 MHz
on average, while ``clk_ro`` and ``clk_tx`` run all the time.

By group
--------

=======================  ========  ======
group                    mW        share
=======================  ========  ======
registers                19.671    65.2%
clock tree buffers       8.891     29.5%
combinational logic      1.054     3.5%
SRAM macros              0.551     1.8%
clock gates (the root)   0.003
total                    30.174
=======================  ========  ======

A register draws 1.2 to 1.5 uW in the core domain and 3.1 uW in the hit FIFOs' storage, whose
flops see the full 80 MHz of ``clk_ro`` (the event FIFO's read head sees the 125 MHz of ``clk_tx``). Within a group the figure hardly depends on how often the
value changes, so it is the clock pin's internal power.

By unit (registers and macros)
------------------------------

==================  ======  =========
unit                mW      registers
==================  ======  =========
``u_cluster``       4.538   3,269
``u_hit_fifo`` x4   4.470   1,564
``u_reorder``       3.408   2,516
``u_energy``        2.045   1,338
``u_classify``      1.663   1,067
``u_calib``         1.230   811
``u_event_fifo``    1.122   608
``u_cfg_cross``     0.518   379
``u_tx``            0.393   71
others              0.285   310
SRAM macros         0.551   0
==================  ======  =========

Register groups
---------------

Output changes per edge are the changes of the registers' outputs per edge of the clock that they
see. A write that leaves a value unchanged does not show, so the figure is a lower bound on how
often a group is written. The last column is how often each group is written, measured as the share
of its clock's edges that release 1.2's gates in front of it let through on the same workload (run
record "Release 1.2"). The event FIFO's head is read on ``clk_tx``, so its activity is that clock's.

=========================================  =====  =========  =====  ===========  ============
group                                      mW     registers  MHz    changes per  written
                                                                    edge         (gate open)
=========================================  =====  =========  =====  ===========  ============
hit FIFOs' ``storage``                     3.967  1,280      80.00  0.001        0.4%
``u_reorder.page_link``                    1.231  896        33.25  0.000        0.05%
``u_calib.bank_data``                      0.746  512        33.25  0.015        not gated
``u_event_fifo`` ``storage``               0.690  512        33.25  0.006        2.1%
``u_cluster.sum_ey``                       0.636  464        33.25  0.005        2.0%
``u_cluster.sum_ex``                       0.635  464        33.25  0.006        2.0%
``u_reorder.bin_head``                     0.588  448        33.25  0.000        0.08%
``u_reorder.bin_tail``                     0.588  448        33.25  0.000        0.5%
``u_energy.divide_beat``                   0.532  360        33.25  0.056        not gated
``u_cluster.sum_e``                        0.485  352        33.25  0.005        2.0%
``u_classify.stage_side``                  0.451  294        33.25  0.049        not gated
``u_cluster.hit_count``                    0.363  256        33.25  0.001        2.0%
``u_cluster.toa_max``, ``toa_min``         0.675  512        33.25  0.003        2.0%
``u_event_fifo`` ``rd_data``               0.329  64         125.0  0.012        4.4%
``u_classify.stage_x``, ``stage_y``        0.542  346        33.25  0.054        not gated
``u_energy.divide_base``                   0.256  160        33.25  0.094        not gated
``u_reorder.bin_fill``                     0.242  192        33.25  0.003        0.5%
``u_reorder.queue_hit``                    0.221  160        33.25  0.025        not gated
hit FIFOs' ``rd_data``                     0.221  160        33.25  0.021        7.9%
=========================================  =====  =========  =====  ===========  ============

Plan
----

Four kinds of storage hold 10.7 mW of the registers' 19.7, change their value in at most one edge
in a hundred, and are each written under one enable: the FIFO words and read heads, the reorder
buffer's page links and bin heads and tails, and the cluster table's entries. Their enables are
plain, in one cycle and from the gate's own clock: a word index with the FIFO's accept, a page or
bin select, and the cluster table's registered update select. We gate each group there, one gate a
word, page, bin or entry, so that a gate opens only in the cycles that write its registers.

The pipelines of calibration, energy and the classifier change in 1.5 to 16% of their edges, load
on their stage's valid, and hold 5.0 mW. They are left ungated for now. The clock tree's 8.9 mW
is expected to fall with the registers behind the gates, since the gated subtrees stop too.

Synthesis's own clock-gate inference was tried first on release 1.1's RTL and gated 16 register
bits, in the ring's shift register (tools/README.rst has its message). It takes no enable of a
register whose clear comes through the reset synchronizers, which is every register of the
datapath. The gates are therefore written in the RTL through ``evc_clock_gate``, as a patch on
release 1.1's patched copy (``eco/argun_evc_1.2.patch``).
