Release 3.0
===========

Release 3.0 is release 2.0's function at a 125 MHz core clock, in release 2.0's die and with its
pins. The constraints are ``constraints/argun_evc_fast.func.sdc`` (release 1.2's, with every bound
that derives from the core period taken to 8 ns) and release 1.2's shift constraints, which hold no
such bound.

First trial
-----------

Release 2.0's RTL was synthesized for 8 ns and taken through the release 2.0 flow
(``OUTLINE=compact``, release 2.0's pins) to placement and the clock tree in
``build/argun_evc_fast_t1``, on the scripts of commit d5421a6 and the new constraints. The paths were
read at the slow corner with OCV and uncertainty by ``runs/path_classes.tcl``, after placement with
ideal clocks, and after the clock tree and its setup and hold repair with global-route parasitics.
A path that starts or ends at an SRAM pin counts in the class ``sram``.

.. code-block:: text

   stage place, corner slow, 554 failing endpoints
   wns -0.609 ns, tns -229.632 ns

   unit             class  endpoints
   u_calib          sram        512
   u_classify       logic         1
   u_reorder        sram         41

   stage cts, corner slow, 541 failing endpoints
   wns -0.305 ns, tns -69.764 ns

   unit             class  endpoints
   u_calib          sram        500
   u_reorder        sram         41

Worst distinct register pairs (slack in ns, bus indices dropped):

=====================================================  ========  =============
pair                                                   placed    clock tree
=====================================================  ========  =============
``u_reorder.u_rob_lo`` to ``fetched_word``             -0.609    -0.208
``u_calib.u_cal1`` to ``bank_data`` (worst of 8 banks)  -0.591    -0.305 (cal4)
``u_reorder.u_rob_hi`` to ``fetched_word``             -0.363    -0.122
``u_cluster.hold_valid`` to ``u_classify.taken``       -0.019    met
``u_reorder.drain_bin`` to ``bin_head``                +0.006    +0.328
``u_cluster.update_valid`` to ``row_low``              +0.151    above +0.6
``u_cluster.update_valid`` to ``skid_valid``           +0.293    above +0.6
=====================================================  ========  =============

Every failing endpoint is an SRAM read. A read takes 7.70 ns (single-port) and 7.83 ns (two-port)
from the clock pin to the output at the slow corner with the 5% late derate, and the scan flop that
takes it needs 0.32 ns of setup. With the 0.24 ns uncertainty that is 8.26 and 8.39 ns in an 8 ns
cycle, before any wire or logic. In the calibration banks a load-enable multiplexer (0.14 ns) stands
in front of the register as well. The tree builder had already given the SRAM clock pins 0.3 ns of
lead on its own, but the SRAM branches split from their registers' near the root, so the derates
took most of it back (common-path credit 0.10 ns of about 0.27 ns).

The logic paths close after repair. The cluster table's match and write-back, which the estimate from
release 2.0's figures put 1.2 ns short, reads +0.15 ns placed and more than +0.6 ns after the clock
tree, and the table's readout into the classifier reads -0.019 ns placed and meets after repair.
The nearest logic path after the tree is the reorder buffer's drain bin to its bin heads at
+0.328 ns. The clock tree spans 2.483 to 2.901 ns.
