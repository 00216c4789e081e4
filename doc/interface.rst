Argun-EVC interface
===================

Argun-EVC meets the chip through four hit ports on ``clk_ro``, one serializer port on ``clk_tx``,
the register ring on ``clk_cfg``, four clock inputs, the chip reset and the scan ports. Each
handshake output is formed from flops of its clock domain and does not depend combinationally on
the partner's valid or ready. Behaviour behind the ports is specified in *Argun-EVC specification*.

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 18 6 7 12 57

   * - port
     - dir
     - bits
     - clock
     - function
   * - ``clk_core``
     - in
     - 1
     -
     - core clock, 100 MHz (125 MHz in release 3.0), from the chip clock pad
   * - ``clk_ro``
     - in
     - 1
     -
     - column bus clock, 80 MHz, stops when the shutter closes
   * - ``clk_tx``
     - in
     - 1
     -
     - serializer clock, 125 MHz, stops in serializer standby
   * - ``clk_cfg``
     - in
     - 1
     -
     - ring clock, 10 MHz, runs during configuration
   * - ``rst_n``
     - in
     - 1
     - none
     - chip reset, active low, asynchronous assertion
   * - ``hitk_data`` (k = 0..3)
     - in
     - 40
     - ``clk_ro``
     - hit word of port k, columns 32k to 32k + 31
   * - ``hitk_valid``
     - in
     - 1
     - ``clk_ro``
     - port k offers a hit
   * - ``hitk_ready``
     - out
     - 1
     - ``clk_ro``
     - port k takes a hit
   * - ``evt_data``
     - out
     - 32
     - ``clk_tx``
     - one half of an event record
   * - ``evt_valid``
     - out
     - 1
     - ``clk_tx``
     - a word is offered
   * - ``evt_last``
     - out
     - 1
     - ``clk_tx``
     - the word is the second half of its record
   * - ``evt_ready``
     - in
     - 1
     - ``clk_tx``
     - the serializer takes the word
   * - ``cfg_sdi``
     - in
     - 1
     - ``clk_cfg``
     - ring serial data in
   * - ``cfg_stb``
     - in
     - 1
     - ``clk_cfg``
     - ring strobe, executes the frame held
   * - ``cfg_sdo``
     - out
     - 1
     - ``clk_cfg``
     - ring serial data out, bit 79 of the segment
   * - ``test_mode``
     - in
     - 1
     - static
     - 0 in operation, 1 for scan
   * - ``scan_en``
     - in
     - 1
     - static
     - 1 while the chains shift, which also holds release 1.2's register clock gates open
   * - ``scan_in``
     - in
     - 8
     - chain clock
     - chain inputs (chains 0 to 3 ``clk_core``, 4 and 5 ``clk_ro``, 6 ``clk_tx``, 7 ``clk_cfg``)
   * - ``scan_out``
     - out
     - 8
     - chain clock
     - chain outputs

Inputs are sampled on the rising edge of their clock, and outputs change only after a rising
edge of their clock. The exception is ``hitk_ready`` and ``evt_valid``, which fall at once when a
reset behind their port asserts (section "Resets at the ports"). The timing budgets of the ports are given
in *Argun-EVC specification*, section "Budgets".

Hit ports
---------

A hit transfers at a rising ``clk_ro`` edge at which ``hitk_valid`` and ``hitk_ready`` are both
high. The block reads ``hitk_data`` only at such an edge. ``hitk_ready`` does not depend on
``hitk_valid`` and can fall without a transfer. It is low while the port's FIFO is full, while a
discard of the core side is pending, and while the ``clk_ro`` domain or the core is in reset
(section "Resets at the ports"). The block sorts
hits by coarse time, and hits of one port that fall into one bin keep their order. The port that a
hit arrives on is not checked against its column.

.. list-table:: Hit word
   :header-rows: 1
   :widths: 14 14 72

   * - bits
     - field
     - meaning
   * - [39:33]
     - column
     - chip column, 0 to 127
   * - [32:26]
     - row
     - chip row, 0 to 127, bit 6 tells the half
   * - [25:16]
     - tot
     - time over threshold, ToT counts
   * - [15:0]
     - toa
     - time of arrival, ToA counts, modular

The calibration index of a hit is ``{row[5:0], column[6:0]}``.

Serializer port
---------------

A word transfers at a rising ``clk_tx`` edge at which ``evt_valid`` and ``evt_ready`` are both
high. While ``evt_valid`` is high and ``evt_ready`` low, ``evt_data`` and ``evt_last`` hold. Each
record goes out as two words, bits [63:32] first with ``evt_last`` low, then bits [31:0] with
``evt_last`` high.
The two words can be separated by any number of cycles.

A record is cut only by a reset of the ``clk_tx`` domain (the tx soft reset or the chip reset). The
receiver then sees a first word that is followed by another first word, and drops it. A second word
is not sent without its first.

Event record
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 14 14 72

   * - bits
     - field
     - meaning
   * - [63]
     - split
     - the cluster may continue in another record: it was evicted, or its entry stopped at 63 hits
       or at the span bound (release 1.0 named the bit ``evicted`` and set it on eviction only)
   * - [62]
     - late
     - some hit of the cluster was late
   * - [61]
     - zero_den
     - some hit had ToT - c3 <= 0 and energy 0
   * - [60]
     - zero_sum
     - the cluster's energy is 0, and the entry point is the earliest pixel's centre
   * - [59:54]
     - size
     - hits in the cluster (an entry holds at most 63)
   * - [53:38]
     - energy
     - sum of the hits' energies, saturated to 65535
   * - [37:22]
     - toa
     - ToA of the earliest pixel
   * - [21:11]
     - entry_y
     - entry row in pixels, 4 fractional bits
   * - [10:0]
     - entry_x
     - entry column in pixels, 4 fractional bits

Register ring
-------------

Frame
~~~~~

The ring segment is an 80-bit shift register on ``clk_cfg``. On each rising edge with ``cfg_stb``
low it shifts by one, taking ``cfg_sdi`` into bit 0, and ``cfg_sdo`` shows bit 79. On a rising edge
with ``cfg_stb`` high it does not shift and executes the frame that it holds. The host shifts a
frame in bit 79 first, in 80 cycles, and then gives one cycle with ``cfg_stb`` high. While the next
frame shifts in, the old contents of the segment leave on ``cfg_sdo``, bit 79 first. In a chain of
blocks each segment holds its own frame, and all execute on the same strobe. A strobe held high for
several cycles executes the frame once per cycle.

.. list-table::
   :header-rows: 1
   :widths: 14 14 72

   * - bits
     - field
     - meaning
   * - [79:77]
     - op
     - operation
   * - [76:64]
     - addr
     - register address or calibration index
   * - [63:0]
     - data
     - write data, or read data after READ_REG

.. list-table:: Operations
   :header-rows: 1
   :widths: 6 16 78

   * - op
     - name
     - action at the strobe
   * - 0
     - NOP
     - none
   * - 1
     - WRITE_REG
     - ring register ``addr`` takes ``data[31:0]``
   * - 2
     - READ_REG
     - ``data`` of the segment takes ring register ``addr``, zero-extended, and ``op`` and ``addr``
       stay, so that the next frame shifts the value out
   * - 3
     - WRITE_CORE
     - core register ``addr`` takes ``data[15:0]``
   * - 4
     - READ_CORE
     - RDATA takes core register or counter ``addr``, zero-extended
   * - 5
     - WRITE_CAL
     - calibration word ``addr`` takes ``data[63:0]``
   * - 6
     - READ_CAL
     - RDATA takes calibration word ``addr``
   * - 7
     - reserved
     - none

Core operations
~~~~~~~~~~~~~~~

Ops 3 to 6 are carried into the core by one four-phase handshake. The request, its payload and
STATUS.busy are set at the strobe. Busy stays high until the handshake has returned to zero, and
while it is high the root gate is held open. A core op strobed while busy is high is dropped, and
STATUS.overrun is set. It leaves rdata_valid and RDATA as they were. A READ_CORE or READ_CAL loads RDATA and sets STATUS.rdata_valid when it
completes, and the next core op clears rdata_valid at its strobe.

With ``clk_core`` running and the lookup pipeline free, RDATA is loaded about 4 ``clk_cfg`` cycles
after the strobe, and busy falls about 7 cycles after it. Frames sent back to back, 81 cycles
apart, therefore do not overrun. A READ_CORE returns the value of the register or counter in the
core cycle in which the access runs. A READ_CAL reads the bank as it is after all earlier WRITE_CAL
ops.

Ring registers
~~~~~~~~~~~~~~

The ring registers are in the ``clk_cfg`` domain and are read with READ_REG.

.. list-table::
   :header-rows: 1
   :widths: 8 12 36 10 10 24

   * - addr
     - name
     - bits
     - access
     - reset
     - cleared by
   * - 0x00
     - CTRL
     - [0] core_clk_en, [1] soft_rst_core, [2] soft_rst_ro, [3] soft_rst_tx, [4] soft_rst_cfg
     - RW
     - 0
     - chip reset
   * - 0x01
     - STATUS
     - [0] busy
     - RO
     - 0
     - chip reset
   * -
     -
     - [1] overrun, sticky, cleared by a WRITE_REG to STATUS with any data
     - RO
     - 0
     - chip reset, cfg soft reset
   * -
     -
     - [2] rdata_valid
     - RO
     - 0
     - chip reset, cfg soft reset
   * - 0x02
     - RDATA_LO
     - RDATA[31:0]
     - RO
     - 0
     - chip reset, cfg soft reset
   * - 0x03
     - RDATA_HI
     - RDATA[63:32]
     - RO
     - 0
     - chip reset, cfg soft reset
   * - 0x04
     - ID
     - 0x45564301 ("EVC", version 1)
     - RO
     - constant
     -

A WRITE_REG to CTRL writes all five bits. A soft reset bit holds its domain in reset while it is 1.
Unknown addresses read 0, and writes to them or to read-only registers are ignored.

Core registers and counters
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The core registers and counters are in the core domain and are reached with WRITE_CORE and
READ_CORE. Reads are zero-extended to 64 bits in RDATA.

.. list-table::
   :header-rows: 1
   :widths: 8 18 8 8 12 46

   * - addr
     - name
     - bits
     - access
     - reset
     - cleared by
   * - 0x00
     - E_LOW
     - 16
     - RW
     - 0
     - chip reset
   * - 0x01
     - E_HIGH
     - 16
     - RW
     - 0xFFFF
     - chip reset
   * - 0x02
     - CLUSTER_WINDOW
     - 16
     - RW
     - 32
     - chip reset
   * - 0x10
     - HITS_IN
     - 32
     - RO
     - 0
     - chip reset, core soft reset
   * - 0x11
     - HITS_LATE
     - 32
     - RO
     - 0
     - chip reset, core soft reset
   * - 0x12
     - RECORDS
     - 32
     - RO
     - 0
     - chip reset, core soft reset
   * - 0x13
     - REJECTED
     - 32
     - RO
     - 0
     - chip reset, core soft reset
   * - 0x14
     - REJECTED_HITS
     - 32
     - RO
     - 0
     - chip reset, core soft reset
   * - 0x15
     - EVICTIONS
     - 32
     - RO
     - 0
     - chip reset, core soft reset
   * - 0x16
     - FLUSHES
     - 32
     - RO
     - 0
     - chip reset, core soft reset

``CLUSTER_WINDOW`` (TW) is in ToA counts. The span and size guard of the cluster table holds only
for TW up to 2,047 counts, so since release 1.4 a write of a larger value is refused. The
register takes bits 15 to 0 of the written word, as the other 16-bit registers do, and a write
in which any of bits 15 to 11 is set leaves the register as it was. The write op itself
completes as usual, with no status bit or flag, so software sees the refusal only by reading
the register back, which returns the old value. Releases 1.0 to 1.3 take every value.

.. list-table:: Counter events
   :header-rows: 1
   :widths: 22 78

   * - counter
     - counts
   * - HITS_IN
     - hits passed by the merge to the reorder buffer
   * - HITS_LATE
     - hits written late into the reorder buffer
   * - RECORDS
     - records written into the event FIFO
   * - REJECTED
     - clusters rejected by the energy window
   * - REJECTED_HITS
     - hits of rejected clusters (their count, not their saturated size)
   * - EVICTIONS
     - entries closed by eviction, for a full table or, from release 3.2, full pixel slots,
       stopped entries included. A stop by the span and size guard is not counted, and its records
       are told by the split flag.
   * - FLUSHES
     - FLUSH beats sent by the reorder buffer after the idle time

Counters wrap at 2\ :sup:`32`. Unknown core addresses read 0, and writes to them and to the counters
are ignored.

Where requests meet
-------------------

The table gives, for each address or resource that two requests can reach in one cycle, which one
wins, or that the order is free and what can differ.

.. list-table::
   :header-rows: 1
   :widths: 20 30 50

   * - place
     - requests
     - outcome
   * - reorder SRAM slot
     - drain read and hit write
     - They do not address one slot in one cycle, because a slot is read only after the write that
       filled it.
   * - reorder drain bin
     - write of a hit for bin D (on time or late) and the drain reading the last entry of D
     - The hit goes into D, the drain stays on D and reads the hit next. No hit is written behind
       the drain.
   * - reorder write side
     - hit written in the cycle in which the drain reads the buffer's last entry
     - The buffer still counts as filled in that cycle, so the hit is judged against the drain bin
       and does not start a new window.
   * - reorder free list
     - page freed by the drain and page taken by a write
     - The freed page can be taken from the next cycle. Only a full buffer notices, by a stall of
       one cycle.
   * - merge
     - FIFO heads of equal coarse time
     - Round robin. Among different times the oldest wins.
   * - calibration banks
     - ring access and lookup in one cycle
     - The ring access goes first and the lookup waits one cycle. A lookup that meets a WRITE_CAL
       of its pixel thus gets the new word. Lookups that reached the banks earlier used
       the old word.
   * - calibration banks
     - ring access and a pipeline held by backpressure
     - The ring access waits until the pipeline moves, with busy high. Core register and counter
       accesses do not wait.
   * - core handshake
     - a core op and another still in flight
     - The second is dropped and overrun is set. The first completes.
   * - core handshake
     - a core op and a gated core
     - The access opens the gate for its duration. The datapath runs in those cycles as well.
   * - core handshake
     - a core op and a core soft reset
     - The gate is held closed, and the access waits with busy high. It runs after the reset ends
       and the gate reopens. A calibration access that the reset meets in the bank pipeline is run
       again then, so a WRITE_CAL may write its word twice. A second op in that time is dropped with
       overrun.
   * - core handshake
     - a core op and a stopped ``clk_core``
     - The access waits with busy high and runs when the clock returns.
   * - core handshake
     - a core op in flight and a cfg soft reset
     - The access completes in the core. If it is a read that returns during the reset, its result
       is lost and rdata_valid stays 0. Core ops strobed during the reset are ignored without
       overrun.
   * - core handshake
     - a core op and the chip reset
     - The access is lost, and a calibration write may be incomplete.
   * - root gate
     - WRITE_REG clearing core_clk_en while a core op is in flight
     - The gate stays open until the handshake has returned to zero.
   * - counters
     - READ_CORE and a counted event close together
     - An event reaches its counter at the second core edge after it. A READ_CORE returns the
       counter as it stood before the edge at which the access runs, so an event of the two cycles
       before may be missing.
   * - core registers
     - WRITE_CORE and clusters in flight
     - Order free. A cluster that is open or queued when E_LOW, E_HIGH or CLUSTER_WINDOW changes
       may see the old value, the new one, or both. Change them between frames.
   * - cluster table
     - a hit linked to hits of several entries
     - The hit joins the lowest index, and the other entries are merged into it, unless one of them
       holds 61 hits or more or spans two ToA pages or more. The hit then joins the lowest index
       alone.
   * - cluster table
     - a hit and the previous hit's update of the entry that it joined or opened
     - The hit is matched against the previous hit's pixel and the entry as updated by the previous
       hit.
   * - cluster table
     - a hit and an entry that the previous hit has brought to 63 hits or to the span bound
     - The entry takes no further hit. The hit joins another entry or opens a new one, as if the
       stopped entry were not there.
   * - cluster table
     - a hit and an entry closing on the same beat
     - The closing entry takes no hit of that beat. A late hit that would have joined it opens a
       new entry.
   * - cluster table
     - a hit needing an entry, a full table and entries closing on the same beat
     - Nothing is evicted. The hit waits until a closed entry has been taken by the classifier.
   * - cluster table
     - a hit with every pixel slot taken
     - The open entry with the oldest ``tmin`` is evicted and its slots are freed, unless an entry
       closes on the same beat, which frees its slots.
   * - cluster table
     - eviction candidates with equal ``tmin``
     - The lowest index among the open entries is evicted.
   * - cluster table
     - hits behind a hit that evicts
     - They wait while the table scans its entries, ``CLUSTER_ENTRIES`` + 2 core cycles when the
       classifier takes the evicted entry at once: 26 cycles (208 ns) from release 3.1 with 24
       entries, 18 in releases 1.0 to 3.0 with 16.
   * - cluster table
     - hits behind a hit that merges k entries
     - From release 3.4, the next hit is taken in the next core cycle for every k. A merge that may
       leave 61 hits or more, or a page difference of 2 or more, holds the next hit for one cycle.
       A merge of two or more entries whose entries do not all lie in the hit's 4,096-count page,
       or that may reach 59 hits (more than 30 in the joined entry and the lowest other with the
       hit, a further merged entry of 15 hits or more, or four or more others), holds the table for
       k - 1 cycles more. A hit that matches several entries waits while four merges have parts waiting, or
       while it matches an entry whose parts wait, for one cycle a part. In release 3.3 the next
       hit waits k cycles when k is 2 or more, in release 3.2 k + 2 cycles.
   * - cluster table
     - a hit in the cycle after a hit that merged entries
     - The merged entries count as the entry that they were merged into: a hit linked to one of
       their hits joins that entry, and the lowest merged entry is free for a new cluster. From
       release 3.4 the other merged entries are free once they have been added to that entry, in
       later cycles; a hit that needs a free entry meanwhile waits for them, without an eviction.
   * - cluster output
     - several closed entries waiting
     - The lowest index is offered first. An entry offered to a stalled classifier stays offered
       when a lower one closes meanwhile. While a merge reads its entries, nothing is offered, and
       the entry offered before is offered again after it: in the cycle after each hit that matches
       several entries and, from release 3.4, in each cycle that adds a merged entry to its cluster.
       The order of records is free.

Resets at the ports
-------------------

Every reset of the logic behind a port closes that port at once, also while the port's clock is
stopped: the chip, ro soft and core soft resets close the hit ports (``hitk_ready`` low), and the
chip and tx soft resets close the serializer port (``evt_valid`` low). A soft reset closes its
ports when its ``CTRL`` bit is set, at the ``clk_cfg`` edge of the strobe. The port stays closed
while the logic behind it is in reset and reopens by a release through two flops on the port's own
clock, so it reopens only at a rising edge of that clock. No transfer completes at an edge at which
the logic behind the port is in reset.

.. list-table::
   :header-rows: 1
   :widths: 12 30 30 28

   * - reset
     - hit ports
     - serializer
     - ring
   * - chip
     - ``hitk_ready`` low at once. FIFO contents lost. Ready again three ``clk_ro`` edges after
       the core's first discard, which needs the root gate open.
     - ``evt_valid`` low at once, record in progress cut, event FIFO emptied.
     - Shift register, CTRL and handshake cleared, ``cfg_sdo`` 0, frame in progress lost.
   * - ro soft
     - ``hitk_ready`` low at once. Hits taken before are kept and delivered. Ready again at the
       second ``clk_ro`` edge after the bit clears, so a hit is taken at the third.
     - Not affected.
     - Not affected.
   * - core soft
     - ``hitk_ready`` low at once. Hits taken before that are still in the FIFOs when the core
       reset asserts are discarded at its end, and those already in the core are lost with the
       core's state. Ready again three ``clk_ro`` edges after the discard, which comes at the
       fourth gated edge after the gate reopens.
     - Records already in the event FIFO are sent. Records still in the core are lost. No new
       record until the core runs again.
     - Core ops wait until the reset ends. Core registers and calibration are kept.
   * - tx soft
     - Not affected, apart from backpressure.
     - ``evt_valid`` low at once, and a record not finished is cut. Records in the event FIFO and
       those that the core writes before it sees the discard request are dropped at the fifth
       ``clk_tx`` edge after the bit clears. ``evt_valid`` can rise again only after that edge.
       Records still in the core are sent afterwards. Since release 1.4 the rule of the tx
       discard below decides which records are dropped, whether ``clk_core`` runs, is stopped
       or is gated.
     - Not affected.
   * - cfg soft
     - Not affected.
     - Not affected.
     - STATUS overrun, rdata_valid and RDATA cleared and held. WRITE_REG to CTRL works, other ops
       are ignored. Frames shift. Ops are taken again from the second ``clk_cfg`` edge after the
       strobe that clears the bit, long before the next frame can be strobed.

While ``clk_ro`` or ``clk_tx`` is stopped, the closed port stays closed, and the edges above are
counted from the restart. A hit port whose clock restarts while the core is still in reset stays
closed until the core has left reset and discarded. One whose clock restarts after that takes a
hit by the fourth ``clk_ro`` edge after a core soft reset, and by the sixth after a chip reset
during which ``clk_ro`` never ran, within the eight cycles that a restarted port is allowed.
The core soft reset runs its sequence on ``clk_core`` and acts only while that clock runs, but its
bit closes the hit ports even while ``clk_core`` is stopped. Each domain leaves reset only on its
own clock after its bit has cleared. After a chip reset ``core_clk_en`` is 0, and the core stays in
reset, with the hit ports closed, until the root gate first opens for ``core_clk_en`` or a ring
access.

The tx discard drops the records that the event FIFO holds when the tx soft reset begins. We
call E1 the first ``clk_tx`` edge after the reset asserts, at the flops of the FIFO's read side.

* A record that the core wrote into the event FIFO before E1, and that the serializer had not
  started, is dropped.
* A record that the core writes after E1 is sent once, in order, after the discard. This holds
  whether ``clk_core`` runs, is stopped or is gated at E1 and at any time during the reset.
* A record written within one ``clk_core`` period of E1, as seen at the ports, may fall either
  way, because the write pointer is sampled at E1 through a synchronizer.
* A record that the serializer had started is cut after its first word, as above, and never
  sent again.
* A tx soft reset that asserts again before the third ``clk_tx`` edge after the previous bit
  cleared drops nothing more, since E1 of the first reset still decides. One that asserts later
  has an E1 of its own, except between the third and the fourth edge, where the edge after its
  E1 decides, so a record written in that one ``clk_tx`` cycle can be dropped. Only a ``clk_tx``
  stop can bring two resets that close together, because a frame of the ring takes 8 us.
* A chip reset empties the FIFO.

While ``clk_tx`` is stopped when the reset asserts, E1 is its first edge after the restart, and
every record that the core wrote until then is dropped. Releases 1.0 to 1.3 dropped what the read
side showed at the discard edge instead, so with ``clk_core`` stopped or gated during the reset up
to two records written when it returned were dropped or sent by clock phase.

A reset that asserts just ahead of a port edge at which a transfer is offered leaves that one
transfer undefined. The block either takes the word whole or not at all, because the FIFO pointer
moves by a single Gray bit and the word is stored whether or not the port is open, but the sender
can read ``hitk_ready`` (the receiver ``evt_valid``) either way, and the flop that samples it can go
metastable. A hit can then be lost or offered again, and a serializer word taken or not. The chip
top avoids this by asserting the chip, ro and core soft resets only while ``clk_ro`` is stopped or
no hit port offers a hit, and the tx soft reset only while ``clk_tx`` is stopped or ``evt_ready``
is low. In the sequence of the integration notes, every soft reset meets a stopped or idle port.

Clock stops at the ports
------------------------

.. list-table::
   :header-rows: 1
   :widths: 14 30 28 28

   * - clock stopped
     - hit ports
     - serializer
     - ring and core
   * - ``clk_ro``
     - Frozen, no transfers. Hits already in the FIFOs flow on. After the restart the port takes
       a hit by the third ``clk_ro`` edge when its FIFO has room.
     - Records keep coming, and the frame's last clusters are closed by the idle flush.
     - Not affected.
   * - ``clk_tx``
     - Taken until backpressure fills the buffers, then ``hitk_ready`` low.
     - Frozen, also between the two words of a record, which resumes after the restart.
     - Calibration accesses can wait on the held pipeline.
   * - ``clk_core`` or root gate closed
     - FIFOs fill, then ``hitk_ready`` low.
     - Event FIFO drains, then ``evt_valid`` low.
     - With the gate closed, a core op opens it. With ``clk_core`` stopped, a core op waits.
   * - ``clk_cfg``
     - Not affected.
     - Not affected.
     - Frozen. A core op in flight completes in the core and holds the root gate open until
       ``clk_cfg`` returns and the handshake finishes.

No clock stop loses or duplicates a hit or a record. The chip top stops ``clk_core`` only between
whole pulses.

Release 3.0
-----------

Release 3.0 runs ``clk_core`` at 125 MHz and is otherwise release 2.0 at the ports: the same pins,
records, registers, ring operations and outcomes. No latency changes in core cycles, because no
pipeline register is added, so every latency counted in core cycles above is 0.8 times as long in
time. The sustained rate is one hit per core cycle, 125 Mhit/s. Latencies counted in ``clk_ro``,
``clk_tx`` or ``clk_cfg`` cycles, the hit ports' restart within 8 ``clk_ro`` cycles among them, do
not change.


Release 3.1
-----------

Release 3.1 is release 3.0 at the ports with a cluster table of 24 entries in place of 16. Pins,
records, registers, ring operations, latencies and outcomes are release 3.0's for every hit sequence
that evicts no entry in either release. A sequence that keeps more than 16 clusters open at once
evicts in release 3.0 and not in release 3.1 until it keeps more than 24 open, so such traffic
gives fewer split records and a lower ``EVICTIONS`` count. An eviction holds the table for 26 core
cycles in place of 18.


Release 3.2
-----------

Release 3.2 is release 3.1 at the ports with the cluster table's pixel slots and merges. Pins,
registers, ring operations and record layout are release 3.1's. Hits linked through pixels one
apart or closer within the window form one cluster in every arrival order, so a hit that links two
open entries joins them into one record, and a hit next to an entry's bounding box but two pixels
or more from every hit of it opens an entry of its own. Both give other records than release 3.1
for such traffic. A merge of k entries holds the table for k + 2 core cycles, and a hit that finds
every pixel slot taken evicts, which ``EVICTIONS`` counts. Every latency of release 3.1 holds for
hits that merge nothing.


Release 3.3
-----------

Release 3.3 is release 3.2 at the ports, with merges that do not hold the table. Pins, registers,
ring operations, record layout and records are release 3.2's, except that a hit which matches an
entry near a bound while the classifier stalls may join another entry than in release 3.2, since
the classifier is offered entries in other cycles (specification, "Order-dependent cases"). A hit that links two open entries is
taken in one core cycle with its merge, so clusters that arrive in two parts pass at one hit per
core cycle (125 Mhit/s), where release 3.2 took k + 2 cycles for a merge of k entries. A hit that
merges k entries, k of 2 or more, holds the table for k cycles. Every latency of release 3.2 holds
for hits that merge nothing.


Release 3.4
-----------

Release 3.4 is release 3.3 at the ports, with merges of any number of entries taken in the hit's
core cycle. Pins, registers, ring operations, record layout and records are release 3.3's. A hit
that links k open entries is taken in one core cycle with its merge for every k, so clusters that
arrive in three or more parts pass at one hit per core cycle (125 Mhit/s), where release 3.3 took k
cycles for k of 2 or more. The holds that remain are those in the table above. The entry that a
cluster takes, and so the order of records, may differ from release 3.3's. Every latency of release
3.3 holds for hits that merge nothing.
