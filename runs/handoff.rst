Hand-off views
==============

The hand-off views were built with ``make handoff THREADS=4`` at commit b292ef8, whose layout is
that of commit 15afd75 (the routed DEF and the synthesized netlist have the same checksums in both
builds). Each corner's parasitics and timing model were written in a session of its own, from the
``func`` constraints without the input driving cell.

Views
-----

===========================  ===========================================================
view                         contents
===========================  ===========================================================
``argun_evc.gds``            routed block with the kit's cells merged in, 110 MB
``argun_evc.v``              netlist of the final database, 18.6 MB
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
clk_core    +1.400      +4.750      +6.261
clk_ro      +3.295      +4.618      +5.302
clk_tx      +2.632      +3.074      +3.327
clk_cfg     +48.709     +52.042     +53.912
hold        +0.272      +0.144      +0.064
==========  ==========  ==========  ==========

The hold figures differ from sign-off's on the same layout (+0.291, +0.153, +0.076 in the second
whole sign-off), because the views' constraints leave out the input driving cell and the
parasitics come from the flow's own extraction.

As a check that each model carries its own corner, the first row of the ``evt_valid``
clock-to-output table reads 1.80 ns in the slow model, 1.10 ns in the typical and 0.72 ns in the
fast one. With several corners in one session the fast model would have shown the slow figure.

Not checked
-----------

- Every model carries a warning that path exceptions with ``-through`` or ``-to`` are left out,
  so the model may be tighter than the block. The crossings' ``set_max_delay`` and
  ``set_false_path -hold`` between clocks are such exceptions, and no port path passes through a
  crossing, since each port meets a register of its own clock. The port arcs should therefore
  be unaffected; this follows from the constraints and was not compared arc by arc.
- The views were not read back into a chip-level timing run, since there is no chip top here.
