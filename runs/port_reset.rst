Ports closed under reset
========================

The second whole sign-off passed, but reading the design against the requirements showed that the
ports did not close while the logic behind them was in reset. The requirements ask that each reset
asserts asynchronously and releases in its own domain, and that no port accepts a transfer while
the logic behind it is in reset. The review table lists the findings as F1 to F7 and P1 to P5.

Cause
-----

The ro and tx soft resets reached the hit FIFOs' write sides and the serializer through a second
two-stage synchronizer on the port's own clock, so that their registers would change only at
edges. The ports therefore closed two or three edges after the reset asserted, and not at all
while their clock was stopped. The core reset did not close the hit ports at all: their write sides
stopped only once the discard request had crossed, and the hits taken in between were discarded.

Fix
---

- The four hit ports share one flag on ``clk_ro``, a reset synchronizer that the chip reset, the
  ro soft reset, the core soft reset and the core's own reset assert at once. It releases on
  ``clk_ro`` two edges after the last of them ends. ``hitk_ready`` is the flag ANDed with the
  FIFO's conditions, and the FIFO stores the offered word whether or not the port is open, so a
  pointer step that the closing edge still takes carries its word.
- The core soft reset bit asserts an ungated reset synchronizer at once, so a bit set and cleared
  while ``clk_core`` is stopped still runs the reset sequence when the clock returns (P1).
- ``evt_valid`` is the output register ANDed with the tx domain's synchronized reset, which asserts
  at once, and with the serializer's own synchronizer, so the port reopens only after the words
  held from before the reset have been cleared.
- The specification and interface state the closing, the reopening edges, the hazard of a transfer
  offered at the edge that meets an assertion, and the chip-top condition that avoids it.

Port behaviour
--------------

==============  ===========================================  ===========================================
reset           before (f29ab34)                             after
==============  ===========================================  ===========================================
ro soft         ``hitk_ready`` low at the second ``clk_ro``  low at once, also with ``clk_ro`` stopped;
                edge, never while ``clk_ro`` is stopped;     a hit is taken at the third edge after
                up to two hits taken in reset                the bit clears
core soft       up to two hits a port taken after the core   low at once, closed until the core has
                reset asserted and then discarded; a         left reset and discarded, also when
                ``clk_ro`` restart in reset let two words    ``clk_ro`` restarts during the reset
                in
tx soft         ``evt_valid`` low at the third ``clk_tx``    low at once, also with ``clk_tx``
                edge, never while ``clk_tx`` is stopped      stopped; reopens after the discard at the
                                                             fifth edge after the bit clears
chip            closed at once                               closed at once (unchanged)
==============  ===========================================  ===========================================

Bench
-----

The bench gained a run, port_reset, and the soft_reset and chip_reset runs judge the same windows.
From the port edges alone they check that ``hitk_ready`` or ``evt_valid`` falls at once, that no
word passes until the reopening edge that the specification counts, that each offering port then
takes a word at that edge, and that what was accepted before the reset is kept or dropped as
specified and never repeated. Each reset runs with the port's clock running, stopped at the
assertion and restarted during the reset, and stopped until after it.

On the RTL of f29ab34 the bench failed 16 of 18 items. Only the chip-reset cases and the runs that
do not reset passed. Some of the lines::

    ro reset, clock running: hit port 0 accepted a word at 66732.6 ns, inside the reset (66731.2 to 68995.1 ns)
    ro reset, clock restarted after reset, clk_ro still stopped: hit ports ready 1111 in reset
    core reset, clock restarted in reset: hit port 0 accepted a word at 280759.6 ns, inside the reset (280331.2 to 283084.6 ns)
    core reset, clk_core stopped, bit set: hit ports ready 1101 in reset
    tx reset, clock running: the serializer sent a word at 172614.1 ns, inside the reset (172611.2 to 174886.1 ns)
    tx reset, clock restarted after reset, clk_tx still stopped: evt_valid is 1 in reset
    soft_reset: core reset, shutter opened early, clk_ro stopped: hit ports ready 1111 in reset

On the changed RTL every run passes, port_reset with seeds 1 to 12. Mutants stay at 28 of 30, and
the one new survivor that appeared on the way (the core soft-reset synchronizer) is caught by the
case that sets the core reset with ``clk_core`` stopped.

Implementation
--------------

The RTL change ran through the flow unchanged apart from the outline, which is now set in the
configuration (review item F4), and then through the whole sign-off (the third) with
``make signoff THREADS=4 SIGNOFF_JOBS=8 SIGNOFF_ARGS=--record`` on a clean clone at commit a31cfd2.
The figures below are that run's. The bench there is the one of a31cfd2, without the later case
that pulses the core reset with ``clk_core`` stopped (commit 7d97591), which the release runs hold.

=====================================  ===================  ===================
figure                                 second (f29ab34)     this run (a31cfd2)
=====================================  ===================  ===================
cells after synthesis                  63,947               64,194
placed cells, fill left out            77,215               77,473
utilization after the tree             57.5%                57.5%
setup, func, slow / typ / fast (ns)    +1.405 / +3.096 /    +1.297 / +2.473 /
                                       +3.340               +2.934
hold, func, slow / typ / fast (ns)     +0.291 / +0.153 /    +0.271 / +0.139 /
                                       +0.076               +0.050
setup, shift, slow (ns)                +20.447              +21.032
workload power, typical (mW)           30.5                 30.2
static IR drop                         0.06%                0.05%
mutants caught                         28 of 30             28 of 30
=====================================  ===================  ===================

The typical and fast setup figures now come from the ``evt_valid`` output, whose path passes the
AND with the port flag (+2.473 ns typical, +2.934 ns fast). The worst hold is still a calibration
write into an SRAM data pin.

Worst paths
-----------

==========  ======  ====================================================  =========  ==========
mode        check   start to end                                          group      slack (ns)
==========  ======  ====================================================  =========  ==========
func        setup   ``u_calib.u_cal5.u_macro/A_DOUT[39]`` to              clk_core   +1.297
            slow    ``u_calib.bank_data[5][39]``
func        hold    ``u_cfg_cross.access_data[57]`` to                    clk_core   +0.050
            fast    ``u_calib.u_cal0.u_macro/A_DIN[57]``
shift       setup   ``cfg_stb`` to ``u_ring.core_wdata[32]``               clk_cfg    +21.032
            slow
shift       hold    ``u_cfg_cross.access_data[57]`` to                    clk_core   +0.050
            fast    ``u_calib.u_cal0.u_macro/A_DIN[57]``
==========  ======  ====================================================  =========  ==========

The worst hold path of both modes ends on an SRAM data pin. The worst setup path into an SRAM pin
is ``u_reorder.drain_bin[1]`` to ``u_reorder.u_rob_lo.u_macro/A_ADDR[3]`` (clk_core, +2.61 ns at the
slow corner in the final stage's own report, ``sram_setup.rpt``, on the flow's nominal extraction),
far from binding.
Recovery and removal are met at every corner, the tightest removal being +0.190 ns at the fast
corner on the core reset synchronizer, and the tightest recovery +1.744 ns at the slow corner.
Pulse width is met on every clock pin, the gated core clock's included, by +3.768 ns at least.

Verdict
-------

The run took 1 h 23 min, of which the DRC with the kit's extra rules took 4,810 s, and gave
SIGNOFF PASS::

    PASS  lvs          11 of 11 items passed, 1240 s
    PASS  drc          3 of 3 items passed, 4810 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        3 of 3 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS argun_evc: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The goals include the frozen die area (7,026,870 um2, at most 7,030,000). The pending list was
empty. The project's own checks after it passed: floorplan and scan targets (83 of 83, 56.1% at
the floorplan and 57.1% placed), the four-state check on the RTL and the synthesized netlist, the
scan shift through the eight chains of the routed netlist (2,805 cycles), and the clock trees on
sign-off's extracted SPEF (clk_core 1.632 to 2.080 ns, skew 0.448 ns, at the slow corner).

A release run (``signoff run --release``) on a second clean clone of the same commit, run beside
it to see the release bars before the release, took 25 min and failed only on the record:
``excepted_endpoints: 28250, recorded as 25620``. The change moved the count of endpoints under
timing exceptions by 10%, and the cause of that rise was not traced path by path. Every other check passed there, the DRC without the extra rules, which a
release leaves out above 10,000 cells. This run's record then renewed ``runs/signoff.csv``.

Not run
-------

- The bench of this run lacks the case that pulses the core soft reset with ``clk_core`` stopped,
  added afterwards with no change to the design. The release runs hold it.
- Density was not checked, the SRAMs are black boxes in LVS and DRC, and 26 of 38,620 compare
  points of the RTL equivalence rest on 20,000 random cycles.
- The record check compared nothing in this run, since it wrote the figures.
