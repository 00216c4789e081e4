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
     - die 4,578.72 x 1,534.68 um, core 4,558.56 x 1,519.56 um, in the run record "First whole
       sign-off". The outline is recomputed from the synthesized netlist until RTL freeze, and
       the LEF abstract gives the die outline of the build at hand.
   * - macros
     - two RM_IHPSG13_2P_1024x32_c2_bm_bist, eight RM_IHPSG13_1P_1024x64_c2_bm_bist
   * - signal layers
     - Metal1 to Metal5
   * - power
     - grid on Metal5 and TopMetal1, supply pins on TopMetal1
   * - left to the chip
     - TopMetal2, over the whole block

Measured timing, area and drop are listed in the README with the runs that gave them.

Hand-off views
--------------

``make handoff`` builds the views from the final database into ``build/argun_evc/handoff/``:

* the GDS, with the kit's cells merged in (``argun_evc.gds``),
* the netlist of the final database (``argun_evc.v``),
* the LEF abstract (``argun_evc.lef``),
* Liberty timing models at the slow, typical and fast corners (``argun_evc_slow.lib``,
  ``argun_evc_typical.lib``, ``argun_evc_fast.lib``),
* the SPEF of each corner (``argun_evc_slow.spef``, ``argun_evc_typical.spef``,
  ``argun_evc_fast.spef``),
* the SDC of both modes (``argun_evc.func.sdc``, ``argun_evc.shift.sdc``).

Each corner's Liberty and SPEF are written in a session of their own, because with several corners
loaded a timing model takes the slow corner's clock-to-output. The models are written from the
``func`` constraints without the input driving cell, so that the chip's own driver is counted once.
The slow and fast SPEF scale the nominal extraction's capacitance by 1.12 and 0.88. The run record
"Hand-off views" lists the views of the current layout and each corner's slack.

Clocks, ports and power
-----------------------

Each clock pin drives the block's tree, with an insertion delay of 3.0 ns on ``clk_core`` and
2.7 ns on the other three, and a skew of 0.7 ns. The chip top balances its clock distribution
against these insertion delays. Port budgets count from the mean clock arrival at the port
registers, and the Liberty models give each port's timing relative to the clock pin. Until the
chip top gives figures, each port is driven by an ``sg13g2_buf_4`` and loaded with 20 fF.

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

Calibration load
~~~~~~~~~~~~~~~~

4. Check the ring with READ_REG ``ID`` and expect 0x45564301.
#. Load the calibration with one WRITE_CAL per pixel in use, at index ``{row[5:0], column}``. Each
   access opens the root gate for itself, and the core may stay gated. A frame takes 81 ``clk_cfg``
   cycles, and a full load of 8,192 words takes 66 ms at 10 MHz. Read STATUS at the end and check
   that ``overrun`` is 0. The calibration must be loaded after each chip reset, and it survives
   core soft resets.
#. Write ``E_LOW``, ``E_HIGH`` and ``CLUSTER_WINDOW`` with WRITE_CORE. They keep their values
   through core soft resets.

Frames
~~~~~~

7. Open the root gate with WRITE_REG ``CTRL`` = 0x01. The core leaves reset at the second gated
   edge, and the hit ports take hits a few cycles later.
#. Take the serializer out of standby (``clk_tx`` starts), then open the shutter (``clk_ro``
   starts). Records arrive on ``evt_``.
#. When the shutter closes (``clk_ro`` stops), keep ``clk_core`` and ``clk_tx`` running for
   20 us. The idle time (640 ns) closes the frame's last clusters, and ``FLUSHES`` advances when
   the buffer is empty. The 20 us cover the worst case of a full buffer, 1,056 hits drained at one
   a core cycle and sent as single-hit records at 62.5 Mrecord/s.
#. If the datapath is to be cleared, run the core soft reset now, with the shutter still closed:
   write ``CTRL`` = 0x03, then ``CTRL`` = 0x01. The hit FIFOs run their discard about nine core
   cycles after the strobe of the second write, and ``clk_ro`` must not start before it, so leave
   at least 200 ns between that strobe and the shutter opening.
#. Gate the core with WRITE_REG ``CTRL`` = 0x00, then let the serializer enter standby
   (``clk_tx`` stops). The calibration, the core registers and any records still in the event FIFO
   are kept.
#. For the next frame, continue from step 7.

Gating the core before the idle flush leaves the frame's last clusters open until the next frame,
where a large ToA jump can keep them from closing in time. Do not gate earlier. A core soft reset
that ends after the shutter opens can discard the frame's first hits.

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
     - Records wait in the block, and backpressure reaches the hit ports. A record stopped between
       its two words resumes.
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
     - As in step 10, bit 1.
     - Datapath, open clusters, hits in the hit FIFOs and counters are cleared. Calibration, core
       registers and records already in the event FIFO are kept. The core restarts when the gate
       opens, and the hit ports follow a few ``clk_ro`` cycles later.
   * - ro
     - With the shutter closed or the hit ports idle. Bit 2.
     - The hit ports stop taking hits at the second ``clk_ro`` edge. Hits taken until then are
       kept and delivered. The ports take hits again at the fifth ``clk_ro`` edge after the bit
       clears.
   * - tx
     - With ``evt_ready`` low or the serializer in standby. Bit 3.
     - ``evt_valid`` falls at the third ``clk_tx`` edge, and a record not finished by then is cut.
       The records in the event FIFO are dropped. The serializer drops a first word that is not
       followed by its second.
   * - cfg
     - At any time. Bit 4, cleared by the next WRITE_REG to ``CTRL``.
     - STATUS ``overrun``, ``rdata_valid`` and RDATA are cleared. An access in flight completes.
   * - chip
     - As in the power-up steps.
     - Everything is reset. Continue from step 3 and reload the calibration.

The ro and tx resets take effect at clock edges, but a port that is busy can still pass words in
the cycles before it closes. The conditions in the second column keep those ports idle, so that
what a reset keeps or drops is known.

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
