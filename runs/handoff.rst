Hand-off views
==============

The hand-off views of release 1.0 were built with ``make handoff THREADS=4`` on a clean clone of
the release commit acaeac2, after ``make final THREADS=4`` there. The routed DEF has the same
checksum as in the recording sign-off's build at a31cfd2, so the views come from the signed-off
layout. Each corner's parasitics and timing model were written in a session of their own, from
the ``func`` constraints without the input driving cell. The views took 56 s.

Views
-----

===========================  ===========================================================
view                         contents
===========================  ===========================================================
``argun_evc.gds``            routed block with the kit's cells merged in, 111 MB
``argun_evc.v``              netlist of the final database, 18.7 MB
``argun_evc.lef``            abstract, ``SIZE 4578.72 BY 1534.68``, 231 pins
``argun_evc_CORNER.lib``     timing model at slow, typical and fast, 231 pins each
``argun_evc_CORNER.spef``    extracted parasitics, capacitance scaled 1.12, 1.0 and 0.88
``argun_evc.MODE.sdc``       constraints of ``func`` and ``shift``
===========================  ===========================================================

Timing in each session
----------------------

The worst slack of each clock, as each corner's session printed it before writing its model:

==========  ==========  ==========  ==========
clock       slow (ns)   typical     fast
==========  ==========  ==========  ==========
clk_core    +1.310      +4.692      +6.017
clk_ro      +3.143      +4.476      +5.221
clk_tx      +1.603      +2.464      +2.932
clk_cfg     +49.258     +52.444     +54.214
hold        +0.267      +0.127      +0.039
==========  ==========  ==========  ==========

The hold figures differ from sign-off's on the same layout (+0.271, +0.139, +0.050 in the third
whole sign-off), because the views' constraints leave out the input driving cell and the
parasitics come from the flow's own extraction.

As a check that each model carries its own corner, the first row of the ``evt_valid``
clock-to-output table reads 1.81 ns in the slow model, 1.12 ns in the typical and 0.73 ns in the
fast one. With several corners in one session the fast model would have shown the slow figure.

Outline and pins
----------------

``make check-handoff`` compares the LEF abstract with the GDS and the frozen outline, and passed::

    PASS LEF outline: SIZE 4578.72 by 1534.68 um, origin 0.00,0.00, frozen die 4578.72 by 1534.68 um
    PASS GDS outline: 1 die area shape on 189/4 (0.00,0.00;4578.72,1534.68), cell bounds (0.00,0.00;4578.72,1534.68), LEF (0.00,0.00;4578.72,1534.68)
    PASS signal pins: 229 of 229 LEF pins have a GDS pin box, drawn metal and label
    PASS GDS pins without LEF pin: 0 of 231 labels, 0 of 592 pin boxes
    PASS supply pins: VDD 180 of 180 TopMetal1 rectangles, VSS 183 of 183 TopMetal1 rectangles, 363 pin boxes in the GDS
    handoff views: 5 of 5 checks passed

Its bad-input run, ``make check-handoff-bad``, moves ``hit2_valid`` one pitch east in a copy of the
LEF and fails as it should (``MISS signal pins: 228 of 229``).

Not checked
-----------

- Every model carries a warning that path exceptions with ``-through`` or ``-to`` are left out,
  so the model may be tighter than the block. The crossings' ``set_max_delay`` and
  ``set_false_path -hold`` between clocks are such exceptions, and no port path passes through a
  crossing, since each port meets a register of its own clock. The port arcs should therefore
  be unaffected; this follows from the constraints and was not compared arc by arc.
- Arcs from ``rst_n`` to ``hitk_ready`` and ``evt_valid`` exist only in ``test_mode``, where the
  reset synchronizers are bypassed, and the models are written in ``func``. Whether any model
  holds such an arc was not looked at.
- The views were not read back into a chip-level timing run, since there is no chip top here.
