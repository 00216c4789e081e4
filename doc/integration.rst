Argun-EVC integration notes
===========================

Argun-EVC is placed twice on the chip, once at each readout edge of the matrix, with its long side
facing the matrix. Each instance is a flat hard block with the hit ports on its north edge and the
serializer, ring, clocks, reset and test pins on its south edge. These notes cover what the chip
top has to provide and the order in which it drives the block. Ports and registers are specified
in *Argun-EVC interface*. Measured timing, area and drop are listed in the README with the runs
that gave them.

Block view
----------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - item
     - value
   * - outline
     - release 2.0: die 4,578.72 x 1,247.40 um, core 4,558.56 x 1,232.28 um. Releases 1.0 to 1.4:
       die 4,578.72 x 1,534.68 um, core 4,558.56 x 1,519.56 um, frozen at RTL freeze. Both are set
       in the flow's configuration
   * - macros
     - two RM_IHPSG13_2P_1024x32_c2_bm_bist, eight RM_IHPSG13_1P_1024x64_c2_bm_bist
   * - signal layers
     - Metal1 to Metal5
   * - supply pins
     - ``VDD`` and ``VSS``, upright TopMetal1 stripes 6 um wide over the whole height, 60 of
       ``VDD`` and 61 of ``VSS``, each net at a 75.6 um pitch, reached from TopMetal2
   * - left to the chip
     - TopMetal2, over the whole block

Pins
----

Every signal pin is a Metal4 pin on the die edge, at a pitch of 0.96 um. Within a group the pins
run west to east in the order given, buses from bit 0. The positions are those of the LEF abstract
of the run record "Hand-off views", and they are the same in every release. In release 2.0 the
north pins stand on its north edge at y = 1,247.40 um, at the same x as before.

.. list-table::
   :header-rows: 1
   :widths: 22 8 44 26

   * - interface
     - edge
     - order, west to east
     - x (um)
   * - hit port 0
     - north
     - ``hit0_data[0:39]``, ``hit0_ready``, ``hit0_valid``
     - 947.9 to 987.4
   * - hit port 1
     - north
     - ``hit1_data[0:39]``, ``hit1_ready``, ``hit1_valid``
     - 1,940.5 to 1,980.1
   * - hit port 2
     - north
     - ``hit2_data[0:39]``, ``hit2_ready``, ``hit2_valid``
     - 3,407.4 to 3,447.0
   * - hit port 3
     - north
     - ``hit3_data[0:39]``, ``hit3_ready``, ``hit3_valid``
     - 4,375.1 to 4,414.7
   * - ring, clocks, reset, test
     - south
     - ``cfg_sdi``, ``cfg_sdo``, ``cfg_stb``, ``clk_cfg``, ``clk_core``, ``clk_ro``, ``clk_tx``,
       ``rst_n``, ``scan_en``, ``scan_in[0:7]``, ``scan_out[0:7]``, ``test_mode``
     - 1,731.3 to 1,755.5
   * - serializer
     - south
     - ``evt_data[0:31]``, ``evt_last``, ``evt_ready``, ``evt_valid``
     - 2,826.6 to 2,859.5

Clocks and port budgets
-----------------------

The chip top balances its clock distribution against the block's insertion delay, which is the
delay from the clock pin to the registers. The block's budget is 3.0 ns on ``clk_core`` and 2.7 ns
on the other three, with 0.7 ns of skew. The figures below are those of the signed-off layout of
release 2.0, from the own clock-tree check on sign-off's extracted parasitics (run record "Release
2.0"), with release 1.4's beside them. Release 2.0's tree is built anew with leaves of up to 7
registers, and ``clk_core`` reaches its registers about 0.2 ns later than in release 1.4, so the
chip top's balance has to be set again when release 2.0 takes release 1.4's place. Releases 1.3 and
1.4 are within 2 ps of release 1.2 (run records "Release 1.3" and "Release 1.4"), whose tree
reached ``clk_core``'s registers about 0.5 ns later than release 1.1's.

=========  ========  ==================  ==================  ==================
clock      period    slow, min to max    fast, min to max    release 1.4, slow
=========  ========  ==================  ==================  ==================
clk_core   10.0 ns   2.40 to 2.83 ns     0.99 to 1.18 ns     2.16 to 2.64 ns
clk_ro     12.5 ns   1.74 to 1.92 ns     0.74 to 0.85 ns     1.80 to 2.06 ns
clk_tx     8.0 ns    1.22 to 1.25 ns     0.53 to 0.55 ns     1.21 to 1.26 ns
clk_cfg    100.0 ns  0.67 to 0.69 ns     0.29 to 0.30 ns     0.72 to 0.75 ns
=========  ========  ==================  ==================  ==================

Release 1.1 kept release 1.0's tree, whose figures were up to 16 ps later there, from the
capacitance that its ECO's signal wires add to the clock wires (1.64 to 2.10 ns on ``clk_core`` at
the slow corner).

Port budgets count from the mean clock arrival at the port registers. The Liberty models give
each port's timing relative to its clock pin. Until the chip top gives figures, each port is
driven by an ``sg13g2_buf_4`` and loaded with 20 fF. In ``shift`` every clock runs at 40 ns and
every port leaves a quarter of the period (10 ns) outside the block.

.. list-table::
   :header-rows: 1
   :widths: 30 14 28 28

   * - ports
     - clock
     - ``func``, outside the block
     - ``shift``, outside the block
   * - ``hitk_data``, ``hitk_valid``
     - ``clk_ro``
     - input delay 5.6 ns
     - input delay 10 ns
   * - ``hitk_ready``
     - ``clk_ro``
     - output delay 5.0 ns
     - output delay 10 ns
   * - ``evt_data``, ``evt_valid``, ``evt_last``
     - ``clk_tx``
     - output delay 4.0 ns
     - output delay 10 ns
   * - ``evt_ready``
     - ``clk_tx``
     - input delay 3.6 ns
     - input delay 10 ns
   * - ``cfg_sdi``, ``cfg_stb``, ``cfg_sdo``
     - ``clk_cfg``
     - 40 ns each way
     - 10 ns each way
   * - ``scan_in``, ``scan_out``
     - chain clock
     - 25% of the chain clock's period
     - 10 ns
   * - ``rst_n``, ``test_mode``, ``scan_en``
     - none
     - asynchronous or static
     - held by case analysis

The block takes 3% of the supply for its static drop. The drop of the chip's grid down to the
TopMetal1 pins adds to it, and the chip top keeps that share within its budget.

Hand-off views
--------------

``make handoff`` builds the views of the current release, 3.0, from its final database into
``build/argun_evc_fast/handoff/`` (``make handoff RELEASE=2.0`` builds release 2.0's into
``build/argun_evc_compact/handoff/``, ``RELEASE=1.4`` release 1.4's into
``build/argun_evc_metal/handoff/``, ``RELEASE=1.3`` release 1.3's into
``build/argun_evc_spare/handoff/``, ``RELEASE=1.2`` release 1.2's into
``build/argun_evc_lp/handoff/``, ``RELEASE=1.1`` release 1.1's into ``build/argun_evc_eco/handoff/``
and ``RELEASE=1.0`` release 1.0's into ``build/argun_evc/handoff/``):

* the GDS, with the kit's cells merged in (``argun_evc.gds``),
* the netlist of the final database (``argun_evc.v``),
* the LEF abstract (``argun_evc.lef``),
* Liberty timing models at the slow, typical and fast corners (``argun_evc_slow.lib``,
  ``argun_evc_typical.lib``, ``argun_evc_fast.lib``),
* the SPEF of each corner (``argun_evc_slow.spef``, ``argun_evc_typical.spef``,
  ``argun_evc_fast.spef``),
* the SDC of both modes (``argun_evc_fast.func.sdc`` and ``argun_evc_eco.shift.sdc`` for release
  3.0, ``argun_evc_eco.func.sdc`` and ``argun_evc_eco.shift.sdc`` for releases 1.1 to 2.0,
  ``argun_evc.func.sdc`` and ``argun_evc.shift.sdc`` for release 1.0).

Each corner's Liberty and SPEF are written in a session of their own, because with several corners
loaded a timing model takes the slow corner's clock-to-output. The models are written from the
``func`` constraints without the input driving cell, so that the chip's own driver is counted once.
The slow and fast SPEF scale the nominal extraction's capacitance by 1.12 and 0.88. The run records
"Hand-off views" (release 1.0) and "Release 1.1" list the views and each corner's slack.

Release 1.1 keeps release 1.0's outline, pins, supply pins and clock tree, so the LEF abstract is
unchanged and only the netlist, GDS, timing models and SPEF are new. The chip top sees two changes.
Record bit 63 is now named ``split`` and is set also for a cluster that the span and size guard
stopped. ``CLUSTER_WINDOW`` must stay at or below 2,047 counts for the guard to hold (*Argun-EVC
interface*, section "Core registers and counters").

Release 1.2 keeps release 1.1's outline, pins, pin order and supply pins, and its LEF abstract
equals release 1.1's in outline and in every signal pin (``make check-handoff-1.2``). Its function
and register map are release 1.1's. The netlist, GDS, timing models, SPEF and the clock figures
above are new, and ``scan_en`` now also reaches the register clock gates, so it must stay at 0 in
operation, as before.

Release 1.3 is release 1.2 with 54 groups of spare cells in free sites, for later fixes in metal
alone (specification, "Spare cells"). Function, pins, outline, placement and clock tree are release
1.2's, and its LEF abstract equals release 1.2's (``make check-handoff-1.3``). The netlist, GDS,
timing models and SPEF are new. The spares' inputs are tied low inside the block, so they draw only
leakage and take nothing from the chip top.

Release 1.4 is release 1.3 with two fixes made in the metal and via layers alone, from 14 of its
spare cells: a ``CLUSTER_WINDOW`` write above 2,047 is refused, and the tx soft reset's discard
follows the rule of *Argun-EVC interface*, section "Resets at the ports". The masks that differ from
release 1.3's are Via1 to Metal5 (run record "Release 1.4"). Cells, fill, pins, outline and the LEF
abstract are release 1.3's (``make check-handoff-1.4``), and the netlist, GDS, timing models and
SPEF are new. Software that wrote a window above 2,047 now keeps the old value and should read the
register back.

Release 2.0 is release 1.4's function in a lower outline of the same width, laid out anew
(specification, "Release 2.0 floorplan"). For the chip top's floorplan only the outline changes:
the die is 1,247.40 um high in place of 1,534.68 um, so the south edge lies 287.28 um closer to the
matrix at each readout edge, and the chip saves 574.56 um of height. Nothing else at the interface
changes. Every signal pin keeps its name, edge, order, x offset and shape (``make
check-handoff-2.0`` compares its LEF with release 1.4's), the supply pins stay TopMetal1 stripes at
the same x, now 1,247.40 um long, and the function, register map, constraints, port budgets and the
reset and clock-stop sequence below are release 1.4's. As with every release the netlist, GDS, LEF,
timing models and SPEF are new, and with them the clock insertion delays above, against which the
chip top balances its clocks. The block has 51 spare groups of its own for later metal fixes.

Release 3.0 is release 2.0 at a 125 MHz core clock (specification, "Release 3.0 speed grade"), in
release 2.0's outline and with its pins: every signal pin keeps its name, edge, order, offset and
shape (``make check-handoff-3.0`` compares its LEF with release 2.0's). The chip top can take
either grade in the same place. What changes at the chip top:

* ``clk_core`` runs at 8.0 ns. The chip top's ``clk_core`` constraints take that period and 0.24 ns
  of setup uncertainty, and the block's constraints (``argun_evc_fast.func.sdc``) bound each crossing
  of ``clk_core`` by 8.0 ns. Scan shift stays at 40 ns with release 1.2's shift constraints.
* The clock insertion delays are new (table below), and the chip top's balance of ``clk_core`` is
  set again.
* The workload power at the typical corner rises with the clock, to 15.50 mW (release 2.0:
  14.63 mW).
* The port budgets of ``clk_ro``, ``clk_tx`` and ``clk_cfg``, the function, the register map, the
  records and the reset and clock-stop sequence below are release 2.0's. Latencies in core cycles
  are unchanged, so they are 0.8 times as long in time. The reorder buffer's idle time stays
  640 ns, now 80 core cycles.

Release 3.1 is release 3.0 with a cluster table of 24 entries, sized for 125 Mhit/s of hits
arriving in real time (specification, "Release 3.1 table size"), in release 3.0's outline and with
its pins: every signal pin keeps its name, edge, order, offset and shape (``make check-handoff-3.1``
compares its LEF with release 3.0's). Nothing changes at the pins, the constraints or the reset and
clock-stop sequence. What changes at the chip top:

* Real-time traffic at 125 Mhit/s and TW = 4 evicts far less often: none in the bench's real-time
  case, where release 3.0 split 1 to 4 clusters in 1,600. Clusters of two hits with exponential
  gaps still evict, about 23 clusters a ms at that rate by a model of the traffic (design review,
  T2, not run in the bench), and TW = 32, the reset value, evicts at
  any rate near full. An eviction holds the table for 26 core cycles in place of 18.
* The clock insertion delays are new (table below), and the chip top's balance of ``clk_core`` is
  set again. The workload power of release 3.1 was not measured. The plan's estimate is 16.1 to
  16.8 mW (release 3.0: 15.50 mW), within the goal of 21.0 mW.

Release 3.2 is release 3.1 with the cluster table's pixel slots and merges (specification,
"Release 3.2 cluster mend"), in release 3.0's outline and with its pins (``make check-handoff-3.2``
compares its LEF with release 3.0's). Nothing changes at the pins, the constraints or the reset and
clock-stop sequence. What changes at the chip top:

* The records of clusters whose hits arrive in another order no longer differ: a hit that links two
  open entries joins them into one record, and a hit next to a cluster's bounding box but two
  pixels from every hit of it is a cluster of its own. Software that counted on release 3.1's
  records for such clusters sees other ones.
* A merge of k entries holds the table for k + 2 core cycles, and a hit that finds all 64 pixel
  slots taken evicts, which ``EVICTIONS`` counts. Real-time traffic that holds more than 64 hits in
  open clusters evicts more often than in release 3.1 (design review, U1).
* The clock insertion delays and the power are those of a new layout (table below). The workload
  draws 18.035 mW at the typical corner (release 3.0: 15.50 mW).

Release 3.4 is release 3.3 with merges of any number of entries taken in the hit's cycle
(specification, "Release 3.4 wide merge"), laid out anew in release 3.0's outline and with its pins
(``make check-handoff-3.4`` compares its LEF with release 3.0's). Nothing changes at the pins, the
constraints or the reset and clock-stop sequence. What changes at the chip top:

* A hit that links any number of open entries is taken in one core cycle with its merge, so
  clusters that arrive in three or more parts pass at 125 Mhit/s, where release 3.3 took k core
  cycles for a merge of k entries, k of 2 or more. The records are release 3.3's, and the few holds
  that remain are in the interface's release notes.
* The clock insertion delays and the power are those of a new layout (table below).

Release 3.4's insertion delays, from the own clock-tree check on sign-off's extraction of the routed
DEF d686d94c (run record "Release 3.4"), with the SRAM clock pins included. Every clock meets its
insertion and skew limits at both corners; ``clk_core``'s skew with the SRAM clock pins is 0.684 ns
at the slow corner:

=========  ========  ==================  ==================
clock      period    slow, min to max    fast, min to max
=========  ========  ==================  ==================
clk_core   8.0 ns    1.91 to 2.60 ns     0.86 to 1.23 ns
clk_ro     12.5 ns   1.92 to 2.19 ns     0.91 to 1.08 ns
clk_tx     8.0 ns    1.05 to 1.09 ns     0.47 to 0.48 ns
clk_cfg    100.0 ns  0.91 to 0.92 ns     0.42 to 0.43 ns
=========  ========  ==================  ==================

Release 3.3 is release 3.2 with merges that do not hold the cluster table (specification,
"Release 3.3 merge rate"), laid out anew in release 3.0's outline and with its pins (``make
check-handoff-3.3`` compares its LEF with release 3.0's). Nothing changes at the pins, the
constraints or the reset and clock-stop sequence. What changes at the chip top:

* A hit that links two open entries is taken in one core cycle with the merge, so clusters that
  arrive in two parts pass at 125 Mhit/s, where release 3.2 took three cycles for each merge. A hit
  that merges k entries, k of 2 or more, holds the table for k core cycles. The records are release
  3.2's, apart from the bound case that the interface's release notes give.
* The clock insertion delays and the power are those of a new layout (table below). The workload
  draws 18.231 mW at the typical corner (release 3.2: 18.035 mW).

Release 3.3's insertion delays, from the own clock-tree check on sign-off's extraction of the
routed DEF 51599f75 (run record "Release 3.3"), with the SRAM clock pins included. Both clocks now meet
their insertion limits at the slow corner. ``clk_core``'s skew with the SRAM clock pins is
0.756 ns against the block's 0.7 ns, which the chip top's clock balance must take into account
while the miss stands:

=========  ========  ==================  ==================
clock      period    slow, min to max    fast, min to max
=========  ========  ==================  ==================
clk_core   8.0 ns    2.11 to 2.87 ns     0.93 to 1.28 ns
clk_ro     12.5 ns   1.77 to 2.03 ns     0.84 to 0.92 ns
clk_tx     8.0 ns    1.30 to 1.36 ns     0.61 to 0.63 ns
clk_cfg    100.0 ns  0.89 to 0.90 ns     0.42 to 0.43 ns
=========  ========  ==================  ==================

Release 3.2's insertion delays, from the own clock-tree check on sign-off's extraction of the
routed DEF ae51934e (run record "Release 3.2"), with the SRAM clock pins included. At the slow
corner ``clk_core`` is 0.071 ns over the block's limit of 3.0 ns and ``clk_ro`` 0.108 ns over
2.7 ns, which the chip top's clock balance must take into account while the miss stands:

=========  ========  ==================  ==================
clock      period    slow, min to max    fast, min to max
=========  ========  ==================  ==================
clk_core   8.0 ns    2.17 to 3.07 ns     0.94 to 1.28 ns
clk_ro     12.5 ns   2.43 to 2.81 ns     1.04 to 1.18 ns
clk_tx     8.0 ns    1.54 to 1.61 ns     0.67 to 0.69 ns
clk_cfg    100.0 ns  0.93 to 0.94 ns     0.42 to 0.43 ns
=========  ========  ==================  ==================

Release 3.1's insertion delays, from the own clock-tree check on sign-off's extraction of the
working build (run record "Release 3.1"), with the SRAM clock pins included. ``clk_core`` at the
slow corner is 0.198 ns over the block's limit of 3.0 ns, which the chip top's clock balance must
take into account while the miss stands:

=========  ========  ==================  ==================
clock      period    slow, min to max    fast, min to max
=========  ========  ==================  ==================
clk_core   8.0 ns    2.54 to 3.20 ns     1.05 to 1.32 ns
clk_ro     12.5 ns   1.71 to 1.95 ns     0.75 to 0.87 ns
clk_tx     8.0 ns    1.21 to 1.23 ns     0.51 to 0.53 ns
clk_cfg    100.0 ns  0.96 to 0.97 ns     0.41 to 0.42 ns
=========  ========  ==================  ==================

Release 3.0's insertion delays, from the own clock-tree check on the extraction of its recording
run (run record "Release 3.0"), with the SRAM clock pins included. Release 3.0's SRAM clock pins
arrive 0.38 to 0.50 ns ahead of their output registers, so the earliest ``clk_core`` sinks are
SRAMs.

=========  ========  ==================  ==================  ==================
clock      period    slow, min to max    fast, min to max    release 2.0, slow
=========  ========  ==================  ==================  ==================
clk_core   8.0 ns    1.82 to 2.50 ns     0.76 to 1.08 ns     2.40 to 2.83 ns
clk_ro     12.5 ns   2.22 to 2.49 ns     0.91 to 1.02 ns     1.74 to 1.92 ns
clk_tx     8.0 ns    1.06 to 1.09 ns     0.45 to 0.47 ns     1.22 to 1.25 ns
clk_cfg    100.0 ns  0.86 to 0.87 ns     0.38 to 0.39 ns     0.67 to 0.69 ns
=========  ========  ==================  ==================  ==================

Reset and clock-stop sequence
-----------------------------

Edge counts are of the clock named, from the ``clk_cfg`` strobe edge of the frame that writes
``CTRL``. ``CTRL`` is written whole, so the host keeps a copy: bit 0 core clock enable, bit 1 core
soft reset, bit 2 ro soft reset, bit 3 tx soft reset, bit 4 cfg soft reset. A ring frame takes
81 ``clk_cfg`` cycles (8.1 us).

**Power-up and chip reset.** Hold ``rst_n`` low while the supplies come up and for 100 ns after.
``hitk_ready``, ``evt_valid`` and ``cfg_sdo`` are low from the moment ``rst_n`` falls, with or
without clocks. After ``rst_n`` rises, each domain leaves reset at the second edge of its own
clock. Run ``clk_cfg`` and ``clk_core``. The root gate is closed, and the core stays in reset, with
the hit ports closed, until the gate first opens.

**Calibration load.** Read ``ID`` (0x45564301), then send one WRITE_CAL per pixel in use, at index
``{row[5:0], column}``. Each access opens the root gate for itself. 8,192 words take 66 ms. Check
that STATUS ``overrun`` is 0, then write ``E_LOW``, ``E_HIGH`` and ``CLUSTER_WINDOW`` (at most
2,047). Reload after every chip reset. Calibration and core registers survive core soft resets.

**Frame start.** Write ``CTRL`` = 0x01. The core leaves reset at the second gated edge, and the hit
ports open about 7 ``clk_core`` plus 3 ``clk_ro`` cycles later. Start ``clk_tx``, then open the
shutter (``clk_ro`` starts).

**Frame end.** When the shutter closes, keep ``clk_core`` and ``clk_tx`` running for 20 us, which
covers the idle flush (640 ns) and the drain of a full buffer. Then write ``CTRL`` = 0x00 and let
``clk_tx`` stop. Records still in the event FIFO are kept.

**Soft resets.** Set the bit in one frame and clear it in the next. Each closes its ports at the
strobe that sets it.

.. list-table::
   :header-rows: 1
   :widths: 10 34 56

   * - reset
     - assert only while
     - what happens
   * - core
     - ``clk_ro`` is stopped or no hit port offers a hit
     - Hit ports closed until the core has left reset and discarded, about 10 ``clk_core`` plus 3
       ``clk_ro`` cycles after the bit clears with the gate open. Hits in the FIFOs and the core
       are dropped, records in the event FIFO are sent.
   * - ro
     - the same
     - Hit ports closed. Hits taken before are delivered. A hit is taken at the third ``clk_ro``
       edge after the bit clears.
   * - tx
     - ``clk_tx`` is stopped or ``evt_ready`` is low
     - ``evt_valid`` low, record in progress cut, event FIFO dropped at the fifth ``clk_tx`` edge
       after the bit clears.
   * - cfg
     - at any time
     - STATUS ``overrun``, ``rdata_valid`` and RDATA cleared. An access in flight completes.

**Clock stops and restarts.**

.. list-table::
   :header-rows: 1
   :widths: 12 34 54

   * - clock
     - may stop
     - after the restart
   * - ``clk_ro``
     - at any time (shutter)
     - A hit port takes a hit by the third edge, by the fourth after a core soft reset and by the
       sixth after a chip reset during which the clock never ran.
   * - ``clk_tx``
     - at any time (standby)
     - A record stopped between its two words resumes.
   * - ``clk_core``
     - between whole pulses, preferably through ``CTRL`` bit 0
     - Everything in the core resumes. A core soft reset bit set meanwhile is run then.
   * - ``clk_cfg``
     - after STATUS has shown ``busy`` = 0
     - The ring resumes.

**Conditions the chip top keeps.** A reset that asserts just ahead of an edge at which a port
transfers leaves that transfer undefined, because ``hitk_ready`` and ``evt_valid`` fall at once. The
chip top therefore asserts ``rst_n`` and the core and ro soft resets only while ``clk_ro`` is
stopped or no hit port offers a hit, and the tx soft reset only while ``clk_tx`` is stopped or
``evt_ready`` is low. It stops ``clk_core`` only between whole pulses, keeps the 20 us after the
shutter closes before gating the core, stops ``clk_cfg`` only with no core access in flight, and
reloads the calibration after every chip reset. The shutter may open at any time after a core
soft reset, since the hit ports stay closed until the core can take hits.

Ring use
--------

* A frame is 80 bits shifted bit 79 first, followed by one strobe cycle.
* A READ_REG loads the value into the segment, and the next frame shifts it out. The value is the
  last 32 bits out of the segment's 80.
* A READ_CORE or READ_CAL loads RDATA about 4 ``clk_cfg`` cycles after its strobe. The next frames
  read STATUS, ``RDATA_LO`` and ``RDATA_HI``.
* One core op per frame does not overrun while ``clk_core`` runs. A calibration access waits
  while the datapath is held by backpressure, for example with ``clk_tx`` stopped under traffic.
  Load the calibration with the datapath idle.

Test mode
---------

In operation ``test_mode`` and ``scan_en`` are 0. With ``test_mode`` at 1 the reset synchronizers
are bypassed to ``rst_n``, the root gate is held open and the soft resets have no effect. In release
1.2 ``scan_en`` at 1 also holds the 333 register clock gates open, so the chains shift on every
edge, while in capture those gates follow their enables. Scan
shifts at 25 MHz on all four clocks, with the chains listed in *Argun-EVC specification*, section
"Scan and test".

Release 1.4's four new flip-flops (the event FIFO's discard copy, spare cells ``spare34_dff0``,
``spare34_sdff0``, ``spare35_dff0`` and ``spare35_sdff0``) are on no chain. They are cleared by
``rst_n`` in test mode like every other register, but they load during shift. A test program must
mask the four read pointer flip-flops of the event FIFO (``read_gray``) in a capture with the discard
term high, and the copy's inverter, nor2, four mux2 and the four moved a22oi pins are testable only
by sequential patterns. No ATPG runs in this flow, so the coverage given up was not counted.
