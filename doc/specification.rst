Argun-EVC specification
=======================

Argun-EVC is the electron event classifier for one half of the 128 x 128 pixel matrix of our
hybrid-pixel readout chip. It takes pixel hits from four column-group ports, sorts them by coarse
time of arrival (ToA), converts each hit's time over threshold (ToT) into energy with that pixel's
own calibration, joins neighbouring hits into clusters, rejects clusters outside an energy window
and sends one 64-bit record for each accepted cluster to the chip serializer. The block is built
flat in IHP SG13G2 with ten SRAMs, and its datapath runs at 100 MHz.

Ports, record layouts and registers are specified in *Argun-EVC interface*. The chip-level
sequences are in *Argun-EVC integration notes*.

Data flow
---------

A hit passes the units below in order. Each unit accepts one beat a cycle with a valid/ready
handshake and stalls only on backpressure from the unit after it, which runs back to the hit
ports' ``ready``.

.. list-table::
   :header-rows: 1
   :widths: 22 16 62

   * - unit
     - clock
     - job
   * - ``evc_hit_fifo`` (four)
     - ``clk_ro`` to core
     - 8 x 40-bit asynchronous FIFO behind each hit port
   * - ``evc_merge``
     - core
     - takes the FIFO head with the oldest coarse time, one hit a cycle
   * - ``evc_reorder``
     - core
     - paged time-bin buffer over two 1024 x 32 two-port SRAMs
   * - ``evc_calib``
     - core
     - eight 1024 x 64 single-port banks, bank output registers, eight-bank mux, ring access
   * - ``evc_energy``
     - core
     - energy from ToT and four coefficients, energy times column and row
   * - ``evc_cluster``
     - core
     - open-cluster table of ``CLUSTER_ENTRIES`` entries
   * - ``evc_classify``
     - core
     - energy window, entry point, event record
   * - ``evc_event_fifo``
     - core to ``clk_tx``
     - 8 x 64-bit asynchronous FIFO of records
   * - ``evc_tx``
     - ``clk_tx``
     - two 32-bit words per record, registered at the south edge
   * - ``evc_ring``, ``evc_cfg_cross``
     - ``clk_cfg`` to core
     - ring segment, ring registers, handshake into the core, core registers and counters
   * - ``evc_clock_reset``
     - all
     - root clock gate, core soft-reset sequence, reset synchronizers

The sustained rate is one hit per core cycle (100 Mhit/s, 125 Mhit/s from release 3.0) at the
input and one record per two ``clk_tx`` cycles (62.5 Mrecord/s) at the output. Because clusters
average two or more hits, the serializer is not the limit in steady state. From release 3.4 the
rate holds for clusters that arrive in parts: a hit that links any number of open entries is taken
in one core cycle like any other, with its merge, and the next beat follows in the next cycle. The
few cases in which the table still holds are listed in section "Join, open and close".

From the reorder buffer onwards the datapath carries beats of three kinds. A HIT beat carries one
hit, a MARK beat only tells that the drain has moved to a new bin, and a FLUSH beat closes every
open cluster. Each beat carries the drain bin that it belongs to and a late flag.

Numbers and units
-----------------

* ToA is a 16-bit count of the matrix's ToA clock. The coarse time is ``toa[15:4]``
  (``BIN_SHIFT`` = 4). One bin is 16 counts, and the bin index is the coarse time modulo 64.
* All comparisons of ToA or coarse time are modular. Value a is before value b when a - b, taken as
  a signed number of the same width, is negative. The result is right while the two values lie
  less than half the range apart (32,768 counts, or 2,048 bins).
* Column and row are 7-bit chip coordinates. Bit 6 of the row tells the half and is the same for
  all hits of one instance.
* Energy is a 16-bit unsigned number in the unit that the calibration coefficients define.
* Entry coordinates are 11-bit numbers in pixels with 4 fractional bits. The centre of pixel n is
  16n.

Merge
-----

The merge holds the head of each hit FIFO and takes the one with the oldest coarse time. Age is
measured on the circle of 12-bit coarse times that starts 2,048 bins behind the reorder buffer's
drain bin. This keeps the order total across a ToA wrap. Heads of equal coarse time are served round
robin. Hits of one port leave in the order in which they arrived.

Reorder buffer
--------------

Storage
~~~~~~~

The two 1024 x 32 two-port SRAMs ``u_rob_lo`` and ``u_rob_hi`` act as one 1024 x 64 memory, written
on port A and read on port B. A word holds the hit in bits [39:0] and the late flag in bit 40. The
memory is managed as 128 pages of 8 slots, and the SRAM address is ``{page[6:0], slot[2:0]}``. Each
of the 64 bins is a linked list of pages. Page links, the free-page list and the head, tail and
fill of each bin are flip-flops, and allocation, linking and freeing take one cycle.

Write side
~~~~~~~~~~

The write side takes one hit a cycle from the merge. Let c be the hit's coarse time, D the drain
bin and N the newest coarse time written so far.

* When every bin is empty, the hit starts a new window. N becomes c, D becomes
  c - (``REORDER_WINDOW`` - 1), and the hit is written into bin c. The drain starts seven bins
  behind the first hit so that older hits of the same window that follow it are on time.
* Otherwise d = c - D is taken as a signed 12-bit number.

  - With d < 0 the hit is late. It is written into bin D with its late flag set, and
    ``HITS_LATE`` counts it.
  - With d = 0 the hit is written into bin D.
  - With 0 < d < 64 the hit is written into bin c modulo 64, and N becomes c if c is after N.
  - With d >= 64 the write side stalls until the drain has come within 63 bins of the hit.

* A hit that needs a new page while all 128 pages are in use stalls the write side. Only the tail
  page of a bin can be part-filled. The buffer therefore holds 1,024 hits when the hits fill their
  pages, and fewer when many bins hold a part-filled page.

A hit written into bin D in a cycle keeps the drain on D for that cycle. Lateness is therefore
judged against the bin that the drain holds after the cycle, and no hit is written behind the
drain.

Drain
~~~~~

The drain reads bin D, one entry a cycle in the order written, and sends each hit on as a HIT
beat. It leaves D only when D is empty (an entry read in this cycle counts as gone), no hit is
written into D in the same cycle, and one of these holds:

* N - D >= ``REORDER_WINDOW`` (8),
* the write side was stalled in the previous cycle,
* ``IDLE_CYCLES`` (64) core cycles have passed without a hit written.

It then moves, in the same cycle and without a bubble, to the nearest bin ahead of D among the
non-empty bins, the bin of a hit waiting at the write side and, when the first condition holds,
the window start N - 7. It does not move backwards. Only the restart of an empty buffer sets D
anew, and that can put D behind its old value.

A MARK beat is sent when D has changed since the last beat and no entry is read in that cycle, so
that the cluster table sees time move. A mark does not take the place of a hit. A FLUSH beat is sent
once when the idle time has expired with every bin empty and no hit waiting, and not again until
a hit has been written. After a reset none is sent before the first hit. ``FLUSHES`` counts them.

The read and the write do not address the same slot in one cycle, because a slot is read only
after the write that filled it. A page is freed in the cycle that its last slot is read and can be
allocated from the next cycle on.

Parameters
~~~~~~~~~~

The window, the bin width and the idle time follow from four design assumptions. They are
assumptions about the matrix and its column readout, not measurements, and the figures of the
matrix replace them when they are known.

#. One ToA count is 10 ns.
#. The column readout delivers every hit at most 1.0 us (100 counts) after the newest hit that
   its half has already delivered.
#. A column bus that has nothing else to send delivers a new hit within one scan of its 32
   columns, 32 ``clk_ro`` cycles (400 ns).
#. The sustained input stays within the core rate of 100 Mhit/s. Faster bursts wait in the hit
   FIFOs and in the matrix behind ``ready``.

``BIN_SHIFT`` = 4. The bins' state is kept in flip-flops, which limits them to 64. Spread over
64 bins, the 1,024 slots hold 16 hits a bin, and a 16-count bin (160 ns) receives 16 hits at
100 Mhit/s. The 64-bin horizon (10.24 us) then spans the whole buffer at full rate. A narrower bin
would stall the write side on the horizon with the buffer partly used, and a wider one would put
more hits into each bin, inside which they keep their arrival order.

``REORDER_WINDOW`` = 8. A hit of coarse time c is on time as long as N has not reached c + 8,
because until then the drain cannot pass bin c. The window therefore tolerates
(8 - 1) x 16 = 112 counts of disorder against the 100 assumed. It keeps about nine bins of traffic
in the buffer, 144 hits or 14% of it at full rate. The other 880 slots cover 8.8 us in which the
drain is held by backpressure before the hit ports see it.

``IDLE_CYCLES`` = 64. The idle pass and the flush must not come while a hit of the current window
is still on its way with the buses otherwise silent. By the third assumption such a hit reaches
its port within 400 ns, and it reaches the reorder buffer about 100 ns later through the FIFO
synchronizers and the merge. 64 core cycles (640 ns) cover these 500 ns with margin, and the last
clusters of a frame are closed within about 0.7 us of its last hit when the buffer holds little.

If the ToA count turns out different from 10 ns, ``BIN_SHIFT`` changes by one for each factor of
two so that a bin stays near 160 ns, and the window and idle time stay as they are.

Frame gaps and wraps
~~~~~~~~~~~~~~~~~~~~

At the end of a frame the hits stop, the idle time expires, the drain passes the remaining bins
and the FLUSH beat closes all clusters. The first hit of the next frame finds the buffer empty
and starts a new window, however far its ToA lies from the last one. A ToA wrap inside a frame
needs nothing special, because all comparisons are modular.

When the buffer runs empty inside a frame, the next hit also starts a new window. If that hit is
older than the drain, D moves back, and the hit is taken in order instead of being marked late.

Calibration lookup
------------------

The calibration index of a hit is ``{row[5:0], column[6:0]}`` (13 bits). Bank ``index[12:10]`` of
``u_cal0`` .. ``u_cal7`` holds the pixel at word ``index[9:0]``. A word holds four 16-bit
coefficients, c0 in bits [15:0], c1 in [31:16], c2 in [47:32] and c3 in [63:48].

A lookup enables only the addressed bank. The bank's ``A_DOUT`` goes straight into that bank's
64-bit output register, which is placed at the macro's pins, and the eight-bank mux fills the next
register. The lookup thus takes one input stage, the SRAM access, the bank register and the mux
register. MARK and FLUSH beats pass through without a bank access.

A ring access (calibration write or read) takes one cycle of the banks and has priority over the
lookup, which waits that cycle. Because the ring access moves with the pipeline, it also waits
while the pipeline is held by backpressure. Read data of a ring access returns through the bank
register and the mux.

The banks have their bit masks tied high, ``A_DLY`` tied to 1 and the BIST pins tied low.

Energy
------

The energy of a hit with ToT T is

    E = c0 + ((c1 x T) >> 8) + c2 / (T - c3)

with the formats below. The quotient is truncated toward zero. When T - c3 <= 0, E is 0 and the hit
carries the ``zero_den`` flag. Otherwise the sum is formed in 20 signed bits and clamped to
[0, 65535].

.. list-table::
   :header-rows: 1
   :widths: 16 34 50

   * - quantity
     - format
     - unit
   * - T
     - unsigned 10 bits
     - ToT count
   * - c0
     - signed 16 bits
     - energy LSB
   * - c1
     - unsigned 16 bits, 8 fractional (Q8.8)
     - energy LSB per ToT count
   * - c2
     - signed 16 bits
     - energy LSB x ToT count
   * - c3
     - unsigned 16 bits
     - ToT count
   * - T - c3
     - signed 17 bits
     - ToT count
   * - E
     - unsigned 16 bits, clamped
     - energy LSB
   * - E x column, E x row
     - unsigned 23 bits
     - energy LSB x pixel

The unit is pipelined with a multiplier and a restoring divider of two quotient bits a stage. Since
T - c3 <= 1023 when it is positive, the divisor has 10 bits. The moments E x column and E x row are
formed here so that the cluster table only adds.

Clustering
----------

Two hits are linked when their pixels are at most one column and one row apart (the eight
neighbours) and their toa differ by at most TW, the ``CLUSTER_WINDOW`` register in ToA counts. A
cluster is a set of hits connected by links. The table keeps each open cluster in an entry and
each of its hits in a pixel slot, so that a new hit is compared with the hits themselves.

Entries and pixel slots
~~~~~~~~~~~~~~~~~~~~~~~

Each of the ``CLUSTER_ENTRIES`` (24) entries holds the fields read by the close test (open, ToA
span ``tmin``..``tmax``) and the sums added one stage after the match.

.. list-table::
   :header-rows: 1
   :widths: 24 16 60

   * - field
     - width
     - content
   * - sum_e
     - 22
     - sum of the hits' energies
   * - sum_ex, sum_ey
     - 29
     - sums of E x column and E x row
   * - size
     - 6
     - hits, saturating at 63
   * - count
     - 16
     - hits, not saturating, for the conservation counters. No entry holds more than 64 hits, so
       from release 3.3 the table keeps 7 bits and passes 16 on
   * - earliest pixel
     - 16 + 7 + 7
     - the hit with the earliest toa, then the lowest row, then the lowest column
   * - flags
     - 3
     - some hit late, some hit with ``zero_den``, split (evicted, or stopped by the guard)

Each of the ``PIXEL_SLOTS`` (64) pixel slots holds one hit's column, row and toa and the index of
its entry. Every hit that the table takes is written into the lowest free slot. A slot is freed in
the cycle after its entry closes or stops, and moves to the surviving entry when its entry is
merged. A merge moves the slots in the update stage of its hit, and the releases due in that cycle
follow in the next, while their entries count as not free. An open entry that has not stopped
therefore holds one slot for each of its hits, and
since only such entries take hits or merge, no entry holds more than 64 hits. The sums hold 64 hits
at full scale exactly. A hit never takes an entry past 63 hits, and a merge that passes 63 stops
the merged entry (section "Span and size guard").

Join, open and close
~~~~~~~~~~~~~~~~~~~~

A HIT beat with hit (column, row, toa) and drain bin D is handled in one core cycle, apart from
an eviction or a merge:

#. Each open entry whose window has passed, that is (16D - TW) - tmax > 0, closes and frees its
   slots. A FLUSH beat closes all open entries, and on a MARK beat only this step runs.
#. A slot matches when its column and row each lie within one of the hit's and its toa within TW
   of the hit's. The column and row ranges are not wrapped at 0 or 127, and the ToA test is
   modular. An entry matches when it stays open, has not stopped, and holds a matching slot.
#. A hit that matches no entry opens the lowest entry that is free, that is neither open, nor
   waiting for the classifier, nor being merged. An entry that the classifier takes in this cycle
   counts as free.
#. A hit that matches one entry joins it. A hit that matches several joins the lowest of them, and
   the others are merged into that one, unless one of the matching entries is near a bound
   (section "Span and size guard"). The hit then joins the lowest alone.
#. The hit takes the lowest free slot, labelled with the entry that it joined or opened.

A merge adds the sums and counts, takes the earlier ``tmin``, the later ``tmax`` and the earlier of
the two earliest pixels, ORs the flags, and moves the merged entry's slots to the surviving entry.
The merged entry is then free and makes no record. The bound is tested in the update stage of the
hit, on the stored entries, which then stand as before the hit. In the same cycle the lowest of the
other matching entries is read through the classifier's readout port and added to the surviving
entry together with the hit, every merged entry's slots move, and the merged entries leave the open
set. The table stage already treats them so in that cycle: a slot of a merged entry counts for the
surviving entry, a merged entry is free, and the surviving entry closes on a beat only when it and
every merged entry have passed their window.

Further merged entries become parts of the surviving entry, which is their root (section
"Release 3.4 wide merge"). A part keeps its fields and is added to its root in a later cycle,
through the readout port, while the table goes on. Until its last part is added, the root counts as
expired only when every part's ``tmax`` has passed too, it closes only afterwards, and a FLUSH beat
and an eviction wait. A part is free in the cycle in which it is added. A hit that merges entries
therefore costs no table cycle, apart from these holds:

* A merge that may leave the surviving entry near a bound, with 61 hits or more or a page
  difference of 2 or more by the two entries read and the hit, holds the next beat for one cycle.
* A merge with parts holds the table until they are added, one cycle for each, when its entries do
  not all lie in the hit's 4,096-count page, or when the cluster may reach 59 hits: more than 30 in
  the two entries read with the hit, a part of 15 hits or more, or three parts or more.
* A hit that matches several entries waits while four merges have parts waiting, and while a root
  that it matches still has a part after the current cycle.
* A hit that finds no free entry while parts wait waits for them instead of an eviction.

While the port is borrowed, in the cycle after every hit that matches several entries and in each
cycle that adds a part, ``closed_valid`` is low, the classifier takes nothing, and the entry offered
before is offered again afterwards.

When a hit needs an entry while every entry is open, or needs a slot while every slot is taken and
none is about to be freed, and no entry closes on the beat, the table evicts. In the cycle of a
merge a hit that needs a slot waits instead, since the releases due in that cycle wait for the
next (section "Pixel slots"). It scans the entries
one a cycle from entry 0 upward for the open entry with the oldest ``tmin``, and a higher index wins
only with a strictly earlier ``tmin``. A scan for a slot passes over stopped entries, which hold no
slots. The entry found is closed with the ``split`` flag and frees its slots, and the beat is then
handled again, which may evict once more. The table takes nothing during the scan, so a hit that
causes an eviction holds the table for ``CLUSTER_ENTRIES`` + 2 cycles (26) when the classifier takes
the evicted entry at once. ``EVICTIONS`` counts these closes.

An entry that has stopped at the span and size guard matches no hit. An entry that closes on a
beat takes no hit of that beat. An on-time hit could not have matched it anyway, because its toa is
at least 16D. A late hit that would have matched it opens a new entry instead.

Match, priority select and the write of the hit's slot take one core cycle, because the next hit
may be linked to this one. The test of each slot's column, row and toa runs one stage earlier,
against the word that enters the table stage, and, for the slot that the leaving hit takes, against
that hit. A slot's fields change only when a hit takes it, so the result holds while a beat waits.
The span and the sums are written one stage after the match, so the close test of the entry held in
that stage also takes the held hit's toa.

As long as no entry reaches a bound, nothing is evicted and no late hit comes after its neighbours'
entry has closed, every open entry holds exactly one cluster of the hits taken so far, in any
arrival order. A hit's matching slots are its links to the hits taken, so joining it to the entries
that hold them and merging those forms its cluster, and the other entries keep theirs. An entry
closes only when no later on-time hit can be linked to it. The records are therefore those of the
clusters of the whole set of hits, whatever order the hits arrive in.

ToA order
~~~~~~~~~

Every ToA comparison of the table is a signed difference modulo 65,536, as defined in section
"Numbers and units". This holds for the slot match, the growth of ``tmin`` and ``tmax``, the
merge, the close test, the eviction scan and the earliest pixel. Row and then column decide the
earliest pixel only between hits of equal toa. The order is right while a cluster's ToA span stays
below half the range (32,768 counts).

Take three hits of equal energy on one row, column 20 at toa 65534, column 21 at toa 1 and column
22 at toa 2. They form one cluster with ``tmin`` = 65534 and ``tmax`` = 2, its earliest pixel is
column 20, and the record carries toa 65534. An unsigned order of {toa, row, column} would pick
column 21 and give a wrong entry point and record time, and the eviction scan would take a young
entry for the oldest.

Span and size guard
~~~~~~~~~~~~~~~~~~~

A pixel that fires more often than TW keeps joining its own entry, which then never closes on its
window. Without a bound its ToA span grows past half the range, where the order above no longer
holds, and its sums pass the 64 full-scale hits that they hold exactly. An entry therefore stops
taking hits once it reaches either bound:

* it holds 63 hits, or
* its ToA span covers four pages of 4,096 counts, that is
  (``tmax[15:12]`` - ``tmin[15:12]``) modulo 16 >= 4.

Both are tested on the entry after each hit and each merge. The hit that reaches a bound is the
last one that the entry takes. A stopped entry frees its slots, so a later hit that would have been
linked to it joins another entry or opens a new one. An entry of 63 hits needs 63 slots, so while
other entries hold slots a large cluster can run out of slots first and is then split by a slot
eviction instead (section "Order-dependent cases"). The stopped entry closes like any other, when
the drain passes ``tmax`` + TW, by eviction or on a FLUSH beat, and its record carries the ``split``
flag. A pixel that keeps firing at intervals up to TW therefore gives one flagged cluster for each
63 of its hits, or, at intervals longer than about 200 counts, for each stretch of 12,289 to
16,383 + TW counts. Every hit of such a pixel goes into exactly one cluster, which the classifier
sends as a record or rejects.

The 63-hit bound also splits a genuine cluster of more than 63 hits. Its parts are classified one by
one, so an electron that deposits its energy over more than 63 pixels is sent as several flagged
records, or rejected when no part lies inside the energy window. We accept this, because such
clusters are far larger than the few pixels of an electron in the energy range of the matrix.

An entry is near a bound when it holds 61 hits or more, or when its page difference is 2 or more.
Entries near a bound are not merged, so every merged entry spans at most 8,191 counts and holds a
hit within TW of the merging hit. The merged span is then at most 2 x (8,191 + 2,047) = 20,476
counts. The page test reads only the top four bits of ``tmin`` and ``tmax``, so it acts once the
span lies somewhere between 12,289 and 16,384 counts. The bound is derived as follows:

* Before its last hit an entry has a page difference of at most 3, so its span is at most 16,383
  counts. The last hit lies within TW of a hit of the entry and adds at most TW. With TW at most
  2,047 counts a cluster's span stays below 18,431 counts, and a merged one at most 20,476.
* The earliest-pixel test and the merge compare values at most 20,476 counts apart, and the
  eviction scan compares the ``tmin`` of open entries, whose ``tmax`` lie no further than TW + 15
  counts behind the drain, at most 22,538 apart. The slot match compares an on-time hit, at most
  the reorder buffer's horizon of 1,024 counts ahead of the drain, with hits of open entries, at
  most 23,562 counts apart.
* This leaves more than 9,000 counts below the half range of 32,768 for late hits and for the
  drain's moves between beats.

TW must stay below 2,048 counts for the guard to hold, so since release 1.4 the register refuses a
write with any of bits 15 to 11 set and keeps its value (*Argun-EVC interface*, "Core registers
and counters"). In releases 1.0 to 1.3 it took such values, an entry could then take up to two
hits after it had stopped, and a span could pass half the range, where the results of section
"ToA order" no longer hold.

The match of a beat overlaps the write of the hit before it, so the stop of an entry shows one
cycle after the hit that stops it. A hit that joins an entry near a bound is therefore followed by
two empty cycles of the table, so that the next beat meets the entry as stopped. A merge can bring
an entry near a bound in one step, so a hit that merges one entry into another and leaves it with 61
hits or more, or with a page difference of 2 or more, holds the next beat for one cycle. Both
tests are made on the values written and kept as flags beside each entry's fields. Two hits add at
most 2 x 2,047 counts to the span and two to the count, so an entry that is not near cannot stop
with the next two hits, the one held in the update stage and the one being matched. The empty
cycles cost two core cycles for each such hit, at most six for each 63 hits of a hot pixel, or about
9% of the input rate while such hits arrive back to back. Traffic whose clusters have spans far
below 4,096 counts and fewer than 61 hits does not meet them.

Release 1.0 had no guard.

A closed entry waits in the table until the classifier takes it. There is no separate queue. The
classifier is offered the waiting entry with the lowest index, and an entry offered to a stalled
classifier stays offered even when a lower one closes meanwhile or a merge borrows the port. A hit
that needs an entry while all entries that are not open still wait for the classifier also waits,
so a stalled classifier stalls the table.

Table size
~~~~~~~~~~

An entry stays open from its first hit until the drain passes its latest ToA plus TW, which takes
TW rounded up to whole bins plus one bin of drain time. A stopped entry stays in the table for the
same time after its last hit. The number of entries open at once is about the cluster rate times
that time. Under the design assumptions of the reorder buffer, 50 Mcluster/s (100 Mhit/s in
clusters of two) keeps about 24 entries open at the reset value of TW (32 counts, three bins or
480 ns), and 8 to 16 entries at TW = 4 (one or two bins). A table of 16 entries thus evicts at the
full rate unless TW is lowered well below its reset value.

``CLUSTER_ENTRIES`` is 16 in releases 1.0 to 3.0 and 24 from release 3.1. The workload run
(clusters of one to four hits at the full input rate, TW = 4) passes at 16 entries and loses
clusters to eviction at 8 and 12, where the record rate falls to 43 and 62.25 Mevent/s (run record
"Cluster table size"). The workload run offers hits as fast as the ports take them, which at 125
Mhit/s packs more hits into a ToA count than real-time traffic does, and its clusters are spaced
for the model comparison, so it does not size the table for 125 Mhit/s. Release 3.1 sizes it from
real-time traffic (section "Release 3.1 table size"). The pixel slots hold the hits of the open
entries. Their number is sized from the peak, not the average, of the hits that open entries hold
(section "Release 3.2 cluster mend").

Order-dependent cases
~~~~~~~~~~~~~~~~~~~~~

The reorder buffer sorts hits by bin only. Inside a bin, hits of one port keep the order of the
column readout, and hits of different ports come in the order in which the merge took them, which
the clock phases decide. Late hits come at a time that depends on the clocks as well. The clusters
do not depend on this order (section "Join, open and close") except in these cases, with pixels
given as (column, row):

* **Eviction.** Which entry the table evicts, and when, depends on the entries and slots in use at
  the time, and the parts of a cluster hold two entries at once when its linking hit comes last.
  A cluster that is split by an eviction, for example a cluster larger than the free slots, can
  therefore be split at different hits in different orders.
* **A cluster that reaches a bound.** A cluster of more than 63 hits is split at its 63rd hit in
  arrival order, and a hit that matches an entry near a bound joins the lowest matching entry
  without a merge. Which hits fall into which part then depends on the order, and since the
  lowest index depends on which entries the classifier has already taken, on its backpressure as
  well.
* **A late hit after its neighbours' entry has closed.** A late hit that arrives after the entry
  of the hits that it is linked to has closed opens an entry of its own. When it arrives depends
  on the clocks.
* **A hit held back past the idle time.** A hit that reaches the reorder buffer after the idle
  flush has closed its neighbours' entry starts a new window without the late flag and opens an
  entry of its own.

Which entry a cluster takes also depends on the order, on the classifier's backpressure and on
the parts that wait, but no record does, apart from the bound case above. Traffic whose clusters have at most 60 hits and ToA spans of at most 4,096 counts,
that causes no eviction in any order, has no late hit and no hit held back past the idle time,
gives the same records in every arrival order. A cluster that arrives in k + 1 parts, such as a
track read column by column across a bin boundary, holds up to k + 1 entries until its linking
hits come. A linking hit costs no table cycle however many parts it links, apart from the holds of
section "Join, open and close".

Classifier
----------

A closed cluster is rejected when ``sum_e`` < ``E_LOW`` or ``sum_e`` > ``E_HIGH``, with the full
22 bits of ``sum_e`` compared. ``REJECTED`` counts rejected clusters and ``REJECTED_HITS`` adds
their ``count``.

For an accepted cluster the centroid is cx = (sum_ex << 4) / sum_e and cy = (sum_ey << 4) / sum_e,
by a pipelined unsigned division truncated toward zero, in 11 bits. The entry point is the earliest
pixel's centre moved toward the centroid by at most half a pixel on each axis:

    entry_x = clamp(cx, 16 x e_column - 8, 16 x e_column + 8), and never below 0

and ``entry_y`` likewise with the earliest pixel's row. A cluster with ``sum_e`` = 0 gets no
division, its entry point is (16 x e_column, 16 x e_row), and it carries the ``zero_sum`` flag.

The record carries ``sum_e`` saturated to 65535 as its energy. Since ``E_HIGH`` has 16 bits, an
accepted cluster does not reach the saturation. ``RECORDS`` counts each record written to the event
FIFO. The record layout is in *Argun-EVC interface*, section "Event record".

Output
------

The event FIFO carries whole records into the ``clk_tx`` domain. ``evc_tx`` sends bits [63:32] of a
record first, with ``evt_last`` low, then bits [31:0] with ``evt_last`` high. Its output registers
sit at the south edge, and ``evt_ready`` reaches only a skid register and the output register's
load, to fit its short input budget. A record that has started is finished unless the ``clk_tx``
domain itself is reset. Besides the eight records of the event FIFO, its head register and
``evc_tx`` each hold one record, so up to ten records wait for the serializer port.

Clocks and modes
----------------

.. list-table::
   :header-rows: 1
   :widths: 12 10 30 30 10 8

   * - clock
     - period
     - source
     - reaches
     - insertion
     - skew
   * - ``clk_core``
     - 10.0 ns
     - chip clock pad
     - datapath and all ten SRAMs, through one root gate
     - 3.0 ns
     - 0.7 ns
   * - ``clk_ro``
     - 12.5 ns
     - matrix column bus, stops with the shutter
     - write side of the four hit FIFOs
     - 2.7 ns
     - 0.7 ns
   * - ``clk_tx``
     - 8.0 ns
     - serializer, stops in standby
     - read side of the event FIFO, ``evc_tx``
     - 2.7 ns
     - 0.7 ns
   * - ``clk_cfg``
     - 100 ns
     - ring clock, runs during configuration
     - ring segment and ring registers
     - 2.7 ns
     - 0.7 ns

The four clocks are asynchronous to one another in both modes. Setup uncertainty is 3% of each
period and hold uncertainty 50 ps. In the ``func`` mode ``test_mode`` and ``scan_en`` are 0. In the
``shift`` mode both are 1, all clocks run at 40 ns, the scan flops shift, the synchronized resets
follow ``rst_n`` and the root gate is held open by its test enable.

Root gate and wake-up
---------------------

``clk_core`` passes one integrated clock gate (``sg13g2_slgcp_1`` in ``evc_clock_gate``) at its
root. The gated clock drives the whole datapath and all ten SRAMs. The ungated branch drives only
the enable synchronizers, the core soft-reset sequence and the reset synchronizer of that logic. The
gate cell latches its enable while the clock is low and therefore opens and closes only between
whole pulses. Its test enable is ``test_mode``.

The gate enable is a flop on the ungated clock. In normal operation it follows the synchronized
``CTRL.core_clk_en`` ORed with the synchronized ring busy bit. The busy bit is high from the
strobe of a core access until its four-phase handshake has returned to zero, which keeps the gate
open for the whole access even when ``core_clk_en`` is 0. A ring access to a gated core therefore
opens the gate about three ungated cycles after its strobe and lets it close about three cycles
after the ring has seen the handshake finish. While the gate is open for an access the whole
datapath runs, and a datapath that still holds hits moves on by those cycles.

Register clock gates
--------------------

Release 1.2 adds a clock gate in front of each group of registers that holds its value in most
cycles and is written under one enable. Each gate is an ``evc_clock_gate`` (``sg13g2_slgcp_1``)
whose enable is exactly the group's write condition and whose test enable is ``scan_en``. The
write condition also stays at the registers' data inputs, so a group behaves exactly as in release
1.1 whether its gate is open or not. The gates only stop the clock of registers that would load
their own value.

.. list-table::
   :header-rows: 1
   :widths: 22 30 10 10 28

   * - unit
     - registers
     - gates
     - bits a gate
     - enable
   * - ``evc_async_fifo`` write side (four hit FIFOs on ``clk_ro``, event FIFO on the gated core clock)
     - ``storage``, one word a gate
     - 8 each
     - 40 or 64
     - ``accept`` and ``write_index`` of that word
   * - ``evc_async_fifo`` read side (hit FIFOs on the gated core clock, event FIFO on ``clk_tx``)
     - ``rd_data``
     - 1 each
     - 40 or 64
     - ``load``
   * - ``evc_reorder``
     - ``page_link``, one page a gate
     - 128
     - 7
     - ``link_select`` of that page
   * - ``evc_reorder``
     - ``bin_tail`` with ``bin_fill``, one bin a gate
     - 64
     - 10
     - ``write_select`` of that bin
   * - ``evc_reorder``
     - ``bin_head``, one bin a gate
     - 64
     - 7
     - an empty bin written, or a drained page left behind
   * - ``evc_cluster``
     - row and ToA range, sums, count and earliest pixel of an entry
     - 16
     - 156
     - ``update_valid`` and the entry's ``update_select``
   * - ``evc_cluster``
     - column range of an entry
     - 16
     - 14
     - the same, or a stopped entry that is not being opened

That makes 333 gates in front of 6,720 of the 11,933 registers. The others stay on their
domain's clock: control, pointers and flags, the pipelines of calibration, energy and classifier,
the ring and the serializer.

Every enable comes from flops of the gate's own clock, and for a hit FIFO's words also from the
port's ``hitk_valid``, and must settle before the rising edge at the gate that it lets through. That
is each gate's gating check, timed like any other path of its clock. The enables of the cluster
table's fields come straight from the update stage's flops, and that of an entry's column range
also from the entry's stop, which is decoded from its own count and ToA registers. The gates of the core datapath stand behind the root gate,
which therefore still stops every core register, and the root gate, its wake-up and the core
soft-reset sequence are those of release 1.1. A gate holds its enable while its clock is low, so
a gate opens and closes only between whole pulses. A stopped clock stops at its gates too, and on
restart the first edge passes a gate only if the enable that the gate holds asks for a write, which
is the same edge that release 1.1's registers would have loaded on.

Resets act on the registers behind a gate exactly as before, because the clear pins are not gated.
A gate may open while its registers are held in reset, for example a hit FIFO's current word while
``hitk_valid`` is high during a readout soft reset, or a core group in the two cycles in which the
core reset asserts. The clear holds those registers, and the write enable at their data inputs is
the same as in release 1.1, so they load exactly what release 1.1's registers load.

While ``scan_en`` is high every gate is held open by its test enable, so the scan chains shift
through the gated registers on every edge of their domain's clock. In capture (``test_mode`` high,
``scan_en`` low) the gates follow their enables, so a gate whose enable is stuck shows in the
captured values. The root gate's test enable stays ``test_mode``.

Registers behind a gate take their reset values only from an asynchronous reset that asserts after
time zero, as every reset in operation does. A simulation that starts with ``rst_n`` already low
and never lets it fall leaves them at their start values until their gate first opens.

Resets
------

There is one chip reset, ``rst_n``, and one soft reset per domain, each a bit of the ``CTRL`` ring
register. Each domain has a two-stage reset synchronizer for the chip reset alone and one for the
chip reset or its own soft reset. Both assert asynchronously and release on the domain's own
clock. A domain whose clock is stopped stays in reset until its clock returns. No reset asserts
asynchronously in another domain. In ``test_mode`` each synchronized reset is ``rst_n`` itself.

Every reset of the logic behind a port closes the port at once, also with the port's clock
stopped. The hit ports share one flag on ``clk_ro``, a reset synchronizer whose asynchronous input
is the chip reset, the ro soft reset bit, the core soft reset's ungated synchronizer (which the
bit asserts at once), the sequence that follows it and the core's synchronized reset, so the ports
close when any of them asserts and reopen two ``clk_ro`` edges after the last has
ended. ``hitk_ready`` is that flag ANDed with the FIFO's own conditions. The serializer port is
closed by the tx domain's synchronized reset, which asserts asynchronously, and stays closed until
the serializer's own synchronizer has also released, so that every word held from before the reset
has been cleared. ``evt_valid`` is the output register ANDed with both.

The ro and tx soft resets come from ``clk_cfg`` flops and can assert at any point of their
domain's cycle. Inside the domain, the serializer still takes the tx reset through one more
two-stage synchronizer, so that its registers and the event FIFO's read pointer change only at
clock edges. The hit FIFO's write side takes the flag directly. Its pointer steps by one Gray bit,
and its storage is written whether or not the flag is set, so a flag that falls just ahead of an
edge leaves either the old pointer or the new pointer with its word. The core soft reset asserts
only between gated edges and is used directly in the core.

.. list-table::
   :header-rows: 1
   :widths: 14 18 34 34

   * - domain
     - clock
     - chip reset only
     - domain reset (chip reset or soft reset)
   * - core
     - gated ``clk_core``
     - core-side pointers, synchronizers and head data of both FIFOs, event FIFO storage, core
       registers, core side of the ring handshake
     - datapath, counters, hit FIFO head valid and discard request, event FIFO write enable
   * - core, ungated
     - ``clk_core``
     - gate enable, soft-reset sequence
     - (no soft reset)
   * - ro
     - ``clk_ro``
     - write pointers, storage and synchronizers of the hit FIFOs
     - hit port flag (chip, ro soft or core reset)
   * - tx
     - ``clk_tx``
     - read pointer, synchronizers and head data of the event FIFO
     - ``evt_valid`` at once, event FIFO head valid and discard request and ``evc_tx`` through the
       synchronizer
   * - cfg
     - ``clk_cfg``
     - shift register, ``CTRL``, STATUS busy, ring side of the handshake
     - STATUS overrun and rdata_valid, RDATA, register file enable

Core soft reset
~~~~~~~~~~~~~~~

``CTRL.soft_rst_core`` changes on ``clk_cfg`` and could reach the core at any point of a core cycle.
If it cleared a bank's address register 0.4 ns after an SRAM clock edge, inside the 0.85 ns address
hold, the access would be disturbed. The core soft reset therefore runs as a sequence on the
ungated clock:

#. The soft reset bit asserts an ungated reset synchronizer at once, so a bit that is set and
   cleared while ``clk_core`` is stopped is held until the clock returns and still starts the
   sequence. The synchronizer's output is taken through two more ungated flops.
#. The gate enable is forced low, overriding ``core_clk_en`` and a pending access.
#. Two ungated cycles later, when no gated edge can occur, the core reset request is asserted into
   the gated domain's reset synchronizer.
#. When the synchronized request falls, the core reset request is released, and one cycle later
   the gate follows its enable again.
#. The gated domain's reset synchronizer releases on the second gated edge.

The gate is thus closed before the reset asserts, and the reset is released before the gate
reopens, so no gated edge meets either change. A core soft reset leaves the calibration banks
intact. If the gate stays closed after the bit falls (``core_clk_en`` = 0 and no access pending),
the core stays in reset until the gate next opens. A bit set and cleared while ``clk_core`` was
stopped starts the sequence when the clock returns: the request shows at the second ungated edge,
the gate reopens at the seventh, and the hit FIFOs discard at the eleventh. Because the chip reset asserts asynchronously
and can disturb an SRAM access in progress, the calibration must be reloaded after each chip
reset.

Asynchronous FIFOs
~~~~~~~~~~~~~~~~~~

Both FIFO types use one module with Gray pointers through two-stage synchronizers and storage on
the write side. The pointers are reset by the chip reset only. A pointer cleared by one side's
reset could cross its synchronizer ahead of the request that explains it, and the other side would
then read old words again. A reset of one side alone behaves as follows.

* **Write side.** The side stops taking words at once when its reset or port flag asserts. Its
  pointer and storage are kept, and every word written is delivered by the read side.
* **Read side.** The reset sets a discard request at once, and the side stops delivering words
  when the reset reaches the read logic, at once in the hit FIFO and at the second ``clk_tx``
  edge in the event FIFO. The discard runs at the first read edge at which the side is open
  again. That is the second edge after the core reset ends in the hit FIFO, and the third edge
  after the tx reset ends in the event FIFO, whose read side has the extra synchronizer. At that
  edge the hit FIFO sets its read pointer to the synchronized write pointer, and the request
  falls. The event FIFO (since release 1.4) sets it to a copy of the synchronized write pointer
  instead, taken at the first edge at which its read side is closed, which is the third
  ``clk_tx`` edge after the reset asserts and holds the pointer that the first stage sampled at
  the first edge. The copy is not taken again until the discard has run. The write side holds
  ``ready`` low from the time its own synchronizer shows the request until one cycle after it
  shows it fall.

In the hit FIFO the port flag closes the write side for the whole core reset, so the words
discarded are exactly those taken before the core soft reset bit was set and not yet read by the
core. A hit port whose clock is stopped or restarts during the core reset takes nothing until the
reset and the discard are over. In the event FIFO the words discarded are those held when the tx
reset began, up to the first ``clk_tx`` edge after it asserted (E1). Records that the core writes
later, before it sees the request or after the discard, are sent, also when the root gate is
closed or ``clk_core`` is stopped during the tx reset and the core sees the request only once its
clock returns. No record is sent twice and none is cut. In releases 1.0 to 1.3 the discard took
the pointer of its own edge, so records that the core wrote at its first two gated edges after
such a stop were dropped or sent by the phase of the two clocks (design review, sections "Release
1.3 spare cells" and "Release 1.4 metal fixes").
After a chip reset the write side starts as if a discard were pending and accepts nothing until
the read side has run its first discard.

What each reset does alone
~~~~~~~~~~~~~~~~~~~~~~~~~~

* **ro soft reset.** ``hitk_ready`` falls at once when the bit is set, also with ``clk_ro``
  stopped. Hits taken before and hits already in the FIFOs are kept and flow on. After the bit
  clears, ``ready`` rises at the second ``clk_ro`` edge, and the port takes a hit at the third.
  Nothing outside the hit port flag sees the reset.
* **core soft reset.** ``hitk_ready`` falls at once when the bit is set. After the sequence above,
  the whole datapath is reset. Hits in the merge, the reorder buffer and the pipeline and all open
  clusters are lost, and the counters are cleared. The core registers, the calibration banks and
  the core side of a ring access are kept. A calibration access that the reset meets in the bank
  pipeline is run again after the reset. The hit FIFOs' read sides discard their words at the
  fourth gated edge after the gate reopens, and the hit ports reopen at the third ``clk_ro`` edge
  after the discard. The event FIFO's write side only stops, and records already written are
  still sent.
* **tx soft reset.** ``evt_valid`` falls at once when the bit is set, also with ``clk_tx`` stopped,
  and a record in progress is cut after its first word. The serializer is cleared from the third
  ``clk_tx`` edge after the reset asserts. The event FIFO's read side discards its records at the
  fifth ``clk_tx`` edge after the bit clears, and ``evt_valid`` stays low until then. The core's
  record writes wait until the discard is done. Records still inside the core are kept and sent
  afterwards.
* **cfg soft reset.** STATUS overrun, STATUS rdata_valid and RDATA are held cleared. Frames still
  shift, and a WRITE_REG to ``CTRL`` still works, but all other ops are ignored. A core access in
  flight completes in the core, and its read result is lost if it returns during the reset. Ops
  are taken again from the second ``clk_cfg`` edge after the strobe that clears the bit.
* **chip reset.** Everything above at once, with the FIFO pointers, the shift register, ``CTRL``,
  the core registers and the handshakes as well. The port outputs fall at once. The gate closes
  (``core_clk_en`` = 0), and the core stays in reset, with the hit ports refusing hits, until the
  gate first opens. The calibration must be reloaded.

Floorplan
---------

Outline
~~~~~~~

The outline follows from the area of cells and macros at 56% utilization, counted as cells and
macros over the core area.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - item
     - plan
     - first layout
     - frozen
   * - 2P macros, 2 x 685.49 x 385.37 um
     - 0.528 mm2
     - same
     - same
   * - 1P macros, 8 x 784.48 x 336.46 um
     - 2.112 mm2
     - same
     - same
   * - standard cells with scan (34,000 cells planned at 16 entries, 60,954 synthesized)
     - 0.85 mm2
     - 1.173 mm2
     - 1.239 mm2
   * - core area, (2.640 + cells) / 0.56
     - 6.23 mm2
     - 6.82 mm2
     - 6.93 mm2
   * - core outline at 3:1
     - 4,320 x 1,440 um
     - 4,524.48 x 1,508.22 um
     - 4,558.56 x 1,519.56 um

The first layout's figures are those of the run record "First pass to detailed routing". The
outline was computed in the same way from the synthesized netlist until RTL freeze and frozen
then. The flow's configuration now sets the frozen core, and the die adds 10.08 um at each side
and 7.56 um at top and bottom (4,578.72 x 1,534.68 um). The figures below use the planned
outline.

Macro rows
~~~~~~~~~~

The SRAMs stand in two rows flush with the north and south core edges, with their pins facing the
central channel. The north row is in orientation R0 and the south row in MX.

.. list-table::
   :header-rows: 1
   :widths: 12 48 40

   * - row
     - macros, west to east
     - gaps
   * - north
     - ``u_cal0``, ``u_cal1``, ``u_rob_lo`` abutting ``u_rob_hi``, ``u_cal2``
     - four of about 149 um, after ``u_cal0``, ``u_cal1``, ``u_rob_hi`` and ``u_cal2``
   * - south
     - ``u_cal3`` .. ``u_cal7``
     - about 66, 133, 133 and 66 um between the macros

The north row is 3,724 um wide and leaves 596 um for its gaps, and the south row is 3,922 um wide
and leaves 398 um. The reorder SRAMs sit about 390 um east of the centre, above the merge and the
reorder control. Each macro has a 10 um keep-out halo.

The channel between the rows is 718 um high under the reorder SRAMs and 767 um elsewhere. The logic
sits in it, centred on the calibration mux and the cluster table. The bank output registers stand
at each bank's pins. The hit FIFOs sit under their gaps, and the event FIFO and ``evc_tx`` near the
serializer pins.

Pins
~~~~

.. list-table::
   :header-rows: 1
   :widths: 12 36 52

   * - edge
     - gap
     - pins
   * - north
     - after ``u_cal0``, ``u_cal1``, ``u_rob_hi``, ``u_cal2``
     - ``hit0_*``, ``hit1_*``, ``hit2_*``, ``hit3_*``, one port over each gap, west to east
   * - south
     - between ``u_cal5`` and ``u_cal6``
     - ``evt_*``
   * - south
     - between ``u_cal4`` and ``u_cal5``
     - ``cfg_*``, clocks, ``rst_n``, ``test_mode``, ``scan_*``

Pins are on Metal3 (horizontal) and Metal4 (vertical), 15 um clear of the macro edges. Each hit
port has 42 pins in about 119 um. Signals route on Metal1 to Metal5 only.

Power grid
----------

Metal1 rails feed the standard-cell rows and reach TopMetal1 stripes through via stacks. The
TopMetal1 stripes carry the block's supply pins. Over each SRAM a macro grid of Metal5 straps
crosses the macro's Metal4 supply pins and meets TopMetal1 above. TopMetal2 is left to the chip.
Rows narrower than one TopMetal1 pitch are dropped, because such a row could miss all straps.

The static drop allowed is 3% on each rail, which is 32 mV at the slow corner's 1.08 V. The drop
of the chip's grid comes on top of this and is budgeted by the chip top. Widths and pitches are
set in the flow settings. The run record "First pass to GDS" gives a drop of 0.39% on VDD and
0.31% on VSS.

Budgets
-------

* **SRAM read.** 10.0 ns - 0.30 ns uncertainty - 7.9 ns (2P access of 7.5 ns with 5% derate) -
  0.35 ns (scan flop setup) leaves about 1.45 ns for wire and skew. The SRAM clock pins are planned
  0.3 to 0.5 ns ahead of the registers around them, inside the 0.7 ns skew, which adds that much.
  Nothing but a short wire lies between ``A_DOUT`` or ``B_DOUT`` and its register.
* **SRAM hold.** At the slow corner the macros need about 1.0 ns of hold on data and 0.85 ns on
  address, against a flop clock-to-output of about 0.4 ns. That leaves about 0.6 ns missing on
  each driven pin at zero skew. The early SRAM clock covers most of it, and one delay cell is
  budgeted for each remaining pin.
* **Eight-bank mux.** From the farthest bank register at the west or east end to the mux in the
  channel centre is about 2.1 mm across and 0.4 mm up. The mux path thus carries up to about
  2.5 mm of wire in a full cycle, repeated on Metal4 and Metal5.
* **Cluster match and update.** (10.0 - 0.30) / 1.05 leaves about 9.2 ns of logic and wire at
  nominal delay for the compare against all entries, the priority select and the write back.
* **Ports.** Budgets count from the mean clock arrival at the port registers, after uncertainty.

  .. list-table::
     :header-rows: 1
     :widths: 34 22 22 22

     * - port
       - period
       - outside
       - inside the block
     * - ``hitk_data``, ``hitk_valid`` (in)
       - 12.5 ns
       - 5.6 ns
       - 6.5 ns
     * - ``hitk_ready`` (out)
       - 12.5 ns
       - 5.0 ns
       - 7.1 ns
     * - ``evt_data``, ``evt_valid``, ``evt_last`` (out)
       - 8.0 ns
       - 4.0 ns
       - 3.76 ns
     * - ``evt_ready`` (in)
       - 8.0 ns
       - 3.6 ns
       - 4.16 ns
     * - ``cfg_sdi``, ``cfg_stb`` (in), ``cfg_sdo`` (out)
       - 100 ns
       - 40 ns
       - 57 ns

  Because the ``evt_`` outputs leave no room for logic, they come straight from registers at the
  south edge, and ``evt_ready`` meets a skid register. These budgets bind in ``func``. A 40 ns ring
  budget cannot hold within a 40 ns period, and in ``shift`` each port, scan ports included,
  therefore gets a quarter of the period (10 ns) outside the block. In ``func`` the scan ports
  get a quarter of their chain's clock period.
* **Crossings.** Each path between two clocks is bounded by ``set_max_delay -ignore_clock_latency``
  of the smaller of the two periods and has ``set_false_path -hold``. Clock groups are not used.
* **Margin.** Long paths found at the first placement are fixed in the RTL until the slow corner,
  with scan, the root gate, 5% derates and uncertainty, is within 5% of each period.

Scan and test
-------------

The flops become ``sg13g2_sdfrbp`` scan flops. There are eight chains, each inside one clock
domain and balanced by flop count within it:

.. list-table::
   :header-rows: 1
   :widths: 30 30 40

   * - chains
     - clock
     - ports
   * - 0 to 3
     - ``clk_core``
     - ``scan_in[3:0]``, ``scan_out[3:0]``
   * - 4, 5
     - ``clk_ro``
     - ``scan_in[5:4]``, ``scan_out[5:4]``
   * - 6
     - ``clk_tx``
     - ``scan_in[6]``, ``scan_out[6]``
   * - 7
     - ``clk_cfg``
     - ``scan_in[7]``, ``scan_out[7]``

The chains are stitched by location after the first global placement. A synchronizer's first stage
is always followed in its chain by its second stage, and no chain ends on a first stage. In the
RTL ``scan_out`` is tied low. A shift simulation passes a pattern through each chain, and a
four-state simulation shows that no control output is unknown after reset.

Spare cells
-----------

Release 1.3 places groups of spare cells into the free sites of release 1.2's routed layout, so
that a fault found after the base layers are made can be fixed by a change of the metal and via
masks alone. The spares are not part of the function. Their inputs are tied low, their outputs are
open, and the flip-flops' clocks are tied low with the clear asserted, so none of them switches.

Fixes the plan covers
~~~~~~~~~~~~~~~~~~~~~

We sized one group from the fixes that this block is most likely to need, worked through release
1.2's netlist. A fix takes its cells from the nearest group that has them, or from two neighbouring
groups. Release 1.4 builds the first two rows of the table below with 14 cells of
groups 15, 34 and 35 (fix table ``flow/metal_fixes.tcl``, run record "Release 1.4").

.. list-table::
   :header-rows: 1
   :widths: 34 16 50

   * - fix
     - cells
     - how
   * - a ``CLUSTER_WINDOW`` write above 2,047 is refused
     - 4: nor3, nor2, and2, nand3
     - The window register holds its value while the nand2 that decodes its write (``_086100_``)
       is high. A nand3 of that decode's two inputs and of "bits [15:11] of the write data are
       zero" (nor3 and nor2 into an and2) takes over the decode's four loads. A group lies
       206 um from the decode.
   * - tx discard after a tx soft reset with ``clk_core`` stopped or gated
     - 10: 4 flip-flops, 4 mux2, nor2, inv
     - The event FIFO's read side keeps a copy of the synchronized write pointer, loaded (mux2 per
       bit) at the first edge at which the read side is closed. ``closed_seen`` is stored
       inverted (net ``_000477_``), so the load enable is a nor2 of ``read_open`` and that net's
       inverse. The discard then moves the read pointer to the copy, at the pin of one a22oi per
       bit that takes the synchronized pointer beside the discard (A2 of ``_089323_`` for bit 1,
       B1 for bits 2 and 3). Records that the read side's synchronizer shows at the first
       ``clk_tx`` edge after the reset asserts are dropped, and later ones are sent, whenever the
       core's clock returns. The rule still depends on that edge's phase when ``clk_core`` runs,
       so the fix changes the discard rule of *Argun-EVC interface* and its test. The flip-flops
       take ``clk_tx`` and the read side's chip reset. Two groups (34 and 35) lie 76 to 218 um
       from the read side.
   * - one bit of new state in ``clk_core``, ``clk_ro``, ``clk_tx`` or ``clk_cfg``, used in its
       own domain
     - 3: flip-flop, mux2, one gate
     - A flip-flop with its hold or load mux2, and one gate where the bit is used. Clock and
       reset as below.
   * - the same bit made readable through the ring
     - 3, plus 2 flip-flops and buffers
     - The core registers are read through ``u_cfg_cross``'s read mux, up to 2 mm from some units
       (``u_tx`` 2.1 mm). Such a wire needs a ``sg13g2_buf_2`` every 300 um or less from the
       groups along it, and a bit of ``clk_ro`` or ``clk_tx`` needs a two-stage synchronizer into
       ``clk_core`` as well, so one fix takes cells from several groups. A readable bit far from
       ``u_cfg_cross`` may not fit in metal alone.
   * - an inverted control signal
     - 1: inv
     - The inverter goes between the driver and its functional loads. A register output also
       feeds the next flip-flop's scan data pin, which stays on the original net, or the chain
       would shift inverted. Two swapped signals need no cell, only two changed connections,
       with the same rule for scan data.
   * - a missing term in a unit's enable
     - 1 or 2: and2, or2, a21oi or o21ai
     - One gate at the enable's root, ahead of the buffers and inverters that carry it to the
       clock gate and to the data-side hold logic of the group's registers (in ``u_cluster`` an
       entry's enable reaches 156 registers over 970 um). The gate can take the place of the
       root cell, a nand2 becoming a nand3.

Group
~~~~~

Each group holds 19 spare cells and the 6 tie cells that hold their 47 inputs low, at most 8
inputs a tie cell, since the kit's fanout limit is 8.

.. list-table::
   :header-rows: 1
   :widths: 30 10 60

   * - cell
     - count
     - used by
   * - ``sg13g2_inv_1``
     - 2
     - inversions, including those inside other fixes
   * - ``sg13g2_buf_2``
     - 1
     - driving a fix wire longer than about 150 um
   * - ``sg13g2_nand2_1``, ``sg13g2_nor2_1``
     - 2 each
     - small decodes, the discard copy's load enable
   * - ``sg13g2_and2_1``, ``sg13g2_or2_1``
     - 1 each
     - enable terms
   * - ``sg13g2_nand3_1``, ``sg13g2_nor3_1``
     - 1 each
     - wider decodes, the window guard
   * - ``sg13g2_xor2_1``
     - 1
     - compares, parity, a conditional inversion
   * - ``sg13g2_mux2_1``
     - 2
     - hold or load of a new state bit
   * - ``sg13g2_a21oi_1``, ``sg13g2_o21ai_1``, ``sg13g2_a22oi_1``
     - 1 each
     - enable and select logic, in the forms that synthesis uses most
   * - ``sg13g2_dfrbpq_1``
     - 1
     - new state
   * - ``sg13g2_sdfrbpq_1``
     - 1
     - new state, scan-capable
   * - ``sg13g2_tielo``
     - 6
     - the group's own inputs

A group takes 321 um2 of cells. The largest fix of the table, the discard copy, needs two groups.
Spare cells are named ``spareNN_KINDi`` (``spare34_mux21``) and tie cells ``spareNN_tieI``.

Number and places
~~~~~~~~~~~~~~~~~

The usual start of about 1% of the placed cells would be 33 groups. Reach decides the number
here instead, because the registers spread over the whole 4.5 mm channel. A fix wire of 300 um
carries about 54 fF (0.18 fF/um at the slow corner, from sign-off's extraction of release 1.2),
which a ``sg13g2_buf_2`` drives in about 0.12 ns more than a short wire. We therefore bound the
distance from every register of a unit to the nearest spare of each kind at 300 um (Manhattan).

The group centres are placed by ``flow/spare_plan.py`` from release 1.2's routed DEF. Twenty-four
centres follow the registers' density (k-means from registers evenly spaced in x), so groups
stand closer where registers are dense, in the cluster table and the reorder buffer. While a
register lies more than 260 um from every centre, a group is added at the mean of the registers
around it. The 40 um between 260 and the bound are meant for the spread of a group's cells, but
legalization moved some flip-flops up to 70 um from their centre, so the bound is held by the
measurement on the layout (289 um at worst), not by this margin. This gives 54 groups, 1,350 cells (1.6% of
release 1.2's 83,471 placed cells) and 17,343 um2. A centre stays at least 50 um from an SRAM's pin
edge, where the output registers and the pin wires are, and out of the macro rows, whose gaps
carry the port wires to the channel. A centre inside a unit's placement region (the hit FIFOs
under their ports, the serializer) takes its group into that region. Every unit is served, and the
reach is measured on the layout (below).

Clock and reset of a spare flip-flop
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A metal fix connects a spare flip-flop's clock pin to the nearest clock leaf net of its domain that
drives fewer than 8 sinks and lies behind no register clock gate. In ``clk_core`` that is a leaf
behind the root gate, except for the root gate's own control, whose registers sit on the ungated
branch with four leaves of their own. There are 876 such leaves in ``clk_core``, 18 in ``clk_ro``, 22 in ``clk_tx``
and 36 in ``clk_cfg``. The clear pin goes to a net of the reset tree that the unit's registers use,
again with fewer than 8 loads: ``u_core_reset`` for the core datapath, ``u_core_chip_reset`` for the
FIFO read sides, ``u_ro_chip_reset``, ``u_tx_chip_reset`` or ``u_tx_reset``, and ``u_cfg_chip_reset``
or ``u_cfg_reset``. Because these nets pass the test-mode bypass, the new flip-flop is cleared by
``rst_n`` in test mode like every other.

No clock buffer is added, moved or resized. The new branch and pin (2.7 fF) delay that leaf's sinks
by about 2.2 ps per fF on a ``sg13g2_buf_2`` leaf at the slow corner, about 0.4 ps per um of branch,
so 0.13 ns for a 300 um branch. That stays inside each domain's skew margin at the slow corner
(``clk_core`` 0.22 ns, ``clk_ro`` 0.44 ns, ``clk_tx`` 0.64 ns, ``clk_cfg`` 0.67 ns). Hold into that
leaf's sinks loses the same amount, so every fix is signed off again at both corners.

A fix on the cluster table's one-cycle update, whose slack is 0.76 ns at the slow corner, may not
fit in metal alone. Such a fix needs a group within about 100 um or a base-layer change.

Reach check
~~~~~~~~~~~

``make check-spare-reach`` reads the routed DEF and reports, for every unit and spare kind, the
distance from the unit's farthest register to the nearest spare of that kind, and for every unit
and clock branch, the register whose best spare flip-flop is worst, where a flip-flop is judged by
the largest of its distances to the register, to an eligible clock leaf of the register's branch
and to a net of the register's own synchronized reset. Each must be within 300 um. Registers on
``clk_core``'s ungated branch (the root gate's control in ``u_clock_reset``) take that branch's own
leaves, because a new bit there must run while the gate is closed. A layout copy with every spare
xor2 moved to the west end must fail it.

Scan
~~~~

Spare flip-flops stay off the scan chains. Their scan enable and scan data are tied low like their
other inputs. A fix that uses the plain flip-flop leaves the new state outside scan. The
scan-capable one can be stitched into its domain's chain by metal (scan enable to a ``scan_en``
net, scan data from a chain flip-flop's output, and that flip-flop's old follower moved behind
it), and the chain list of the scan shift check then changes with the fix. The floorplan check and the scan shift check report the spare flip-flops and fail
if one is in a chain.

Release 2.0 floorplan
---------------------

Release 2.0 is release 1.4's function, RTL and testbench in a lower outline of the same width. The
block stands at both readout edges of the matrix, so every micrometre of its height counts twice in
the chip's height. The outline keeps the width of 4,578.72 um, and its height may be at most
1,250 um. Every signal pin keeps release 1.4's edge, order and offset along the edge, so that at the
chip top only the south edge moves. The flow scripts are those of releases 1.0 to 1.4, with the
outline and the settings below selected by ``OUTLINE=compact`` (flow settings, section COMPACT
OUTLINE). The 3:1 outline of release 1.0 no longer holds: the core is 3.7 times as wide as high.

Height
~~~~~~

Only the channel between the macro rows gives up height. The macros, their halos and the rows
along the x axis stay as they were, since the width and the gap weights do not change.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - item
     - releases 1.0 to 1.4
     - release 2.0
   * - core rows (3.78 um each)
     - 402
     - 326
   * - core, um
     - 4,558.56 x 1,519.56
     - 4,558.56 x 1,232.28
   * - die, um (10.08 and 7.56 um margins)
     - 4,578.72 x 1,534.68
     - 4,578.72 x 1,247.40
   * - channel under the reorder SRAMs, um
     - 797.7
     - 510.4
   * - channel under the calibration banks, um
     - 846.6
     - 559.4
   * - row area after halos and short rows, mm2
     - 4.145
     - 2.836
   * - rows inside the placement regions, mm2
     - 0.872
     - 0.872
   * - utilization, cells and macros over the core
     - 0.59
     - 0.72

The placement regions keep their rows to their own units (the hit FIFOs under the north gaps,
the serializer over its south gap and each SRAM's output strip), and other cells keep out of them.
The density that matters for placement and routing is therefore that of the rows outside the
regions. In the release's layout the floorplan check finds 1.244 mm2 of cells, spares included, on
1.963 mm2 of such rows, and 0.151 mm2 of cells in the regions. The rows outside the regions shrink
by the core width for each micrometre of height, so at a core height H (um)

   d(H) = 1.244 / (1.963 - 0.00456 x (1,232.28 - H))  (areas in mm2).

At 326 rows d is 0.63. We chose 326 rows, the most within 1,250 um, because the chip top plans with
that height. The placer's target density is raised from 0.62 to 0.66 for release 2.0 (trials
below), which leaves about 17 um of height at that target. The router takes more than the target:
trial G, with the release's settings at a die of 1,149.12 um, placed the channel outside the regions
at 0.81, above the target, and routed it without violations and with timing met in the flow. A
later derivative may use that, with the spare and region rows counted again.



Trials
~~~~~~

Each trial ran the flow from release 1.4's synthesized RTL on 4 threads (run record "Release 2.0",
which lists every trial).

.. list-table::
   :header-rows: 1
   :widths: 30 12 12 12 12 12 10

   * - trial
     - die height, um
     - slow setup at routing, ns
     - hold at routing, ns
     - gcell edges over adjusted capacity
     - router violations at the end
     - kept
   * - A, release 1.4's settings
     - 1,247.40
     - +0.867
     - +0.072
     - 1,201
     - 0
     - no
   * - B, clock leaves of 200 um
     - 1,247.40
     - +1.020
     - +0.101
     - 1,289
     - 0
     - no
   * - C, as B
     - 1,122.66
     - +1.019
     - +0.092
     - 903
     - 0
     - no
   * - D, setup repair below the margin, SRAM hold margin
     - 1,247.40
     - +1.275
     - +0.079
     - 2,636
     - 0
     - no
   * - E, regions cut to the gaps, leaves of 7 registers, setup margin 0.4 ns
     - 1,247.40
     - stopped
     - stopped
     - 8,877
     - 7,195 after 5 passes
     - no
   * - F, regions as before, placement target 0.66
     - 1,247.40
     - +1.271
     - +0.027
     - 448
     - 0
     - release
   * - G, as F
     - 1,149.12
     - +1.279
     - +0.047
     - 1,388
     - 0
     - no

The overflow counts compare with the global router's adjusted capacity, which reserves 65% of
Metal2, 50% of Metal3 and 15% of Metal4 and Metal5 for the detailed router. Every such gcell edge
still has free tracks, and release 1.2 had 689 of them. In trials A to D the channel outside the
regions stood at 0.63 against the placer's target of 0.62, so cells spilled into the 105 um gaps of
the south row, whose edges held most of the overflow (``doc/congestion_compact.png`` for the
release, ``doc/congestion_lp.png`` for release 1.2). Trial E cut the hit FIFOs' regions to their
gaps, which crowded the FIFOs' own wires there. Trial F keeps the regions and raises the target.

Macro rows and pins
~~~~~~~~~~~~~~~~~~~

The macro rows follow the data flow as in release 1.0. The north row (``u_cal0``, ``u_cal1``, the
reorder SRAMs, ``u_cal2``, in R0) hangs from the north core edge with its pins facing the channel,
and the south row (``u_cal3`` to ``u_cal7``, in MX) stands on the south core edge. Each macro keeps
its x position, its 10 um halo and its output strip of 30 um along its pin edge, in which its bank
register and read mux stand. The hit FIFOs stand under their north gaps with 150 um of the channel
below the macros, the serializer over the south gap of its pins, and the merge, reorder control,
calibration mux, energy pipeline, cluster table and classifier in the channel between.

The floorplan copies release 1.4's pins shape for shape from its routed DEF and moves every pin of
the north edge down by the 287.28 um that the die loses, so each pin keeps its edge, its order and
its offset along the edge. The pins of the south edge do not move. ``make check-pins-2.0`` compares
every pin's edge, offset and shape with release 1.4.

Power grid
~~~~~~~~~~

The grid is built by the same script on the new rows. The Metal1 rails follow the 326 rows, the
TopMetal1 stripes keep their 75.6 um pitch across the width and run the new height, and the macro
grids put Metal5 straps over each SRAM as before. The stripes are 287 um shorter, and the cells
that draw the current stand closer together, so the drop per stripe changes little. Sign-off's
figure is in the run record "Release 2.0".

Clock tree
~~~~~~~~~~

The tree builder groups at most 7 registers under a leaf buffer, one below the kit's fanout limit
of 8, so that every leaf keeps a load for a spare flip-flop's clock in a metal fix, and draws
leaves of up to 200 um. At 60 um, release 1.4's setting, the leaves took 3.3 registers on average,
because the registers behind one of release 1.2's 334 clock gates lie scattered through the
channel.

Spares
~~~~~~

The spare plan is redone on the new layout. ``flow/spare_plan.py`` places the groups by register
density on release 2.0's routed layout before spares, with release 1.3's group mix and its 300 um
reach bound, and writes ``flow/spare_groups_compact.tcl``. In release 2.0 registers of the ring and
the clock control stand in the south row's gaps next to their pins, so group centres may stand in
the gaps of either row (``--gaps``). One group is placed by hand under hit port 0, at (820, 840) um,
because the ungated ``clk_ro`` leaves lie about 290 um east of that FIFO's write side, beyond the
groups that density places. This gives 51 groups. The spare flip-flops stay off the chains with
their scan inputs tied, as in release 1.3, and the reach check covers the clock leaves and resets
as before.

Cells that the flow adds
~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.2's run record gives 64,996 synthesized cells and 83,471 placed. Most of the difference
is in count, not area: timing-driven placement replaces about 5,000 synthesized gates with about
13,000 smaller buffers and inverters. The scan flops add most of the area, about 0.17 mm2. The run
record "Release 2.0" tabulates every kind for both releases with its cause. Three kinds had no
cause that the reports support, and release 2.0 recovers them:

* Clock leaves. With a leaf diameter of 60 um the tree's leaves were a third full (above).
* Setup repair with every path met. The router's timing repair sizes and buffers the whole
  design once it runs, most of it on paths that already meet (1,202 buffers in release 1.2's route
  stage with no failing path). Release 2.0 runs it only where a path has less than a margin of
  0.4 ns, which covers the 0.36 ns by which sign-off read release 1.4 slower than the flow. Once it
  runs, it still sizes the whole design.
* Hold margin on registers. The 0.1 ns hold margin was set for the SRAM inputs and padded every
  register as well. Release 2.0 keeps the SRAM inputs' margin through a hold uncertainty of
  0.10 ns at their clock pins during repair, in place of the constraints' 0.05 ns, with a margin of
  0.05 ns, which the registers take alone.

Tie cells, one for each tied SRAM pin, and the fanout buffers of ``scan_en`` and the reset trees
stay, because the kit's fanout limit of 8 and the tie cells' reach call for them. The sign-off
margins are unchanged: uncertainty, derates, port budgets and every check.

Release 3.0 speed grade
-----------------------

Release 3.0 is release 2.0's function at a 125 MHz core clock, in release 2.0's die and with its
pins on the same edges, in the same order and at the same offsets, so that the chip top can take
either grade. At one hit per core cycle the core then takes 125 Mhit/s, and at two hits per
cluster it keeps pace with the serializer's 62.5 Mevent/s. The other clocks, the port budgets, the
uncertainties and the derates are release 2.0's. The constraints are release 1.2's with the core
period at 8 ns and each bound that derives from it taken along (``clk_core`` setup uncertainty
0.24 ns, scan ports of chains 0 to 3 at 2.0 ns, and 8.0 ns on every crossing of ``clk_core``).
The flow is release 2.0's, with the settings of section FAST GRADE of the flow settings selected by
``GRADE=fast``. The RTL change is a patch on release 1.4's patched RTL, as for release 2.0.

Paths at 8 ns
~~~~~~~~~~~~~

Release 2.0's RTL, synthesized for 8 ns and taken to placement and the clock tree in release 2.0's
outline, fails only on SRAM reads (run record "Release 3.0", first trial). Every one of the
541 failing endpoints after the clock tree is an SRAM output register.

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 30

   * - path class
     - placed
     - clock tree
     - cause
   * - single-port read into ``bank_data``
     - -0.591 ns
     - -0.305 ns
     - macro access, load enable, scan flop setup
   * - two-port read into ``fetched_word``
     - -0.609 ns
     - -0.208 ns
     - macro access, scan flop setup
   * - cluster table readout into the classifier
     - -0.019 ns
     - met
     - 16-way select and field mux, repaired
   * - cluster table match and write-back
     - +0.151 ns
     - above +0.6 ns
     -
   * - reorder drain bin to bin heads
     - +0.006 ns
     - +0.328 ns
     -

An SRAM read is too long for the cycle by itself. At the slow corner with the 5% late derate the
access takes 7.70 ns (single-port, 1024x64) and 7.83 ns (two-port, 1024x32) from the clock pin to
the output, the scan flop that takes the data needs 0.32 ns of setup, and the uncertainty is
0.24 ns:

* single-port: 7.70 + 0.32 + 0.24 - 8.0 = 0.26 ns short
* two-port: 7.83 + 0.32 + 0.24 - 8.0 = 0.39 ns short

No RTL change shortens the access, so the SRAM clock pins must lead their output registers by
more than that. The tree builder gave them about 0.3 ns of lead in the first trial, but their
branches left the registers' near the root of the tree, and the derates on the two separate
branches took back all but about 0.1 ns of it.

The cluster table's one-cycle match and write-back and the classifier's readout meet at 8 ns
after repair in the flow, so the table keeps its 16 entries and its match, select and write-back
logic, and every hit sequence gives release 2.0's result. Sign-off's extraction read the
write-back of a join 0.07 ns short in the first routed trial, with 2.9 ns of the path spent
spreading the joined entry's select to the fields of 16 entries, so that select gets copies (below).
The energy pipeline and the eight-bank mux meet and keep their depth.

RTL changes
~~~~~~~~~~~

* Each calibration bank's output register (``bank_data``) takes a clock gate (``evc_clock_gate``)
  in place of its load enable. The gate is open in the cycle after a lookup or ring read of that
  bank, exactly when the load enable was high, so the register holds the same value in every
  cycle. The 0.14 ns multiplexer in front of the register goes.
* The reorder buffer's read data register (``fetched_word``) takes two clock gates, one for each
  SRAM's half, open in the cycle after each launch. The register was loaded in every cycle and is
  read only when the beat behind it is a hit, which is always a launched beat, so what leaves the
  buffer is unchanged. With one gate for both halves the gate's branch spanned both macros, about
  700 um, and its registers were the latest sinks of the tree, 0.2 ns after the rest.
* Both gates take ``scan_en`` as test enable, as release 1.2's gates do, and the registers keep
  their asynchronous reset. The gates exist so that each SRAM and its output registers share one
  branch of the tree, which the clock plan below needs. Their enables are timed like any gate's
  enable. Before repair the first trial with the gates read -1.86 ns at a bank gate's enable,
  which the repair closed.
* The cluster table's joined-entry select (``fold_select``) gets three copies, one each for the
  energy sum with the hit count, the x moment and the y moment, so that each register drives about
  a quarter of the read mux. All four are loaded with the same value in the same cycle.
* ``IDLE_CYCLES`` becomes 80, so that the idle time stays 640 ns (below). At 64 cycles it would be
  512 ns, 12 ns above the 500 ns that a straggling hit may take to reach the reorder buffer.

No pipeline register is added, so no latency changes in core cycles, and the idle time changes
in cycles but not in time. Clock stops, the root gate and soft resets act on these registers as on
any gated register of release 1.2. A register behind a closed gate holds, and a reset clears it
whether its gate is open or not. The bank gate opens in the cycle in which the bank stage advances
after a bank was read, which after a stall is later than the cycle after the read.

Clock plan
~~~~~~~~~~

The SRAM clock pins lead their output registers. After the tree is built, each SRAM's clock pins
are moved from their leaf to a buffer of their own at the macro, which is driven from the clock
input net of the gate above the SRAM's output registers (flow step "SRAM clock taps" of the clock
tree stage). The SRAM then leads those registers by the gate and the gate's branch, less the
buffer, and shares the tree with them down to the gate's input net, so the derates act only on the
short branches below that point. The step takes the weakest of four buffer sizes that gives the
macro's planned lead over its earliest output register, so that no SRAM leads by more than it
needs, and moves the buffer's input up the tree one level only where the strongest size falls
short.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - item
     - single-port
     - two-port
   * - short at sign-off without lead (above)
     - 0.26 ns
     - 0.39 ns
   * - planned lead, flow estimate
     - 0.40 ns
     - 0.50 ns
   * - SRAM input setup at the slow corner
     - 0.97 ns at most
     - 0.97 ns at most
   * - cycle left for logic into the SRAM inputs
     - 8.0 - 0.24 - 0.40 - 0.97 = 6.4 ns
     - 8.0 - 0.24 - 0.50 - 0.97 = 6.3 ns

The planned leads leave about 0.1 ns over the shortfall. Delay cells slow the clock edge at the
macro pin and so lengthen its read a little, and a two-port macro tapped high in the tree loses
more of its lead to the derates, so at 0.35 and 0.45 ns single reads missed by 8 and 15 ps in the
trials. The release measures 0.38 to 0.46 ns and 0.49 to 0.50 ns of lead, and its worst read keeps
+0.050 ns at sign-off (run record "Release 3.0").

The lead counts in the domain's skew, since the own clock check takes every SRAM clock pin with the
registers. The registers themselves span 0.2 to 0.3 ns, and the gated output registers stand in
the late half of that span. The skew is then about the largest lead plus that span, 0.5 + 0.2 =
0.7 ns at worst. The release reads 0.676 ns. The insertion delay is set by the latest register, and
the lead does not add to it: the release reads 2.496 ns against release 2.0's 2.825 ns. The lead
also helps hold into the SRAMs, which took 104 hold buffers where release 2.0 took 240.

Repair
~~~~~~

The router's setup repair goes by the worst endpoints and stops where those cannot be repaired. At
8 ns the SRAM reads stand worst, and only the clock closes them, so the repair left logic paths
short of its margin, and sign-off read one of them 0.176 ns short after routing. During repair in
the fast grade the registers that take SRAM read data get a setup uncertainty of -0.3 ns, which
lifts the reads out of the repair's way, and the setup margin is 0.6 ns, which covers the detours
of detailed routing (0.2 ns on that path) and sign-off's slow corner (0.27 ns more). Sign-off times
the reads with the constraints' uncertainty as for any path. The reset synchronizers keep 0.3 ns of
removal margin in hold repair, through the hold uncertainty of their clock pins, and the nets from
their first to their second stages stay untouched.

Crossings and ports
~~~~~~~~~~~~~~~~~~~

Each crossing of ``clk_core`` is bounded by 8.0 ns, the shorter period on every one of them. A
Gray pointer changes at most once in a period of its own clock, so a bound of one sending period
keeps the spread of its bits within one change. For the hit FIFOs' read pointers, sent on
``clk_core`` and received on ``clk_ro``, that is now 8 ns in a 12.5 ns receiving period. The held
words under the ring handshake and the FIFO words are read only after their pointer or request has
passed two synchronizer flops, so one shorter period holds them too. The hit ports, the serializer port and the ring keep their budgets, and their registers are
on ``clk_ro``, ``clk_tx`` and ``clk_cfg``. The hit ports' restart bound of 8 ``clk_ro`` cycles does
not depend on the core clock.

Reorder buffer and cluster table at 125 Mhit/s
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The reorder buffer's parameters are set in time and in ToA counts (section "Parameters") and stay.
At 125 Mhit/s the window keeps about 180 hits (18%) of the buffer, the other 844 slots cover
6.75 us of backpressure, and the 64-bin horizon of 10.24 us still spans the whole buffer. The idle
time of 80 cycles is 640 ns, as before.

In release 3.0 the cluster table keeps 16 entries. Its sizing (section "Table size") counts open
time in ToA time, which the core clock does not shorten. Where 125 Mhit/s arrive in real time (1.25
hits a ToA count), about 25% more entries are open at once than at 100 Mhit/s, so at TW = 4 the
table evicts, which splits clusters: the bench's real-time case asks for up to 18 entries and
release 3.0 evicts 1 to 4 clusters in 1,600. Release 3.1 takes 24 entries (section "Release 3.1
table size"). The rate of one hit per core cycle is kept whenever hits are waiting, and the
workload runs measure it with hits offered as fast as the ports take them.

Power
~~~~~

Release 2.0 took 14.63 mW in the workload at 100 MHz. Most of it is switched on ``clk_core``, which
scales with the frequency, so about 18.3 mW is expected at 125 MHz, plus the cells that the repair
adds for the shorter cycle, within the goal of 21.0 mW.

Release 3.1 table size
----------------------

Release 3.1 is release 3.0 with the cluster table sized for 125 Mhit/s of hits that arrive in real
time, in release 3.0's die and with its pins on the same edges, in the same order and at the same
offsets. Clocks, constraints, port budgets, the register map and the records are release 3.0's.
The RTL change is a patch on release 3.0's patched RTL, and the flow is release 3.0's with the
settings of section FAST RESPIN of the flow settings, selected by ``FLOW_RELEASE=3.1``.

Measurement
~~~~~~~~~~~

An entry stays open in ToA time (section "Table size"), so the table must be sized for the rate at
which hits arrive in time, not for the rate at which the core could take them. The bench's
``realtime`` case, joined to the workload run, offers order-free clusters of one to four hits on
separate 2x2 sites at the ports as their ToA comes round, at 1.25 hits a ToA count (125 Mhit/s) and
at 1.0 (100 Mhit/s), with TW = 4 and with the reset value TW = 32, at the 8 ns core period: 1,600
clusters at TW = 4 and 800 at TW = 32. A second model with a table that never fills gives the
number of entries that the traffic asks for. The case fails when the design evicts at 125 Mhit/s
and TW = 4. The worst of four stimulus seeds at each size, from run record "Cluster table at 125
Mhit/s" (``runs/table_rate.sh``):

.. list-table::
   :header-rows: 1
   :widths: 10 10 8 16 16 20 20

   * - entries
     - Mhit/s
     - TW
     - entries asked for
     - most open
     - evictions (split records)
     - Mevent/s, lowest
   * - 16
     - 125
     - 4
     - 18
     - 16
     - 11
     - 46.79
   * - 16
     - 100
     - 4
     - 15
     - 15
     - 0
     - 38.98
   * - 20
     - 125
     - 4
     - 18
     - 18
     - 0
     - 46.80
   * - 24
     - 125
     - 4
     - 18
     - 18
     - 0
     - 46.80
   * - 16 / 20 / 24
     - 125
     - 32
     - 35
     - the size
     - 2,734 / 1,596 / 515
     - 7.17 / 8.92 / 16.15

The record rate is the offered cluster rate (about 50 Mcluster/s at 2.5 hits a cluster), and at
TW = 32 the core falls behind real time while it scans for evictions. At 100 Mhit/s the traffic
asks for 15 entries, as the sizing of section "Table size" expects.

The peak that the traffic asks for grows with the length of the run. Over more seeds the same
traffic asks for up to 22 entries (seed 48, which evicts at 20 entries and not at 24), and a model
of the bench's stimulus gave peaks of 16 to 23 entries over 200 seeds and about 0.2 evictions a ms
at 24 entries over longer runs. The case's traffic is also lighter than the specification's design
point: its clusters average 2.5 hits with evenly drawn gaps, where two hits a cluster with
exponential gaps, as independent electrons arrive, ask for up to 32 entries in 10 ms (design
review, T1 and T2).

Size
~~~~

``CLUSTER_ENTRIES`` is 24 in release 3.1, the most that the requirements allow. Twenty entries
are the smallest size that passes the four seeds of the table above, but they leave no margin over
the longer runs, where 22 are asked for. At 24 entries evictions remain rare with the case's
traffic and frequent at the design point of two-hit clusters with exponential gaps, about 23 a ms,
which we list as a weakness. At TW = 32 the traffic asks for 27 to 35 entries, so the reset value
of TW evicts at any allowed size, as in releases 1.0 to 3.0, and TW must be lowered for full-rate
traffic (section "Table size").

The table's logic is release 3.0's at the new size. The match compares the hit with 24 entries in
parallel, the priority select takes the lowest of 24 matches, and the write-back and the sums are
unchanged, so every hit sequence that evicts nothing in either release gives release 3.0's
records. An eviction scans the entries one a cycle, so a hit that causes one holds the table for
``CLUSTER_ENTRIES`` + 2 = 26 cycles (release 3.0: 18), 208 ns at 8 ns. The hits behind it wait in
the reorder buffer, and the classifier and the serializer go on meanwhile. The scan's index, which
is 5 bits wide at 24 entries, now returns to 0 after the last entry, where it stepped past the
table before (design review, T7), and the read of ``tmin`` at an index past the table, which no
scan reaches, gives 0, where the RTL left it undefined and synthesis chose a value of its own. Both
are read only during a scan, so no result changes, and the equivalence check of the placed netlist
then finds the registers' relation (run record "Release 3.1").

Cost and timing
~~~~~~~~~~~~~~~

Trial synthesis at 8 ns gives 65,509 cells at 16 entries, 70,809 at 20 and 74,970 at 24, about
1,300 cells an entry, buffers and ties included, before scan. The layout trials of run record
"Release 3.1" took 20 and 24 entries through release 3.0's flow in release 3.0's outline:

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - item (flow's own figures)
     - 16 (release 3.0)
     - 20
     - 24
   * - utilization, placed
     - 71%
     - 72%
     - 74%
   * - worst setup slack after the tree, global-route wires
     - SRAM reads met
     - +0.025 ns
     - +0.019 ns
   * - table match and write-back after the tree
     - above +0.6 ns
     - +0.764 ns
     - +0.221 ns
   * - vias after routing
     - 689,123
     - 746,702
     - 806,613

The match and write-back stay one core cycle at 24 entries without a change of their logic, and
the release's figures at sign-off are given in run record "Release 3.1". Power rises with the
table's registers and their clock, by about 5 to 8% at 24 entries (estimate from the cell count),
within the goal of 21.0 mW.

Release 3.2 cluster mend
------------------------

Release 3.2 is release 3.1 with the cluster table of section "Clustering": the hits of open entries
held in 64 pixel slots, exact adjacency within the window, and merges. Releases 1.0 to 3.1 joined a
hit to the lowest open entry whose bounding box, grown by one pixel, and whose ToA span, grown by
TW, held it, and never merged entries, so their clusters depended on the arrival order. Release
3.2 keeps release 3.0's die, pins, clocks, constraints, port budgets and register map. The RTL,
model and bench change is a patch on release 3.1's patched sources, and the flow is release 3.0's
with the settings of section CLUSTER MEND of the flow settings, selected by ``FLOW_RELEASE=3.2``.

Slot count
~~~~~~~~~~

An open entry that has not stopped holds a slot for each of its hits, so the slots must hold the
peak of the hits of open entries. The real-time case (section "Release 3.1 table size") asks for up
to 53 slots at 125 Mhit/s and TW = 4 over its seeds 1 to 8, and a model of the same traffic over
10 ms for 57 to 65 with evenly drawn gaps and 73 to 77 with exponential gaps (design review, U1).
A slot costs about 410 cells (56 slots synthesize to 91,061 cells, 64 to 94,343, in one trial),
and the size bar of the sign-off (1.5 times the planned 64,000 cells)
leaves room for 64 (cells below). ``PIXEL_SLOTS`` is therefore 64, which also holds one entry of 63
hits. The peaks above 64 evict, and are listed as a weakness.

Cost and timing
~~~~~~~~~~~~~~~

Synthesis at 8 ns gives 94,496 cells, 15,259 of them registers, against 75,505 and 13,443 for
release 3.1, below the bar of 96,000. The slot logic is the bulk of the rise: 64 x 37 flip-flops,
the slot tests, and one test of each slot's entry label, shared by the release of a closed or
stopped entry and the move of a merged one. Separate tests for the two cost about 3,100 cells more.
At 48 slots with the slot test in the match cycle, a first trial placed the table's match 0.45 ns
short. The slot test therefore runs one stage early, the bound test of a merge one cycle late, and a
release one cycle after its close (section "Join, open and close").

The cells fill the channel outside the placement regions, so the flow gives the port units'
regions less of the channel (a depth of 60 um below the macro row and 40 um beside the gap, from 150
and 100 um), takes a placement density of 0.82 and a utilization band up to 84%, and keeps hold
buffers off the nets between synchronizer stages, where the smaller regions had let one in.

The regions hold the hit FIFOs' clock gates under the gaps, up to 428 um from the tree buffer that
each drives in the channel, and a gate has one drive strength. A scripted repair on the routed
database with its spares (``flow/repair_eco.tcl``) therefore moves every clock gate that stands
farther than 40 um from its one buffer beside it, and repairs capacitance and slew with margins of
20% and 10% of each limit, since sign-off's slow corner reads long nets about 10% above the flow's
extraction (336.4 against 305.0 fF on one hit FIFO net). The spare groups are planned within 280 um, which leaves 20 um of the 300 um reach for
legalization, and the cells within 30 um of a group's centre may shift to make room for its
flip-flops. The layout's figures are in run record "Release 3.2".

Release 3.3 merge rate
----------------------

Release 3.3 is release 3.2 with merges that do not hold the cluster table. In release 3.2 a hit that
linked open entries went on as a join, and the table then stood for the bound test, one cycle for
each merged entry read through the readout port, and one for the last write: k + 2 cycles for k
merged entries. Clusters that arrive in two parts, such as a pair of pixels two rows apart and the
pixel between them read last, then passed at half a hit per core cycle. Release 3.3 keeps release
3.2's clusters, die, pins, clocks, constraints, port budgets and register map. The RTL and bench
change is a patch on release 3.2's patched sources. The reference model has no time and is
unchanged. The flow is release 3.0's with the settings of section MERGE RATE of the flow settings,
selected by ``FLOW_RELEASE=3.3``.

Merge in the hit's update
~~~~~~~~~~~~~~~~~~~~~~~~~

The table stage passes the other matching entries to the update stage with the hit. There the bound
is tested on the entries as they stand before the hit, and the lowest other entry is read through
the readout port and added as a third operand, beside the joined entry read by its own select and
the hit. The earliest pixel and ``tmax`` come from three comparisons side by side. In that cycle the
table stage already reads the merge's outcome from the update stage's registers: a slot of a merged
entry counts for the joined entry in the match, a merged entry is free and takes no hit of its own,
and the joined entry closes only when every merged entry's stored ``tmax`` has passed as well. The
slots of every merged entry move to the joined entry in the same cycle, through the owner test that
otherwise serves the releases, and the releases due then wait one cycle with their entries marked
not free. A hit that finds no free slot in that cycle waits rather than evicts.

The stop and near flags of each entry are written with its fields, so that the bound test reads
registers and not the page difference of every entry. A merge can take an entry near a bound in one
step, and the next beat would still read the flags of before the merge, so a merge of one entry that
leaves the joined entry with 61 hits or more or a page difference of 2 or more holds the next beat
for a cycle. The page difference is taken from the two entries read and the hit's page.

In release 3.3 a hit that merged two or more entries went the same way for the lowest of them and
held the table while the others were read one a cycle and added, k cycles in all for k merged
entries. All of them in the hit's cycle would need a sum of up to 25 operands and three trees of
comparisons over every entry: a trial synthesized to 115,345 cells with the table's update 3.8 ns
short of the period, far over the size bar. Release 3.4 takes these merges without the hold
(section "Release 3.4 wide merge").

Cost
~~~~

The count of an entry is kept in 7 bits, since an entry never holds more than 64 hits, and the
release 3.2 merge's own operand registers are gone. At the synthesis aim of 80% of the period the
merge logic gave 97,306 cells, over the bar of 96,000, because the synthesizer built the table's
update and match paths with about 2,500 more cells for speed. Release 3.3 is synthesized at an aim of
85% and gives 95,186 cells, 15,043 of them registers (release 3.2's RTL gives 93,534 at 85% and
94,290 at 80%). The flow closes the paths that the aim leaves shorter. The layout's figures are in
run record "Release 3.3".

Release 3.4 wide merge
----------------------

Release 3.4 is release 3.3 with merges of any number of entries taken in the hit's cycle. In
release 3.3 groups of four hits whose last links three open entries passed at 0.667 hit per core
cycle, and groups of five that link four at 0.625, below the requirement's one hit per core cycle.
Release 3.4 keeps release 3.3's clusters and records, die, pins, clocks, constraints, port budgets
and register map. The RTL and bench change is a patch on release 3.3's patched sources, the
reference model is unchanged, and the flow is release 3.3's with the settings of section WIDE MERGE
of the flow settings, selected by ``FLOW_RELEASE=3.4``.

Parts
~~~~~

A merge reads two entries in the hit's cycle: the surviving one by its own select and the lowest
other one through the readout port. The table has the bandwidth for the other entries, since every
entry is opened by one hit and leaves the table once, as a record, a merged entry or a part, but not
in that cycle. They therefore become parts of the surviving entry, their root. A part leaves the
open set at once and keeps its fields until it is added. Its slots move to the root in the hit's
cycle, so every later hit links to the root.

A set holds the parts of one merge and the index of their root. Four sets cover merges in four
consecutive cycles, which the four hit ports give when each carries one cluster of a bin. Adding a
part takes the readout port, the update stage's read of the root, its adders and a write of the
root. A part is added:

* with a hit that joins its root, as the third operand of that join,
* while the beat waits, in an update stage without a hit,
* beside a hit that opens a new cluster. The new cluster's fields are the hit's own and need no
  adder, so the two writes take two buses: entries of even index take their fields from one and
  entries of odd index from the other. A new cluster is opened in the other bank than the next
  part's root whenever a free entry is there.

A merge with parts plans its first part in its own cycle.

Until its last part is added, the root stands for the whole cluster in every test:

* A part's count reaches the root only when the part is added. A merge with parts is therefore
  taken at once only where the cluster stays at 58 hits or fewer: at most 30 hits in the two entries
  read with the hit, and at most two parts of at most 14 hits each. Every hit that joins the root
  adds one of its parts, so the root is whole by the third such hit, and until then the cluster
  stays below the near bound of 61. The root's count, stop and near flags are then those of the
  whole cluster.
* A merge with parts is taken at once only where every merged entry lies in the hit's page, so that
  the root's own span, which lacks the parts, gives the same page difference to every later hit.
* The root counts as expired only when every part's stored ``tmax`` has passed as well, and it
  closes only after its last part. An expired entry takes no hit, so the later close changes no
  record.
* The eviction scan compares first ToAs, so it waits for the last part, and so does a FLUSH beat,
  which closes the roots too.
* A hit that matches a root with a part after the current cycle and another entry waits for that
  part, since the root's count is not yet whole.

Merges outside these bounds hold the table while their parts are added, one cycle for each, as
release 3.3 held every merge of two or more entries (section "Join, open and close").

Cost
~~~~

The parts take four sets of 29 register bits with their expiry and close logic, the two bank buses,
the choice of the bank and the bound tests. The bank buses alone cost about 650 cells. At the
synthesis aims of 90% to 98% of the period the netlist came to 96,044 to 97,479 cells, over the bar
of 96,000 cells, and at 100% to 95,786 cells, 15,187 of them registers. Release 3.3's RTL gives 93,146
cells at 95% and 95,186 at its own 85%. A whole count at once, as a sum of the counts of every merged
entry or a count of the moved slots, cost 1,000 to 1,400 cells more at 95% and put the count on the
path to the stop flags. The flow closes the paths that the aim leaves longer. The trials and the
layout's figures are in run record "Release 3.4".

Verification
------------

The self-checking testbench is written from this specification and *Argun-EVC interface*, and
checks against a reference model. The plan asks for runs that take under 40 seconds together.
Release 3.4's take 79 seconds by the sign-off's bench check on a loaded machine (release 3.3's 72 to
93), which is listed as a weakness.

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - run
     - covers
   * - workload
     - every hit port saturated, then the serializer, printing ``FIGURE hit_rate_mhits`` and
       ``FIGURE event_rate_mevents``. Since release 3.1, with the ``realtime`` case: order-free
       clusters offered as their ToA comes round at 125 and 100 Mhit/s, TW = 4 and 32, failing on
       any eviction at 125 Mhit/s and TW = 4 (section "Release 3.1 table size")
   * - unequal
     - every hit port saturated, port 0 with 40% of the clusters, no late hit
   * - ro_stop
     - ``clk_ro`` stopped and restarted at least 100 times under traffic, restart within 8 cycles
   * - tx_stop
     - ``clk_tx`` stopped and restarted at least 100 times under traffic
   * - core_stop
     - ``clk_core`` stopped and restarted at least 100 times under traffic, and the root gate
   * - soft_reset
     - each soft reset alone (ro, tx, core, cfg) in mid-traffic, with the hit ports offering
       through the reset and its end, no duplicate hit or record, and for the core reset the core
       registers kept and a ring access held until the gate reopens. No hit port takes a word from
       the strobe that sets the ro or core bit until its reopening edge, and a hit is taken at the
       third ``clk_ro`` edge after the ro bit clears and at the fourth after the core's discard.
       The serializer sends nothing from the strobe that sets the tx bit through the fifth
       ``clk_tx`` edge after it clears, and sends again within 16 cycles. A second core reset
       meets a calibration write held in the bank pipeline by a stopped ``clk_tx``, and every
       loaded calibration word then reads back as written. A core reset run while ``clk_ro`` is
       stopped, as between frames, is followed by a new frame whose hits are all delivered, and
       each port takes a hit within 8 cycles of the restart. When ``clk_ro`` restarts with the
       core still in reset, no port takes a word until the core has left reset and discarded.
   * - chip_reset
     - the chip reset in mid-traffic, with ``hitk_ready`` and ``evt_valid`` low at once, no hit
       taken until the third ``clk_ro`` edge after the first core access and each offering port
       taking one soon after the discard, then a calibration reload. The wake-up is stepped one
       ``clk_core`` edge at a time, and the reset is repeated in test mode. Since release 3.1, a
       frame shifted in whole before the chip reset and a strobe held from the first ``clk_cfg``
       edge after ``rst_n`` rises execute nothing
   * - port_reset
     - the ro, core and tx soft resets alone in mid-traffic, each with its port's clock running,
       stopped when the bit is set and restarted during the reset, and stopped until after it.
       The core reset is also set with ``clk_core`` stopped, and set and cleared by two frames
       while ``clk_core`` stays stopped. The hit ports then stay closed until the clock returns,
       the sequence runs from the restart with the discard at the eleventh ``clk_core`` edge, the
       hits still in the FIFOs are dropped and the counters read back cleared. The chip reset is
       run with ``clk_ro`` and ``clk_tx`` stopped in the same two ways. The port output falls at
       once, no transfer completes at any port edge while the logic behind it is in reset, and
       the port then takes a word in the first cycle specified, or by the fourth ``clk_ro`` edge
       of a restart after a core reset and the sixth after a chip reset. Hits and records taken
       before the reset are kept or dropped as the reset's own rules give, and none is delivered
       twice. Since release 1.4, 100 tx soft resets each with ``clk_core`` running, stopped and
       gated, at random phases under traffic. With the core held, the event FIFO drains first,
       so every record must arrive (exact compare with the model). With the core running,
       ``evt_ready`` is released shortly before the reset, and the records whose FIFO slot was
       freed after E1 must be sent, a bound from the port times.
   * - ring
     - every op and register, calibration load and read-back with the gate open and closed,
       overrun, the cfg soft reset during a load. Since release 1.4, ``CLUSTER_WINDOW`` writes of
       2,047 (taken), 2,048 and 65,535 (refused, the old value read back), then pairs of hits 1,
       2,047 and 2,048 counts apart compared with the model at the kept window
   * - reorder
     - bin overflow, late hits, empty bins inside the window, a write in the cycle of a bin
       change, the first hit of an empty buffer followed by older hits, frame gaps, a ToA wrap, a
       full buffer, table eviction with ``CLUSTER_ENTRIES`` + 4 clusters. Since release 3.1, with
       the ``straggler`` case: a hit on an empty buffer and a straggler one bin older on the
       adjacent pixel 78 to 85 core cycles later, around the idle time of 80 cycles, joined, joined
       late, or closed apart by the idle flush as the cycle count gives
   * - energy
     - the energy window, zero and negative energy, ``zero_den``, the entry point at its clamps
   * - order
     - every order of three hits on one row and of three-hit chains, compared with the model, the
       same hits sent with other port timing, and one cluster across the ToA wrap (column 20 at toa
       65534, 21 at 1, 22 at 2 on one row) whose earliest pixel is column 20. Then a hot pixel
       beside normal traffic: one pixel fires every 20 counts for 40,000 counts at the reset TW of
       32, across a ToA wrap, and its entries end by slot evictions while the traffic holds slots,
       and a slower one at a wide TW stops at the span bound. Every record is compared with the
       model, and no hit is lost or counted twice. The ``join`` case reaches every entry and the
       priority between entries. Since release 3.2 the ``link`` case sends hits (31, 94), (32, 94)
       and (33, 94) in all six orders, which give one record, and a track from (10, 94) to
       (14, 98) with a second electron at (14, 94) in each of the six places of the order, which
       give two; then merges beside an entry of 60 and of 61 hits, and evictions beside a stopped
       entry for want of an entry and of a slot. Each group is compared with its exact record
       words and with the model. Since release 3.3 the ``merge_rate`` case sends 2,500 groups of
       three hits, (5s, 20), (5s, 22) and (5s + 1, 21) at toa 1000 + 3j with s = j mod 24, group j
       on hit port j mod 4 with every port offering at each edge, TW = 4 and E = ToT. Each group
       opens two entries and merges them with its third hit. Every record is compared with its
       exact words and with the model, and ``HITS_IN`` over at least 3,000 core cycles in steady
       state, and the hits of the records sent meanwhile, must come to 0.99 hit per core cycle or
       more (``FIGURE merge_rate_hits_per_cycle``). Release 3.2 gives 0.50. Since release 3.4 the
       ``merge_wide`` case sends 1,500 groups of four hits, (5s, 20), (5s, 22), (5s + 2, 21) and
       (5s + 1, 21) at toa 1000 + 4j, and after the idle flush 1,500 groups of five, (5s, 20),
       (5s, 22), (5s + 2, 20), (5s + 2, 22) and (5s + 1, 21) at toa 26000 + 5j, in these orders, with
       s = j mod 24, group j on hit port j mod 4, TW = 4 and E = ToT. The last hit of each group
       merges two or three entries into the first. Every record is compared with its exact words
       and with the model, and each stream must take 0.99 hit per core cycle or more
       (``FIGURE merge_wide_four_hits_per_cycle``, ``FIGURE merge_wide_five_hits_per_cycle``).
       Release 3.3 gives 0.669 and 0.623.

Records are compared with the model, as a multiset, only for traffic free of the order-dependent
cases (section "Order-dependent cases"). All other traffic is checked by conservation: the hits accepted at the ports equal the sizes
of the records sent plus ``REJECTED_HITS``. No hit or record may be lost or duplicated in the
stop runs. Because memories start at random in gate simulation, each run loads through the ring the
calibration of the few hundred pixels that its traffic uses.
