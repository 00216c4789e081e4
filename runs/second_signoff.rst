Second whole sign-off
=====================

The whole sign-off ran again on a clean clone at commit f29ab34 with
``make signoff THREADS=4 SIGNOFF_JOBS=8 SIGNOFF_ARGS=--record``: every stage from synthesis to
the GDS at 4 threads, then ``signoff run signoff/argun_evc.toml -j 8 --record`` in both modes and
at the slow, typical and fast corners, then the project's own checks. The layout is that of commit
15afd75, with the scan inputs buffered, and the bench holds the two reset cases of the second plan
review (calibration read-back after a core reset, a core reset with ``clk_ro`` stopped). The run
took about 1 h 25 min, of which the DRC took 4,653 s.

Verdict
-------

The verdict was SIGNOFF PASS::

    PASS  drc          3 of 3 items passed, 4653 s
            note: density was not checked
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        2 of 2 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS argun_evc: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The three items that failed in the first whole sign-off are closed: the scan inputs are buffered
(electrical passed), mutants reached 28 of 30 (93%, bar 85%), and this run wrote
``runs/signoff.csv``, which later runs are compared with. The record row was taken off the pending
list before the run, because a recording run writes the figures instead of comparing them and would
otherwise leave its row with nothing failing.

Figures of the run
------------------

=====================================  ===========  ===========  ===========
figure                                 slow         typical      fast
=====================================  ===========  ===========  ===========
setup slack, func (ns)                 +1.405       +3.096       +3.340
hold slack, func (ns)                  +0.291       +0.153       +0.076
setup slack, shift (ns)                +20.447      +23.793      +25.670
hold slack, shift (ns)                 +0.291       +0.153       +0.076
mean clk_core arrival (ns)             2.368        1.488        0.975
=====================================  ===========  ===========  ===========

===================================  ===================  ===================
figure                               first (e965627)      second (f29ab34)
===================================  ===================  ===================
verdict                              FAIL, 3 items        PASS
worst setup, func (ns)               +1.404               +1.405
worst hold, func (ns)                +0.047 (fast)        +0.076 (fast)
branch coverage                      99.7%                100%
mutants caught                       24 of 30             28 of 30
workload power, typical (mW)         34.0                 30.5
static IR drop                       0.05%                0.06% (0.73 mV)
placed cells, fill left out          77,197               77,215
===================================  ===================  ===================

- Bench 17 of 17, 100.0 Mhit/s and 62.5 Mevent/s. Coverage 100% of lines and of branches.
- DRC 0 markers with the main and the extra rules, LVS clean with both SRAMs as black boxes, 0 router
  violations, no antenna fault.
- Power in the workload 30.5 mW at the typical corner, of which 9.2 mW in the clock network.
- Die 4,578.72 x 1,534.68 um (7.03 mm2), core 4,558.56 x 1,519.56 um, 57.5% utilization with the
  macros after the tree and repairs. 63,947 cells after synthesis.
- Clock skew 0.23 ns in sign-off's clock figure, and 0.07 ns between the port registers.

The project's own checks after the run all passed: floorplan and scan targets (utilization 57.0%),
the four-state check on the RTL and the synthesized netlist, the scan shift through all eight chains
of the routed netlist in 2,804 cycles, and the clock trees read with sign-off's extracted SPEF
(clk_core insertion 2.497 ns and skew 0.487 ns at the slow corner, 1.011 ns and 0.185 ns at the
fast one).

Not checked
-----------

- The DRC left density out, since fill belongs to the chip top.
- The SRAMs are black boxes in LVS and DRC, and 27 of 38,638 compare points of the RTL equivalence
  rest on 20,000 random cycles rather than a proof. Equivalence is compared with ``scan_en`` = 0,
  and the scan outputs are left to the project's scan shift check.
- The record check compared nothing in this run; the next whole run compares with this file.
