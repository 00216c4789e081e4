Excepted endpoints
==================

Sign-off's figure ``excepted_endpoints`` rose from 25,620 at f29ab34 (second whole sign-off) to
28,250 at a31cfd2 (the port reset change, whose layout release 1.0 kept), and the record was renewed
without a traced cause. The figure is there to catch an exception that widens, so we broke it down.

Runs
----

``signoff run signoff/argun_evc.toml --only exceptions`` ran on the release layout (routed DEF
8f82caab99daf6175f62147e0851ac44) and on the f29ab34 layout, rebuilt from that commit with
``make final THREADS=4``. Both gave the recorded figures, 25,620 and 28,250. The figure is the sum,
over the exception lines, of the endpoints that each line covers at the slow corner. Each
``set_false_path -hold`` covers the same endpoints as the ``set_max_delay`` above it, so every pair
counts twice, and the two ``set_case_analysis`` lines of each mode add none. An own count of the
endpoints of each line in OpenSTA, on sign-off's netlist, parasitics and SDC, matched sign-off's
figure for every line.

.. list-table:: Endpoints of each exception pair, one line of the pair
   :header-rows: 1
   :widths: 34 16 16 17 17

   * - exception
     - func, f29ab34
     - func, 1.0
     - shift, f29ab34
     - shift, 1.0
   * - clk_ro to clk_core
     - 176
     - 176
     - 176
     - 176
   * - clk_core to clk_ro
     - 20
     - 22
     - 20
     - 20
   * - clk_core to clk_tx
     - 68
     - 68
     - 68
     - 68
   * - clk_tx to clk_core
     - 5
     - 5
     - 5
     - 5
   * - clk_cfg to clk_core
     - 83
     - 84
     - 83
     - 82
   * - clk_core to clk_cfg
     - 65
     - 65
     - 65
     - 65
   * - clk_cfg to clk_ro
     - 2
     - 2
     -
     -
   * - clk_cfg to clk_tx
     - 2
     - 2
     -
     -
   * - from ``rst_n``
     - 27
     - 31
     - 11,945
     - 13,254
   * - sum, twice
     - 896
     - 910
     - 24,724
     - 27,340

896 + 24,724 = 25,620 and 910 + 27,340 = 28,250.

Cause
-----

The rise is 2 x 1,315 = 2,630, and 1,309 of each half is the shift mode's exception from ``rst_n``.
In test mode every synchronized reset is ``rst_n`` through the bypass. The port reset change
(42f4d9b) made the event FIFO's write side open on its reset without a flop, so the core reset
reaches the FIFO's ready, and through it the stall logic of the classifier and the cluster table.
In shift the exception from ``rst_n`` then covered 1,051 data pins of ``u_classify``, 240 of
``u_cluster``, the Gray write pointers of all five FIFOs, the four ``hitk_ready`` outputs and
``evt_valid``, a few synchronizer inputs added by a47dfe2 and 1f97a04, less 18 endpoints of the flops
that went. In func the same exception gained four endpoints (the clears of the new core soft reset
synchronizer and two inputs of the bypass gates), clk_core to clk_ro two (the clears of the hit
port flag's synchronizer, which its comment names since 0c77c7c), and clk_cfg to clk_core one. No
constraint line changed between the two commits.

What the reasons did not name
-----------------------------

Every clock-to-clock pair covers only synchronizer first stages, held payloads, FIFO words and
synchronizer clears, as its comment says, though four comments left out the pending access request
and the discard requests. The two exceptions from ``rst_n`` covered more than their reasons:

- func: the reason names the clear pins of the reset synchronizers, but the exception also ended at
  eleven inputs of the test-mode bypass gates, which the func case analysis blocks.
- shift: the reason names the clear pins of every flop, but the exception also covered the 1,312
  register data pins and five outputs that the bypassed resets reach through logic.

Release 1.1's constraints (``constraints/argun_evc_eco.func.sdc`` and ``.shift.sdc``, named by the
ECO configuration) narrow both with ``-to``: in func to the reset synchronizers' cells, in shift to
every clear pin and the three synchronizers that the bypassed resets feed (core soft reset request,
event FIFO read side, serializer). The four comments are completed. Release 1.0's constraints stay
as released. With the narrowed copies on the release layout:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - check
     - release constraints
     - release 1.1 constraints
   * - constrained
     - PASS, 19 of 19
     - PASS, 19 of 19
   * - exceptions
     - PASS, 3 of 3
     - PASS, 3 of 3
   * - slack, setup and hold in 12 mode and corner figures
     - PASS, 39 of 39
     - PASS, 39 of 39, every figure equal
   * - excepted_endpoints
     - 28,250
     - 25,592 (func 888, shift 24,704)
   * - timed_endpoints
     - 73,088
     - 73,076

The twelve endpoints that are no longer timed are the blocked bypass gate inputs. For the 1,312
data pins and five outputs in shift, sign-off's constrained check found no unconstrained endpoint
and no unbounded path from ``rst_n`` with the narrowed exception. Which of their checks the scan
case analysis switches off was not traced further. The layout stages of release 1.0 keep the
released func constraints. Release 1.1's ECO stage and its synthesis read the narrowed ones.
