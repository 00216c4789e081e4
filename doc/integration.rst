Argun-EVC integration notes
===========================

Argun-EVC is placed twice on the chip, once at each readout edge of the matrix, with its long side
facing the matrix. Each instance is a flat hard block with the hit ports on its north edge and the
serializer, ring, clocks, reset and test pins on its south edge. These notes cover what the chip
top has to provide and the order in which it drives the block. Ports and registers are specified
in *Argun-EVC interface*.

Block view
----------

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - item
     - value
   * - outline
     - planned 4,320 x 1,440 um core, final (see runs/)
   * - standard cells
     - planned about 34,000 at 16 cluster entries, final (see runs/)
   * - macros
     - two RM_IHPSG13_2P_1024x32_c2_bm_bist, eight RM_IHPSG13_1P_1024x64_c2_bm_bist
   * - worst setup slack, ``func``, slow corner
     - (see runs/)
   * - worst hold slack, fast corner
     - (see runs/)
   * - static IR drop
     - at most 3% per rail inside the block, found (see runs/)
   * - signal layers
     - Metal1 to Metal5
   * - power
     - grid on Metal5 and TopMetal1, supply pins on TopMetal1
   * - left to the chip
     - TopMetal2, over the whole block

The hand-off views are the GDS, the LEF abstract, Liberty timing at the slow and fast corners, the
netlist, the SPEF and the SDC of both modes, all built by the project's Makefile. Figures that rest
on an abstract or typical-only SRAM model are marked as estimates where they appear.

Clocks, ports and power
-----------------------

Each clock pin drives the block's tree, with an insertion delay of 3.0 ns on ``clk_core`` and
2.7 ns on the other three, and a skew of 0.7 ns. The chip top balances its clock distribution
against these insertion delays. Port budgets count from the mean clock arrival at the port
registers, and the Liberty view gives each port's timing relative to the clock pin. Until the chip
top gives figures, each port is driven by an ``sg13g2_buf_4`` and loaded with 20 fF.

``clk_core`` must stop and start only between whole pulses. The block's root gate handles the
stops between frames, and the chip clock needs to stop only for chip standby. ``clk_ro`` and
``clk_tx`` may stop at any point.

The block takes 3% of the supply for its static drop. The drop of the chip's grid down to the
TopMetal1 pins adds to it, and the chip top keeps that share within its budget.

Reset and clock-stop sequence
-----------------------------

Power-up and chip reset
~~~~~~~~~~~~~~~~~~~~~~~

#. Hold ``rst_n`` low while the supplies come up and for at least 100 ns after. With ``rst_n``
   low, ``hitk_ready``, ``evt_valid`` and ``cfg_sdo`` are low, with or without clocks.
#. Release ``rst_n``. Each domain leaves reset at the second edge of its own clock, and a domain
   whose clock is stopped stays in reset until the clock comes.
#. Run ``clk_cfg`` and ``clk_core``. ``CTRL`` is 0. The root gate is closed, and the core stays in
   reset and the hit ports refuse hits until the gate first opens.

Configuration
~~~~~~~~~~~~~

4. Check the ring with READ_REG ``ID`` and expect 0x45564301.
#. Load the calibration with one WRITE_CAL per pixel in use, at index ``{row[5:0], column}``. Each
   access opens the root gate for itself, and the core may stay gated. A frame takes 81 ``clk_cfg``
   cycles, and a full load of 8,192 words takes 66 ms at 10 MHz. Read STATUS at the end and check
   that ``overrun`` is 0. The calibration must be loaded after each chip reset, and it survives
   core soft resets.
#. Write ``E_LOW``, ``E_HIGH`` and ``CLUSTER_WINDOW`` with WRITE_CORE. They keep their values
   through core soft resets.

Frame operation
~~~~~~~~~~~~~~~

7. Open the root gate with WRITE_REG ``CTRL`` = 0x01. The hit ports take hits a few cycles later.
#. Take the serializer out of standby (``clk_tx`` runs) and open the shutter (``clk_ro`` runs).
   Records arrive on ``evt_``.
#. When the shutter closes, keep ``clk_core`` and ``clk_tx`` running for 20 us. The idle time
   (640 ns) closes the frame's last clusters, and ``FLUSHES`` advances when the buffer is empty.
   The 20 us cover the worst case of a full buffer, 1,056 hits drained at one a core cycle and
   sent as single-hit records at 62.5 Mrecord/s.
#. Gate the core with WRITE_REG ``CTRL`` = 0x00, then let the serializer enter standby. The
   calibration and the core registers are kept.
#. For the next frame, continue from step 7.

Gating the core before the idle flush leaves the frame's last clusters open until the next frame,
where a large ToA jump can keep them from closing in time. Do not gate earlier.

Stopping and restarting clocks
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 14 40 46

   * - clock
     - may stop
     - what the block does
   * - ``clk_ro``
     - at any time (shutter)
     - Hits already taken flow on. After the restart the ports take hits by the third edge.
   * - ``clk_tx``
     - at any time (standby)
     - Records wait in the block, and backpressure reaches the hit ports. A record cut by the
       stop between its two words resumes.
   * - ``clk_core``
     - between whole pulses, preferably through ``CTRL.core_clk_en``
     - Everything in the core waits. Ring core ops wait with STATUS.busy high.
   * - ``clk_cfg``
     - after a READ_REG of STATUS has shown ``busy`` = 0
     - The ring waits. A core op left in flight would hold the root gate open.

Soft resets
~~~~~~~~~~~

Each soft reset is a bit of ``CTRL`` and holds its domain in reset while it is 1. Because ``CTRL``
is written whole, the host keeps a copy of it and writes all five bits each time.

.. list-table::
   :header-rows: 1
   :widths: 10 36 54

   * - reset
     - when
     - effect
   * - core
     - With the shutter closed and ``clk_core`` running. Write 0x03, then 0x01 before the shutter
       opens again.
     - Datapath, open clusters, hits in the hit FIFOs and counters are cleared. Calibration, core
       registers and records already in the event FIFO are kept. The core restarts when the gate
       opens, and the hit ports follow a few ``clk_ro`` cycles later.
   * - ro
     - With the shutter closed or the hit ports idle. Bit 2.
     - The hit ports refuse hits. Hits already taken are kept and delivered.
   * - tx
     - With ``evt_ready`` low or the serializer in standby. Bit 3.
     - The record in progress is cut, and the records in the event FIFO are dropped. The
       serializer drops a first word that is not followed by its second.
   * - cfg
     - At any time. Bit 4, cleared by the next WRITE_REG to ``CTRL``.
     - STATUS ``overrun``, ``rdata_valid`` and RDATA are cleared. An access in flight completes.
   * - chip
     - As in the power-up steps.
     - Everything is reset. Continue from step 3 and reload the calibration.

The conditions in the second column keep a reset from meeting a transfer at a port, and keep the
first hits of a frame from being discarded by a core reset that ends after the shutter opens.

Ring use
--------

* A frame is 80 bits shifted bit 79 first, followed by one strobe cycle, 8.1 us at 10 MHz.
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
are bypassed to ``rst_n``, the root gate is held open and the soft resets have no effect. Scan
shifts at 25 MHz on all four clocks, with the chains listed in *Argun-EVC specification*, section
"Scan and test".
