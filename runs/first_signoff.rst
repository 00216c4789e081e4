First whole sign-off
====================

The whole sign-off ran on a clean clone at commit e965627 with ``make signoff THREADS=8``: every
stage from synthesis to the GDS, then ``signoff run signoff/argun_evc.toml`` in both modes and at
the slow, typical and fast corners, then the project's own checks. It took about 2 h 45 min, of
which the DRC took 9,201 s, most of it in the kit's extra rules on one core.

Verdict
-------

The verdict was SIGNOFF FAIL. All but three failures were of one kind: the check passed, and the
pending list still held its row from before the layout was routed::

    FAIL  slack        39 of 40 items passed, 578 s
            fail pending/*: nothing fails under the pending row argun_evc:slack: remove the row

Those rows were removed. Three items failed for real.

=============  ==================================================================  ======================
check          sign-off line                                                       next step
=============  ==================================================================  ======================
electrical     3 ports meet logic with no buffer or pad between: scan_in[2],        fixed at 15afd75
               scan_in[6], scan_in[7]
mutants        80 % (at least 85), 24 of 30 caught (3 others proved equivalent)    better tests, open
record         runs/signoff.csv is written by a run with --record                  open
=============  ==================================================================  ======================

The scan inputs are unconnected until placement stitches the chains, so the input buffers that
are placed ahead of global placement skip them. Placement now runs ``buffer_ports -inputs`` again
after stitching, which buffers only the eight scan inputs. On that layout (commit 15afd75) the
electrical and slack checks were run again alone and passed::

    PASS  slack        39 of 39 items passed, 451 s
    figures: period_ns=10 setup_slack_ns=1.405 hold_slack_ns=0.075847

Figures of the run
------------------

=====================================  ===========  ===========  ===========
figure                                 slow         typical      fast
=====================================  ===========  ===========  ===========
setup slack, func (ns)                 +1.404       +3.020       +3.299
hold slack, func (ns)                  +0.181       +0.096       +0.047
setup slack, shift (ns)                +20.379      +23.755      +25.649
hold slack, shift (ns)                 +0.181       +0.096       +0.047
mean clk_core arrival (ns)             2.357        1.476        0.966
=====================================  ===========  ===========  ===========

- Bench 17 of 17, 100.0 Mhit/s and 62.5 Mevent/s. Coverage 100% of lines and 99.7% of branches.
- DRC 0 markers with the main and the extra rules, LVS clean with both SRAMs as black boxes, 0 router
  violations, no antenna fault.
- Power in the workload 34.0 mW at the typical corner, of which 10.4 mW in the clock network. Static
  drop 0.66 mV (0.05%).
- Die 4,578.72 x 1,534.68 um (7.03 mm2), core 4,558.56 x 1,519.56 um, 57.5% utilization with the
  macros after the tree and repairs. 63,947 cells after synthesis, 77,197 placed with fill left out.
- Clock skew 0.24 ns in sign-off's clock figure, and 0.07 ns between the port registers.

The project's own checks after the run: floorplan and scan targets passed (utilization 57.0%), the
four-state check passed on the RTL and the synthesized netlist, the scan shift passed through all
eight chains of the routed netlist in 2,804 cycles. The clock-tree check missed insertion on clk_core
at the slow corner, 3.079 ns against 3.0 ns, because it estimated wires from placement. Read with
sign-off's extracted SPEF of each corner it gives 2.497 ns and 0.487 ns of skew (slow) and 1.011 ns
and 0.185 ns (fast), and ``make signoff`` now passes that SPEF.

Not run
-------

No second whole run has been made on the layout with the scan input buffers, so the record check
and the verdict on that layout are still open.
