Argun-EVC design review
=======================

The plan was reviewed before any design work by reviewers who had no part in it and worked from the
requirements and the plan alone. Each finding is a case worked through the plan that fails. A second
review then worked through the plan as fixed. The fixes are part of *Argun-EVC specification* and
*Argun-EVC interface*. Bench runs are named as in the specification, section "Verification", and
results of the implementation runs are recorded in runs/.

Plan review
-----------

.. list-table::
   :header-rows: 1
   :widths: 5 33 9 33 20

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - R1
     - Window of 4 bins, hits in bins 0, 2, 4, then 1. After bin 0 the drain jumped to bin 2, and
       the on-time bin-1 hit was counted late. A hit written in the cycle that the drain left its
       bin was filed behind it and came out about 64 bins later.
     - serious
     - Apart from a stall or the idle time, the drain passes an empty bin only when the newest
       coarse time is a window ahead, and moves to the nearest of the next non-empty bin and the
       window start. A write into the drain's bin
       keeps the drain there, and lateness is judged against the bin held after the cycle.
     - reorder: empty bins inside the window, a write in the cycle of a bin change, no late hit
   * - R2
     - Hits A (column 31, port 0), C (33) and B (32) on one row in one bin. Order A, B, C gives one
       record, order A, C, B gives {A, B} and {C}, and the energy window then makes one event into
       none or two. Because the order follows the clock phases, the stop runs could not compare
       records.
     - serious
     - The table keeps each hit in a pixel slot, links a hit to the slots one pixel away or closer
       whose toa lies within the window, and merges every entry that the hit links, so B joins A's
       entry and C's entry into one. The earliest pixel breaks ties on {toa, row, column}. The
       specification lists the cases that still depend on the order (eviction, the guard's
       bounds, late hits). Records are compared with the model for traffic free of them, and
       other traffic by conservation.
     - link (every order of this case), order, and ro_stop, tx_stop, core_stop on order-free
       traffic
   * - R3
     - Fixed bins of 16 slots, 2-hit clusters at about 8 hits a bin. One bin in 47 overflows, the
       write side stalls all ports for about 256 cycles, and the rate falls to about 60 Mhit/s.
       Keeping overflow rare left room for only 256 hits.
     - serious
     - 128 pages of 8 slots, with page links, free list and bin heads and tails in flip-flops. The
       write side stalls only when no page is free or a hit lies 64 bins ahead.
     - workload (``hit_rate_mhits`` at least 100), reorder (full buffer)
   * - R4
     - Port 0 at 40% of a 150 Mhit/s illumination, the others at 30 Mhit/s each. Round robin serves
       each at 25 Mhit/s, port 0 falls 0.42 us behind each microsecond, and after about 6 us every
       port-0 hit is late.
     - serious
     - The merge takes the FIFO head with the oldest coarse time, round robin on ties.
     - unequal: unequal port loads, no late hit
   * - R5
     - With the FIFO reset by either domain's reset, an ro soft reset cleared the FIFO's core side
       at an arbitrary point of a core cycle. The merge could take a torn or stale word,
       ``hitk_ready`` could fall mid-cycle, and ``evt_valid`` could drop between a record's words.
     - serious
     - A reset asserts asynchronously only in its own domain. The read side discards by a request
       that reaches the write side through its synchronizer, and the write side waits for it. The
       ro and tx soft resets reach the port logic through a synchronizer on the port's clock, so
       ``hitk_ready`` and ``evt_valid`` change only at clock edges. The serializer finishes a
       started record unless its own domain resets. See S3 and S4.
     - soft_reset
   * - R6
     - All bins drained at coarse time 1,000, and the next frame's first hit at 2,000 lies more
       than 63 bins ahead. The write side stalls, the drain has no bin to move to, and every
       ``ready`` stays low. A ToA wrap made a whole frame late.
     - serious
     - When every bin is empty the next hit starts a new window (see S1), and the idle flush closes
       every open cluster.
     - reorder: frame gap and ToA wrap under traffic
   * - R7
     - Between frames the core is gated while calibration is loaded. The core side of the handshake
       had no clock, and each new write replaced the pending one. Of 8,192 writes at most one
       landed, and read-back returned stale data.
     - serious
     - The ring's busy bit is synchronized on the ungated branch and ORed into the gate enable
       until the handshake has returned to zero. A dropped access sets STATUS.overrun.
     - ring: load and read-back with the gate closed
   * - R8
     - A cfg soft reset cleared request, address and data while the core side had half-sampled the
       request. Zeros or a torn word were written, and the core clock enable and thresholds
       changed at an arbitrary core cycle.
     - moderate
     - The ring side of each handshake and CTRL are reset by ``rst_n`` alone. Thresholds are core
       registers.
     - ring: cfg soft reset during a load, then read-back
   * - R9
     - A single hit with T <= c3 has E = 0, passes with E_LOW = 0, and the centroid divides by
       zero. A negative c0 or c2 wrapped E to about 65,000. Size wrapped at 64 hits.
     - moderate
     - Energy clamped to [0, 65535]. A cluster with zero energy skips the division, takes the
       earliest pixel's centre and the ``zero_sum`` flag. Size saturates at 63.
     - energy
   * - R10
     - The SRAMs need about 1.0 ns of hold on data and 0.85 ns on address at the slow corner,
       against a clock-to-output of about 0.4 ns. That leaves about 0.6 ns missing on each of some
       700 driven pins. The 2P read margin is 1.45 ns, not 1.8.
     - moderate
     - SRAM clock pins planned 0.3 to 0.5 ns early inside the 0.7 ns skew, bit masks tied high, one
       delay cell budgeted for each remaining pin.
     - hold at the slow and fast corners, run record "First pass to GDS"
   * - R11
     - The unit table added to 28,700 cells, while the cluster table alone needs about 5,100 cells
       of flops and enables. With about 8,500 scan flops the cells need about 0.85 mm2, not 0.66.
     - moderate
     - 34,000 cells at 16 entries and 0.85 mm2, core about 4,320 x 1,440 um, with the number of
       entries set at the first synthesis. That gave 60,954 cells at 16 entries, and 8 or 12
       entries evict at the workload's rate, so the table keeps 16.
     - run records "Cluster table size" and "First pass to detailed routing"
   * - R12
     - A full calibration load of 8,192 frames of 80 bits takes 65 ms of simulated time, and each
       gate-level run starts with random memories.
     - moderate
     - Each run loads through the ring only the pixels that its traffic uses.
     - every run, ring
   * - R13
     - In ``shift`` a 40 ns ring output delay within a 40 ns period leaves -1.2 ns.
     - moderate
     - Port budgets bind in ``func``. The shift constraints give each port a quarter of the
       period outside the block.
     - shift-mode timing at sign-off, run record "First whole sign-off"
   * - R14
     - A track from (10, 70) to (13, 73) has a grown box of 9..14 x 69..74, so a second electron
       at (13, 70), two pixels from the track, joins it.
     - moderate
     - A hit joins only an entry that holds a hit adjacent to it, found in the pixel slots, so the
       second electron opens an entry of its own in every order. The 48 slots cost about 1,200
       flip-flops and 17,000 cells (specification, "Release 3.2 cluster mend").
     - link (a track and a second electron, in every order)

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 5 33 9 33 20

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - S1
     - An empty buffer started at the first hit's time, which made older hits inside the window
       late. Window of 8 bins, every bin empty. Hit A (coarse 105) is written and the drain takes
       105. Hits B1 and B2 (coarse 103) follow, go into bin 105 as late hits and are read after A.
       One electron gives two records, or none.
     - serious
     - An empty buffer starts the drain ``REORDER_WINDOW`` - 1 bins behind the first hit (98 here),
       so B1 and B2 go into bin 103 on time and are read before A.
     - reorder: first hit of an empty buffer followed by older hits, no late hit, one record
   * - S2
     - ``soft_rst_core`` changes on ``clk_cfg``, so a core soft reset can assert at any point of the
       core cycle. If it clears a bank's address register 0.4 ns after the SRAM clock edge, inside
       the 0.85 ns address hold, the access is disturbed, and a core reset alone corrupts the
       calibration.
     - serious
     - A sequence on the ungated clock closes the root gate, asserts the core reset two cycles
       later while no gated edge occurs, and releases it before the gate reopens. The calibration
       is reloaded after each chip reset.
     - soft_reset: a core reset in mid-traffic meets a calibration write, every loaded word reads
       back as written, and the records after it match the model with the calibration loaded
       before it. chip_reset: reload
   * - S3
     - Clearing a FIFO write pointer on a soft reset could send an old record again. The pointer can
       cross its synchronizer one cycle before the flush request, so the read side sees 0 against 5
       and reads an old record.
     - serious
     - Pointers are reset by the chip reset only. A discard moves the read pointer to the
       synchronized write pointer.
     - soft_reset: no duplicate hit or record
   * - S4
     - After a core reset with the shutter closed, the flush request waited at the stopped
       ``clk_ro`` synchronizer. After the restart, hits taken while ``ready`` was still high were
       discarded by the late flush. The first hits of the next frame were lost.
     - serious
     - Only the words shown by the synchronized write pointer at the end of the read-side reset are
       discarded, and the write side holds ``ready`` low until that discard is done. Since F2
       below, the hit ports also stay closed for the whole core reset, so a ``clk_ro`` that
       restarts during it takes no word.
     - soft_reset: a core reset with ``clk_ro`` stopped, every hit of the next frame delivered and
       each port taking a hit within 8 cycles of the restart, and a restart with the core still in
       reset, at which no port takes a word
   * - S5
     - The plan takes the earliest pixel as the lowest {toa, row, column}, which fails across the
       ToA wrap. Three hits of equal energy on one row, column 20 at ToA 65534, column 21 at 1 and
       column 22 at 2, form one cluster. The lowest {toa, row, column} is column 21, so the entry
       point and the record's ToA are wrong. Eviction of the oldest first ToA fails the same way.
     - moderate
     - Already so in the design. Every ToA comparison of the cluster table (earliest pixel, span,
       close, eviction, match) is a signed difference modulo 65,536, and row and column decide
       only between equal ToA. Column 20 is the earliest pixel. The specification states the rule,
       which holds while a cluster's ToA span stays below half the range.
     - order: one cluster across the wrap, column 20 at 65534, 21 at 1, 22 at 2

Review of the ports under reset
-------------------------------

After the second whole sign-off, the implementation was read against the requirements as a chip
integrator would read it (F1 to F7). The reset change that followed was then given to a reviewer
with no part in it, who read only the requirements, the changed sections of the specification and
interface, and the reset and FIFO RTL (P1 to P5).

.. list-table::
   :header-rows: 1
   :widths: 5 33 9 33 20

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - F1
     - Shutter closed, ``clk_ro`` stopped with ``hitk_ready`` high, and the ro soft reset bit is
       set. The write side saw the reset only through a synchronizer on the stopped clock, so
       ``ready`` stayed high, and after the restart each port took up to two hits while its
       domain was in reset. With ``clk_ro`` running, the same two edges followed an assertion.
     - serious
     - One flag on ``clk_ro`` for the four hit ports, a reset synchronizer that the chip, ro and
       core resets assert at once and that releases on ``clk_ro``. ``hitk_ready`` is the flag
       ANDed with the FIFO's own conditions.
     - port_reset, soft_reset: ``hitk_ready`` low at once and no hit taken at an edge while the
       ro reset is held, with ``clk_ro`` running, stopped at the assertion and restarted during
       and after the reset, and a hit taken at the third edge after the bit clears
   * - F2
     - After the core soft reset asserted, each port kept ``ready`` high for up to two ``clk_ro``
       edges, and the hits taken then were discarded at the end of the reset. A ``clk_ro``
       restarted during the reset let two words in, and the integration notes forbade that
       sequence instead of the design refusing it.
     - serious
     - The core soft reset and the core's own reset assert the same flag, so the ports close when
       the bit is set and stay closed until the core has left reset and discarded. The notes no
       longer restrict the shutter.
     - port_reset, soft_reset: no hit taken during the core reset, with ``clk_ro`` stopped at the
       assertion and restarted during and after it
   * - F3
     - ``evt_valid`` fell only at the third ``clk_tx`` edge after the tx soft reset asserted, so
       up to three words passed from a domain in reset, and with ``clk_tx`` stopped it did not
       fall at all.
     - serious
     - ``evt_valid`` is the output register ANDed with the tx domain's synchronized reset, which
       asserts at once, and with the serializer's own synchronizer, so the port reopens only
       after the held words are cleared.
     - port_reset, soft_reset: ``evt_valid`` low at once and no word taken while the tx reset
       is held, with ``clk_tx`` running, stopped at the assertion and restarted during and after
       the reset
   * - F4
     - The floorplan recomputed the outline from each netlist, so any change after the freeze
       moved the frozen outline.
     - moderate
     - The core of 4,558.56 x 1,519.56 um is set in the flow's configuration. The floorplan check
       reports utilization against the band around 56%.
     - own floorplan check, sign-off goal ``die_area_um2``
   * - F5
     - The scan shift ran on Verilator with cell models written by yosys, and the floorplan and
       clock-tree checks on OpenROAD, although the team's simulator and router serve these steps.
     - moderate
     - All three now run on the team's tools, with the same figures as before on one layout
       (``tools/README.rst``).
     - own scan shift, floorplan and clock-tree checks, and their bad inputs
   * - F6
     - The README had no rows for recovery and removal at the slow and fast corners or for pulse
       width on the gated core clock.
     - minor
     - The targets table quotes sign-off's worst recovery, removal and pulse-width slack.
     - whole sign-off, slack check
   * - F7
     - No run record quoted a worst path.
     - minor
     - The sign-off record gives the worst setup path (slow) and hold path (fast) of each mode and
       the worst paths into an SRAM pin.
     - run record of the change
   * - P1
     - With ``clk_core`` stopped, the core soft reset bit is set and cleared by two ring frames.
       The raw bit had closed the hit ports only until the core reset asserted, so they reopened
       when the bit cleared, took hits, and these were dropped when the core reset came after the
       restart. A bit set and cleared before any ungated edge never reset the core at all.
     - serious
     - The bit asserts an ungated reset synchronizer at once, which holds the request until
       ``clk_core`` returns, so the sequence always runs. The hit port flag is held by that
       synchronizer, the synchronized request, a sequence-busy flop and the core reset, which
       overlap, so it has no gap.
     - port_reset: core soft reset bit set while ``clk_core`` is stopped, and set and cleared by
       two frames while it stays stopped; ports closed throughout, held hits dropped, counters
       cleared, no hit taken until the reopening edge
   * - P2
     - Tx soft reset with ``clk_core`` stopped or the root gate closed. The core sees the discard
       request only when its clock returns, and the read side discards at a fixed ``clk_tx`` edge
       without waiting for it. Records written at the core's first two gated edges were dropped
       or sent by the phase of the two clocks, while the specification said they were sent.
     - moderate
     - Kept, and stated: those records are dropped or sent by clock phase, never twice and never
       cut. A handshake with an acknowledge from the write side would remove the dependence, at
       the cost of a new crossing in a path that sign-off has closed.
     - soft_reset and port_reset count records by conservation, which this allows
   * - P3
     - After a restart, a hit port reopened later than stated: the fourth ``clk_ro`` edge after a
       core soft reset whose discard came while the clock was stopped, and the sixth after a chip
       reset during which ``clk_ro`` never ran.
     - minor
     - The interface states these worst cases. Both are within 8 cycles.
     - port_reset: first hit by the fourth edge after a restart that follows a core reset, and
       by the sixth after a chip reset
   * - P4
     - The serializer's output load used ``evt_valid``, which now holds the raw tx reset, so a
       mid-cycle assertion reached the serializer's registers and the event FIFO's read pointer
       between edges.
     - minor
     - The load uses the output register and the serializer's own synchronized reset.
     - sign-off crossings and bench
   * - P5
     - ``tx_rst_n`` is synchronized twice, in the serializer and in the event FIFO's read side, and
       the two copies meet again in the record handshake.
     - minor
     - Kept. Whichever copy falls first, no record is popped or offered in that cycle, and both
       clear before the port reopens.
     - soft_reset and port_reset, tx reset cases

Review of the span and size guard
---------------------------------

Release 1.1 adds the span and size guard of the cluster table (specification, section "Span and
size guard"). A reviewer with no part in it read only the requirements and the changed sections of
the specification and interface, and worked cases through them (G1 to G8). The specification
reviewed here still stopped entries at 64 hits with one empty cycle. The guard as released stops
at 63 hits (G5) with two empty cycles, one more than the reviewed text, because the empty column
range of a stopped entry is written one cycle after its last hit.

.. list-table::
   :header-rows: 1
   :widths: 5 33 9 33 20

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - G1
     - A compact cluster of 70 hits of 800 each (sum 56,000) with E_LOW = 52,000 and E_HIGH =
       60,000 was one accepted record in release 1.0. The guard splits it into 64 hits (51,200)
       and 6 hits (4,800), both below the window, so the event is lost.
     - moderate
     - Kept and stated. The count bound keeps every record's sums and size exact, and an
       electron in the energy range of the matrix covers a few pixels, far below 63. The
       specification states the split and its effect on the energy window.
     - energy: the 100-hit cluster comes out as parts of 63 and 37 hits, compared with the model
   * - G2
     - A 65-hit cluster with one late hit H. When H comes before the last on-time hit P the
       parts are 63 on-time hits with H and {P}, when it comes after, 64 on-time hits and {H}.
       The parts' energy, toa and entry point follow the clock phases, and the specification still
       called such traffic free of order-dependent cases.
     - moderate
     - The split of a cluster of more than 63 hits is listed as an order-dependent case, and
       order-free traffic is limited to clusters of at most 63 hits.
     - bench compares records with the model only for order-free traffic
   * - G3
     - A stopped entry with the oldest ``tmin`` in a full table is evicted. One section counted it
       in ``EVICTIONS``, the counter table said a stopped entry is not counted.
     - moderate
     - ``EVICTIONS`` counts every close by eviction, stopped entries included, and never a stop
       itself. Records of stopped entries carry the split flag. No counter was added, because it
       would change the register map and add registers to the released layout.
     - order: hot-pixel phase, split flags compared with the model
   * - G4
     - TW of 8,000: a hit joins an entry whose page difference is 1, so the entry is not near,
       and stops it. The next hit, matched in the same cycle against the held hit, also joins, and
       the span reaches 32,191 counts. The text called TW of 2,048 and more outside the
       specification but gave no outcome.
     - moderate
     - The outcome is stated: the register takes such values, an entry may take up to two hits
       after it has stopped, and the ToA order may no longer hold. The register keeps its 16
       bits, because narrowing it changes the register map of a released block. Release 1.4
       refuses a write with any of bits 15 to 11 set, by a metal fix from spare group 15, and the
       register keeps its value.
     - ring: window guard (writes of 2,047, 2,048 and 65,535, then traffic at the kept window)
   * - G5
     - A 64-hit entry is sent with size 63, so hits at the ports no longer equal the record sizes
       plus ``REJECTED_HITS``, and "every hit goes into exactly one record" cannot be checked from
       the records.
     - moderate
     - The entry stops at 63 hits, and near is 61. Size then never saturates and equals the
       count, and the conservation check holds exactly.
     - order: hot-pixel phase, conservation and records of 63 hits
   * - G6
     - The empty cycle costs throughput, and the text did not say on which state near is judged,
       so its cycle count could not be predicted.
     - minor
     - Near is judged on the entry as stored when the hit is matched, and the cost is stated:
       two empty cycles for each hit into a near entry, at most six for each 63 hits of a hot
       pixel. Traffic with small clusters never meets them.
     - workload: 100 Mhit/s unchanged
   * - G7
     - Hits every 2,000 counts from toa 0: the hit at 18,000 stops the entry, a span of 18,000,
       above the stated 12,289 to 16,384. A part outside the energy window is rejected, so "exactly
       one record" was wrong for it.
     - minor
     - The text gives 12,289 to 16,383 + TW counts, and "exactly one cluster, which the
       classifier sends as a record or rejects".
     - order: hot-pixel phase at a wide TW
   * - G8
     - The eviction paragraph still named the evicted flag, which the interface now calls split.
     - minor
     - Renamed.
     - none, text

Release 1.2 register clock gates
--------------------------------

Release 1.2 puts clock gates in front of the storage that is written in few cycles (specification,
section "Register clock gates"). A reviewer who had no part in it read the requirements, that
section with the other clock and reset sections, the RTL patch and the constraints, and worked cases
through them (L1 to L4). The reviewed patch took the gates' test enable from ``test_mode``; the
released one takes it from ``scan_en`` (L1).

.. list-table::
   :header-rows: 1
   :widths: 5 33 9 33 20

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - L1
     - Hit port 0, word 3, with its gate's GATE pin stuck at 0. In capture (``test_mode`` 1,
       ``scan_en`` 0) a test enable of ``test_mode`` holds the gate open, and the write enable at
       the data inputs still selects the bus, so every captured value equals the good circuit's.
       In operation word 3 never loads and every eighth hit of that port comes out stale. A
       lockstep simulation showed no mismatch over 5,561 writes with ``test_mode`` 1 and the
       first at 144 ns with 0. It holds for all 333 gates.
     - moderate
     - The 333 register gates take ``scan_en`` as test enable, the root gate keeps ``test_mode``.
       Shift is unchanged, because the shift mode holds ``scan_en`` at 1, and in capture each
       group is clocked only by its own enable.
     - scan shift through the eight chains of the routed netlist; no ATPG was run, so the
       coverage gained was not measured
   * - L2
     - The text said that every enable is 0 in reset. With the readout soft reset set, the FIFO
       not full and ``hitk_valid`` high, the current word's gate opens at every ``clk_ro`` edge
       (375 times in one seed), as the word was written in release 1.1, and a core group's gate
       may open in the two cycles in which the core reset asserts.
     - minor
     - Reworded: a gate may open while its registers are held in reset, and they load exactly
       what release 1.1's load.
     - soft_reset, port_reset and chip_reset runs on the RTL and both netlists
   * - L3
     - The text said that the cluster table's enables come straight from the update stage's
       flops. The column range's enable also takes the entry's stop, decoded from its count and
       ToA registers.
     - minor
     - Reworded. Its gating check is timed like any other.
     - sign-off slack, gating checks at each corner
   * - L4
     - In a two-state RTL simulation whose reset starts low and never falls, a register behind a
       closed gate sees neither a clock edge nor a falling clear and keeps its start value
       (``page_link[5]`` 0 in release 1.2, 6 in 1.1). Silicon clears it, since the clear pin is
       level-sensitive.
     - minor
     - The specification states that registers behind a gate take their reset value from a reset
       that asserts after time zero, as the testbench applies it.
     - every bench run, and gate simulation from random starts

Cases that held:

- The counts of the table (333 gates, 6,720 gated bits of 11,933) against the synthesized register
  list.
- Each of the seven gate kinds against its release 1.1 process, line by line, with the priority of
  ``bin_head``, ``bin_tail`` written only with a new page, and the stopped entry's column range.
- Lockstep simulations of the hit FIFO, the event FIFO, the reorder buffer and the cluster table
  against their release 1.1 copies, in both values of ``test_mode``, with about 500 clock stops a
  run (half with the clock high), random chip, write-side and read-side resets, and ``hitk_valid``
  moving between edges: no mismatch, while an enable of ``write`` in place of ``accept`` was caught.
  These benches belong to the review and are not kept in the repository.
- The first edge after a restart, an asynchronous reset with a gate open, enables from another
  domain (none), the root gate and a register gate in the same cycle, and one writer for each
  variable.
- Gating checks on the first routed layout: worst setup 2.27 ns at the slow corner on the core gates,
  2.88 ns on the ``clk_ro`` gates from ``hitk_valid``, worst hold 0.48 ns at the fast corner.
- Minimum pulse width from the cell's limit (at most 0.85 ns) against the 5 ns high phase, since the
  timer's report on that layout was empty.

Review of release 1.2's implementation
--------------------------------------

After release 1.2, its repository was read as a whole (M1 to M3). All three are fixed in release
1.3's work.

.. list-table::
   :header-rows: 1
   :widths: 5 33 9 33 20

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - M1
     - The own gating check judged setup and hold at the gate enables, which sign-off's slack check
       already judges at every corner as endpoints of their clocks.
     - minor
     - Removed with its bad input. ``runs/gate_slack.py`` draws the worst gate-enable rows from
       sign-off's timing output and judges nothing, and the run records quote it.
     - sign-off slack at each corner
   * - M2
     - CI took 18 min 31 s of its 20-minute aim on a clean clone, so a slower machine would stop
       every landing.
     - moderate
     - The function checks run in full for the current release's configuration, and for an
       earlier one only where its RTL differs from the checksums it was signed off with; otherwise
       its lock check runs.
     - CI on a clean clone (run record "Release 1.3")
   * - M3
     - The README held about 2,800 words with each release's history.
     - minor
     - Cut to about 1,100 words, with the history in run record "Release history".
     - none, text

Release 1.3 spare cells
-----------------------

Release 1.3 adds spare-cell groups to release 1.2's layout (specification, section "Spare cells").
A reviewer who had no part in it read the requirements and that section, and worked the fixes of
its table through release 1.3's routed netlist and DEF, cell by cell and wire by wire (S1 to S7).
The plan's timing figures held: 2.26 ps/fF on a ``sg13g2_buf_2`` leaf and 0.177 fF/um of wire at
the slow corner, and at the fast corner a 300 um clock branch costs 43 ps against 0.105 ns of hold
slack into the sinks of any eligible leaf.

.. list-table::
   :header-rows: 1
   :widths: 5 33 9 33 20

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - S1
     - A new status bit that software reads goes to ``u_cfg_cross``'s read mux, 1.8 mm from
       ``u_classify`` and 2.1 mm from ``u_tx``: about 330 fF, 1.7 ns and 2 ns of slew from a
       flip-flop, against the 2.507 ns limit. It needs a buffer every 300 um, one a group, and a
       ``clk_ro`` or ``clk_tx`` bit also a two-stage synchronizer, two flip-flops more. The table
       counted 3 cells.
     - serious
     - The table now lists the readable bit apart, with its cost, and says that far from
       ``u_cfg_cross`` it may not fit in metal alone. Spare readable status bits in the RTL would
       remove the case, but release 1.3 keeps release 1.2's RTL, so this stays open (README,
       known weaknesses).
     - none, plan text
   * - S2
     - ``closed_seen`` is stored inverted (net ``_000477_``), so the planned nor2 of ``read_open``
       and that net reloads the copy at every closed edge after the first, and the discard again
       takes the current pointer. Bits 2 and 3 take the pointer on B1 of their a22oi, not A2.
     - moderate
     - The fix takes an inverter more (10 cells), and the table names the pins. Release 1.4 builds
       it so (flow/metal_fixes.tcl).
     - port_reset: tx discard with clk_core running, stopped and gated
   * - S3
     - With the copy loaded at the third ``clk_tx`` edge from the pointer sampled at the first, a
       record that the core writes after its clock returns but before that first edge is dropped,
       and with ``clk_core`` running one record is dropped and the next sent, which *Argun-EVC
       interface* does not allow today.
     - moderate
     - The table states the fix's rule (dropped up to the first ``clk_tx`` edge after the reset
       asserts, sent after it) and that the fix changes the interface's discard rule and its test.
       Release 1.4 makes that rule the interface's.
     - port_reset: tx discard with clk_core running, stopped and gated
   * - S4
     - The reach check judged one flip-flop per unit and domain. ``u_event_fifo.u_fifo.rd_data[57]``'s
       nearest spare flip-flop is 370 um from any eligible ``clk_tx`` leaf, and a hit FIFO
       register's 402 um from a ``clk_ro`` leaf, yet both passed. ``u_clock_reset``'s registers on
       the ungated core branch were judged against a gated leaf, and one passed on the raw
       ``rst_n`` net.
     - moderate
     - The check now takes, for every register, its best spare flip-flop by the largest of the
       three distances, gives the ungated branch its own leaves and accepts only synchronized
       resets. Worst 278 um, 36 of 36 pass.
     - ``make check-spare-reach`` and its bad input
   * - S5
     - An inverter put between ``read_open`` and all its loads also inverts the scan data of
       ``u_tx.word_valid``, since 11,664 register outputs carry a scan data pin, and the scan shift
       fails.
     - minor
     - The table says that scan data loads stay on the original net.
     - none, plan text
   * - S6
     - "Two nets, each gets one" does not match the netlist: ``u_cluster``'s entry 3 enable is one
       nand2 whose output reaches the gate and the hold logic of 156 registers through about 20
       inverters over 970 um.
     - minor
     - The gate goes at the enable's root, in place of the root cell if needed.
     - none, plan text
   * - S7
     - The 40 um between the planned 260 um and the 300 um bound is less than the measured spread of
       a group (64.5 um for ``spare38_sdff0``), so the bound is met only by the measurement (289 um).
       The scan-capable flip-flop was said to stay off the chains in any fix.
     - minor
     - The plan says that the measurement holds the bound, and how the scan-capable flip-flop can
       be stitched into a chain by metal.
     - ``make check-spare-reach``

Fixes that held, each within the fanout limit and without touching a clock buffer:

- The window guard from group 15 (nor3 on bits 13 to 15, nor2 on bits 11 and 12, and2, nand3 in
  place of ``_086100_`` on its four loads), wires 142 to 206 um, worst slack on the changed paths
  2.37 ns.
- The discard copy from groups 34 and 35, corrected as in S2, with clocks on ``clk_tx`` leaves 8 to
  170 um away and resets on nets of ``u_tx_chip_reset``, none above 7 loads afterwards.
- A bit of state used in its own domain, in one group each: ``u_ring`` on ``clk_cfg`` (group 10),
  ``u_tx`` on ``clk_tx`` (group 34), a hit FIFO write side on ``clk_ro`` (group 26, its leaf 107 um
  away), ``u_classify`` on ``clk_core`` (group 30).
- An inverter on ``read_open`` from group 34, scan data left on the original net.
- A missing enable term in ``u_cluster``'s entry 3, a nand3 of group 24 in place of the root nand2,
  which costs about 0.4 ns of its 1.56 ns of slack.

Release 1.4 metal fixes
-----------------------

Release 1.4 builds two fixes of the spare plan on release 1.3's layout in metal alone: the window
guard from group 15 and the discard copy from groups 34 and 35 (specification, "Asynchronous
FIFOs"; fix table ``flow/metal_fixes.tcl``). A reviewer who had no part in the fix read the rule in
*Argun-EVC interface*, the patched RTL, the bench's new tasks, the fix table and the routed netlists
of releases 1.3 and 1.4, and worked the cases below.

.. list-table::
   :header-rows: 1
   :widths: 5 33 9 33 20

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - W1
     - A second tx soft reset that asserts between the third and the fourth ``clk_tx`` edge after
       the first bit clears takes its copy one edge after its own E1. Records 1 and 2 held,
       ``clk_core`` stopped, reset 1 at 553 ns (E1 556 ns), record 3 written at 600 ns, bit clear at
       697 ns, three ``clk_tx`` edges, ``clk_tx`` stops, reset 2 at 767 ns, restart: discard 1 runs,
       the copy is loaded again with pointer 3, and discard 2 drops record 3. The interface said
       that such a reset drops nothing more.
     - moderate
     - The interface now states the exact rule for two resets that close together: before the
       third edge the first E1 decides, between the third and the fourth the edge after the
       second's E1, later its own E1. Only a ``clk_tx`` stop brings two resets within 32 ns,
       since a ring frame takes 8 us. Closing the window needs a synchronizer stage in the
       discard term, which is not in the spare groups' reach here.
     - none, interface text (README, known weaknesses)
   * - W2
     - No check requires that a record written before E1 is dropped. ``tx_discard_running`` bounds
       the missing records from above, ``tx_discard_held`` drains the FIFO before the reset, and
       the older tx reset cases allow missing records without requiring them. A layout whose
       discard drops nothing (the four mux2 A1 pins on ``read_gray`` instead of the synchronized
       pointer) would pass the bench.
     - moderate
     - A lower bound on the dropped records is needed, from a FIFO known to be full at E1. Not
       built for this release.
     - none (README, known weaknesses)
   * - W3
     - The window guard was tried with 2,048 and 65,535 only, both with bit 11 set, so a guard on
       bit 11 alone passed. No write with bits 31 to 16 set was tried.
     - minor
     - The ring run also writes 0x1000, 0x2000, 0x4000 and 0x8000 (refused) and 0x0001_0005 and
       0xFFFF_07FF (taken as 5 and 2,047). A guard on bit 11 alone fails it at 0x1000.
     - ring: window guard
   * - W4
     - The four copy flip-flops are off the scan chains. In capture with the discard term high,
       ``read_gray[3:0]`` take the copy, which a single-capture pattern sees as unknown, and the
       inverter, nor2, four mux2 and the moved a22oi pins are testable only by sequential
       patterns.
     - minor
     - Stated in the integration notes' test section. Stitching the two scan-capable spares into
       a chain by metal is possible but was not done, because no ATPG runs in the flow to use it.
     - none (no ATPG)

Checked and found correct: all 56 rows of the fix table against both netlists (each pin on its
stated net in release 1.3 and on its target in 1.4, every used spare input off its tie net and
none open, the scan pins of the two scan flip-flops still tied, every tie net still driven with at
most 8 loads); the load enable equal to ``!read_open & !closed_seen`` given that ``_000477_`` holds
``closed_seen`` inverted; the moved pin of each a22oi paired with the discard term ``_027511_``; the
read pointer's next state over all 262,144 inputs of its cone, equal to release 1.3 without a
discard and moving to the copy with one; the 16 window registers' next state over all inputs; the
four clock nets as ``clk_tx`` leaves behind buffers only, and the four reset nets as nets of
``u_tx_chip_reset`` behind its test-mode bypass, so the new flip-flops are cleared by ``rst_n`` in
test mode; and no other difference between the two netlists. The copy holds the pointer that the
first synchronizer stage sampled at E1, and the read pointer never passes it. Timing of the new
paths was left to sign-off (run record "Release 1.4").

Release 2.0 outline
-------------------

Release 2.0 lays release 1.4 out anew in a die 1,247.40 um high (specification, "Release 2.0
floorplan"). A reviewer who had no part in the plan read it with the requirements, the flow
settings and scripts, release 1.4's run record and the trial layouts, before the layout that was
signed off, and worked the cases below against the layout of trial D.

.. list-table::
   :header-rows: 1
   :widths: 5 33 9 33 20

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - C1
     - With leaves of up to 8 registers and 200 um, most leaves are full. Behind the root gate 69
       of 620 ``clk_core`` leaves keep a free load (release 1.4: 876 of 885), and 1 of 30 on
       ``clk_cfg``. Six units then have registers more than 350 um from any eligible leaf
       (``u_classify`` at (1869, 42) um: 1,015 um), so the spare reach check fails.
     - high
     - Leaves take at most 7 registers. One ``clk_ro`` miss remained at 328 um under hit port 0,
       whose ungated leaves lie 290 um east of its write side, and a spare group is placed there by
       hand.
     - ``make check-spare-reach`` in the release run, 36 of 36
   * - C2
     - The height formula counted all rows, but the placement regions keep 0.872 mm2 of rows to
       0.151 mm2 of their own cells. Outside them the channel stood at 0.627 against the placer's
       target of 0.62, and the plan's 125 um of spare height did not exist.
     - moderate
     - The derivation counts the rows outside the regions (0.63 at 326 rows), the floorplan check
       reports that density against the placement target, and the target is 0.66. Regions cut to
       the gaps (trial E) crowded the hit FIFOs' wires and were not kept.
     - floorplan check, density outside the regions
   * - C3
     - The layout with the plan's settings had 2,636 gcell edges over the adjusted capacity, 486 of
       them in the south row's gaps (release 1.4: 1), where cells spilled, and the plan's trials
       did not use the final scripts.
     - moderate
     - Fixed with C2: 448 edges (release 1.2: 689), no router violation. The trial table lists
       every trial with its scripts.
     - trial F; ``doc/congestion_compact.png``
   * - C4
     - The spare plan as written keeps groups out of the macro rows' gaps, and on the layout it
       cannot place every register within reach (562 registers in the south gaps, 155 of them over
       300 um from the allowed band).
     - moderate
     - The plan lets group centres stand in the gaps (``--gaps``) and says so.
     - ``make compact-spare-plan``, reach check
   * - C5
     - "Setup repair only where a path fails" is not what the router does: 18 failing endpoints
       at the tree stage started a repair that resized 8,202 cells. With a margin of 0 a path
       between 0 and +0.36 ns in the flow may fail at sign-off.
     - moderate
     - Repair runs below a margin of 0.4 ns, and the plan says that a run sizes the whole design.
     - sign-off slack in the release run
   * - C6
     - The SRAM pins' hold uncertainty replaces the constraints' 0.05 ns, so the SRAMs keep 0.10 ns
       over the constraints, not 0.15 ns as the settings said. OpenROAD also drops the 0.30 ns setup
       uncertainty at a pin that gets only a hold value.
     - minor
     - Comment corrected, and the pins also get the constraints' setup uncertainty.
     - none (flow setting)
   * - C7
     - The lower register hold margin saved no cells overall (363 hold buffers against 361).
     - minor
     - In the release layout the hold buffers toward registers and gates fell from 224 to 79, and
       those on SRAM inputs rose from 137 to 241 with the new tree. The plan states both.
     - cell kinds table, run record "Release 2.0"
   * - C8
     - Figures in the plan: density 0.50 where the check gives 0.49, "the same current" and "lower
       drop" where the flow's own vectorless power rose, and a run record cited before it existed.
     - minor
     - Corrected. The drop is sign-off's figure in the run record.
     - none

Checked and found correct: all 229 pins against release 1.4 in layer, offset and shape; the hit
ports' timing; the channel heights, rows, core, die and the 287.28 um shift; the SRAM clock pin
pattern, which matches all 12 clock pins, with every driven SRAM input timed against one of them;
hold at the fast corner; the clock trees against the insertion and skew targets; the cluster
table's update path, which is not worse than in release 1.4; the static drop; and the electrical
and antenna checks.

Release 3.0 speed grade
-----------------------

Release 3.0 runs release 2.0 at 125 MHz (specification, "Release 3.0 speed grade"). A reviewer who
had no part in the plan read it with the requirements, the interface, release 2.0's RTL, the draft
of the two clock gates, the flow's tap step and the first trials, and worked the cases below. The
plan was then changed as the table says, before the RTL patch and the release layout.

.. list-table::
   :header-rows: 1
   :widths: 5 33 9 33 20

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - K1
     - The tap step stopped at 0.47 ns of lead for ``u_rob_hi`` by late arrivals on both sides,
       where the setup check sees 0.40 ns, and its buffer stood at the gate, so the macro pin's
       clock slew of 0.23 ns slowed the read to 7.87 ns. The two-port read then missed by 0.02 ns
       after repair.
     - high
     - The tap cell stands at the macro's clock pin, and each macro type has its own planned
       lead (0.35 and 0.45 ns) over its earliest output register.
     - sign-off slack in the release run, SRAM read paths
   * - K2
     - The clock check with SRAM pins read 0.794 ns of skew at the tree stage (placement wires),
       against 0.7 ns. The tap moves by whole tree levels, the calibration SRAMs led by 0.58 ns
       where they need 0.26, and the gated output registers stand at the late end of the tree.
       The plan's statement that the lead leaves insertion unchanged was not shown.
     - high
     - The step takes the slowest tap cell (three delay cells and four buffers) that gives the
       planned lead, so no SRAM leads by more than it needs. With sign-off's extraction the trial
       that led every SRAM by about 0.55 ns read 0.693 ns, and the plan now derives skew and
       insertion from the measured spread of the registers.
     - own clock check in ``make signoff``, both corners
   * - K3
     - The table sizing counts open time in ToA time. At 125 Mhit/s of real time (1.25 hits a ToA
       count) about 17.5 entries are open at once at TW = 4 where the bench's workload peaks at
       14, so the table can evict and split clusters.
     - medium
     - None: the release keeps the table at 16 entries. The plan states that the rate of one hit a
       core cycle holds whenever hits wait, and that dense real-time traffic can evict. Listed as a
       known weakness. A denser workload was not run.
     - none
   * - K4
     - ``IDLE_CYCLES`` = 64 is 512 ns at 8 ns, 12 ns above the 500 ns that a straggling hit may
       take to reach the reorder buffer. A later hit would find its window flushed, and its cluster
       would be sent as two records.
     - medium
     - ``IDLE_CYCLES`` = 80 (640 ns, as in release 2.0).
     - bench on the patched RTL; no case places a hit at the idle limit
   * - K5
     - The plan gave the 8 ns crossing bound as one receiving period, but the hit FIFOs' read
       pointers change every 8 ns and are received on ``clk_ro`` at 12.5 ns.
     - low
     - The reason now is the sending clock's period, which keeps the pointer bits within one
       change.
     - constraints review, crossing check
   * - K6
     - The fast grade's SRAM setup uncertainty of 0.24 ns seemed to be set without effect.
     - low
     - None needed: it is applied with the hold uncertainty that the compact settings set at the
       SRAM clock pins, and it is needed because a pin given only a hold value loses the setup
       one (C6).
     - flow settings
   * - K7
     - The new gates' enable paths were not in the plan, and a bank gate's enable read -1.86 ns
       before repair.
     - low
     - The plan names them. The repair closes them.
     - sign-off slack
   * - K8
     - Figures not carried to 125 MHz (the reorder buffer's window share and backpressure time),
       the bank gate's opening cycle after a stall, and trials missing from the run record.
     - low
     - Corrected in the plan and the run record.
     - none

Checked and found correct: the cluster table's RTL is unchanged, so a hit that joins the entry
written in the cycle before, several matching entries and their priority give release 2.0's
result; the SRAM taps stand below the root gate, so a clock stop or a closed gate takes the same
edges from an SRAM and its registers; the core soft reset acts while the root gate is closed, and
the new registers' clear pins are not gated; in scan shift the new gates are open; the bank gate
opens exactly where the load enable was high, through ring reads and writes, stalls and a lookup
and a ring access to one bank back to back; gating the reorder buffer's read register changes
nothing that leaves it; the SRAM input setup of 0.97 ns at most, and hold into and out of the SRAMs
with about 2.3 ns at the outputs at the fast corner; the crossing bounds; and the power estimate.

Release 3.1 table size
----------------------

Release 3.1 sizes the cluster table for 125 Mhit/s of real-time traffic (specification, "Release
3.1 table size"). A reviewer who had no part in the plan read the draft, which proposed 20 entries,
with the requirements, the specification, the interface, release 3.0's RTL and bench, the first
figures of the real-time case and the layout trials at 20 and 24 entries, and worked the cases
below. The plan was then changed as the table says, before the release layout.

.. list-table::
   :header-rows: 1
   :widths: 5 33 9 33 20

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - T1
     - The peak that real-time traffic asks for grows with the length of the run. A model of the
       bench's stimulus gave peaks of 16 to 23 entries over 200 seeds of 1,600 clusters, and with
       seed 48 the real-time case asks for 22 entries, so 20 entries evict and the case fails its
       own rule. Over 1 ms of ToA, 9 of 10 seeds pass 20.
     - high
     - ``CLUSTER_ENTRIES`` is 24, the most that the requirements allow. The evictions that remain
       at 24 entries are listed as a weakness with the model's rate (0.2 a ms of this traffic).
     - realtime case; run record "Cluster table at 125 Mhit/s"
   * - T2
     - The real-time case's clusters average 2.5 hits with evenly drawn gaps. At the
       specification's design point of two hits a cluster, with gaps of independent electrons
       (exponential), the model asks for up to 32 entries in 10 ms and evicts about 23 clusters a
       ms at 24 entries.
     - high
     - No allowed size evicts nothing at that point, so 24 entries are taken and the rate is listed
       as a weakness. TW below 4, or a later release with a larger table, would be needed.
     - listed weakness; not run in the bench
   * - T3
     - The layout trials read ``clk_core`` skew 0.735 ns (20 entries) and 0.730 ns (24 entries) with
       the SRAM clock pins, by the own clock check on the flow's extraction, against 0.7 ns. The
       tree builder also gave the 20-entry trial's gated tree 0.5 ns more insertion delay than
       release 3.0, and sign-off read release 3.0's tree 0.18 ns later than the flow.
     - high
     - The release is judged by the own clock check on sign-off's extraction. The gated tree splits
       right below its root buffer, so the flow's trunk step, which helps ``clk_ro``, has nothing to
       size there, and the skew is left as the tree builder gives it (run record "Release 3.1").
     - own clock check
   * - T4
     - The bench's ``CLUSTER_ENTRIES`` stayed at 16 while the RTL took the new size, and the bench
       instantiates the design without parameters, so its model would have evicted where the
       design does not.
     - medium
     - The patch sets the bench's value with the RTL's.
     - every run, order and join at 24 entries
   * - T5
     - At 24 entries the table's match and write-back kept +0.221 ns after the clock tree in the
       flow. Release 3.0 lost up to 0.47 ns from there to sign-off on a logic path.
     - medium
     - Judged by sign-off's slack on the routed release (run record "Release 3.1").
     - sign-off ``slack``
   * - T6
     - The reorder run's eviction case opens 20 clusters, which fills a table of 20 and does not
       evict in one of 24.
     - low
     - The case opens ``CLUSTER_ENTRIES`` + 4 clusters and checks that ``EVICTIONS`` rose.
     - reorder run
   * - T7
     - After a scan the eviction index stepped to ``CLUSTER_ENTRIES``, past the table at 20 or 24
       entries, so the four-state simulation read an unknown ``tmin`` between scans. Nothing used it,
       because it is read only during a scan.
     - low
     - The index returns to 0 after the last entry.
     - realtime and reorder runs
   * - T8
     - The draft's figure for TW = 32 ("twice as many entries as allowed") and its cost table, which
       left out skew, insertion delay and overflow.
     - low
     - Corrected in the plan.
     - none

Checked and found correct at 20 and 24 entries: the priority function, the last index, the
eviction select, the masks, the readout to the classifier, the held-hit bypass and lowest-index
priority; the eviction scan of ``CLUSTER_ENTRIES`` + 2 cycles, the hits that wait meanwhile in the
reorder buffer, and the idle flush and clock stop during a scan; the join case reaching every
entry once the bench takes the size; and the power estimate of 16.1 to 16.8 mW against the goal of
21.0 mW.

Release 3.2 cluster mend
------------------------

The plan of release 3.2's table (specification, "Clustering") was given with the requirements
alone to a reviewer who had no part in it, who worked the cases below. The plan was then changed
as the table says, before the release layout.

.. list-table::
   :header-rows: 1
   :widths: 5 33 9 33 20

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - U1
     - The draft sized 48 slots from the average of 2.5 hits a cluster. A model of the real-time
       traffic over 10 ms asks for 57 to 65 slots with evenly drawn gaps and 73 to 77 with
       exponential gaps, so slot evictions would come long before entry evictions.
     - high
     - ``PIXEL_SLOTS`` is 64, the most that the size bar of 1.5 times the planned cells leaves
       room for (specification, "Release 3.2 cluster mend"). The peaks above 64 are listed as a
       weakness.
     - realtime case (no eviction at 125 Mhit/s and TW = 4)
   * - U2
     - With 48 slots no entry could reach the 63-hit bound. A 60-hit track on an empty table filled
       the slots at its 49th hit, whose slot eviction split it into 48 and 12 hits in an order
       that the arrival decides.
     - high
     - 64 slots hold one 63-hit entry. While other entries hold slots a large cluster can still run
       out of slots first, which the specification lists among the eviction cases.
     - order: hot pixels compared with the model
   * - U3
     - A stopped entry closing on the beat of a hit that finds every slot taken, and a slot
       eviction that picks a stopped entry, which holds no slot, and scans again.
     - high
     - A hit takes a slot only when one is free and otherwise waits. A close frees its slots in
       the next cycle, and a hit that finds no free slot while a release is due waits for it
       without an eviction. A scan for a slot passes over stopped entries.
     - realtime case at TW = 32, order (hot pixels)
   * - U4
     - The slot match, a 48-input reduction for each entry and the slot release in series with
       the 3.1 match, which had +0.221 ns after the tree, were estimated 0.3 to 0.5 ns longer.
     - medium
     - The slot test runs one stage early against the word that enters the table stage, the
       merge's bound test waits for the next cycle, and a release follows its close by one cycle.
       The first trial at 48 slots, without these, placed the table 0.45 ns short.
     - flow and sign-off ``slack`` (run record "Release 3.2")
   * - U5
     - A track read column by column across a bin boundary opens one entry for each column of
       the first bin and merges them one by one. A 32-pixel diagonal then costs 15 merges and 16
       entries at once, and tracks were not in the bench.
     - medium
     - From release 3.4 a hit that merges any number of entries costs no table cycle, apart from
       the holds that the specification lists (sections "Join, open and close" and "Release 3.4
       wide merge"). A track read column by column links at most two parts with each hit, so it
       keeps one hit per core cycle. Release 3.2 took three cycles for each merge, release 3.3 k
       cycles for a merge of k entries, k of 2 or more.
     - link; merge_rate (2,500 merges of two entries) and merge_wide (1,500 groups of four and of
       five hits), each at 0.99 hit per core cycle or more
   * - U6
     - The order-free condition left out the eviction that only some orders cause, and a hit held
       back past the idle time, which opens its own entry without the late flag.
     - low
     - Both are in the specification's list of order-dependent cases.
     - reorder: straggler at the idle limit
   * - U7
     - The draft said both that a merge borrows the classifier's port and that an offered entry
       stays offered. With ``closed_valid`` high the classifier would take the merged entry's
       fields as the offered one.
     - medium
     - ``closed_valid`` is low while the port is borrowed and a transfer needs it, and the entry
       offered before is offered again afterwards.
     - link; no run merges while the serializer holds ``evt_ready`` low

Checked and found correct: the close test against on-time hits, consecutive linked hits through the
slot written in the match cycle, merges by one hit and by consecutive hits in any order, the sums
below saturation up to 64 hits, the derivation of the ToA bounds with merges, the ToA wrap, FLUSH
and MARK beats during a merge or a scan, and the absence of a deadlock with a stalled classifier.

Release 3.3 merge rate
----------------------

The plan of release 3.3's merge (specification, "Release 3.3 merge rate") was reviewed with the
requirements and its RTL by a reviewer who had no part in it, who worked the cases below on the
table alone against the reference model, with the classifier stalled at random, over 48 runs of
about 20,000 beats. The RTL and plan were then changed as the table says, before the release
layout.

.. list-table::
   :header-rows: 1
   :widths: 5 33 9 33 20

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - V1
     - Two parts of 31 hits, (10, 0..30) and (12, 0..30), and the linking hit (11, 15) merge into
       63 hits, which stops the entry. A FLUSH or a MARK of the next bin in the next cycle closes
       it while the merge hold delays that beat, before its stop flag is written, and the record
       loses its split flag (0fc04ec0190040a8 for 8fc04ec0190040a8).
     - medium
     - The split flag of the record reads the entry's stop flag too, which a waiting entry keeps.
     - link: a 63-hit merge followed by a FLUSH and by a MARK
   * - V2
     - A hit that matches an entry of 62 hits and one of 1 joins the lower index alone. Which index
       is lower depends on the entries that the classifier has taken, so with the classifier
       stalled at random the hit joined the other entry than the model's. Release 3.2 has the same
       rule, and release 3.3 offers entries to the classifier in other cycles.
     - low
     - Listed among the order-dependent cases as depending on backpressure too, and in the
       interface's release notes. The choice stays by index, as in release 3.2.
     - none
   * - V3
     - The ToA bound for the slot match left out the 15 counts of the drain's bin: 22,538 + 1,024
       counts is 23,562, not less than 23,547.
     - low
     - Corrected. The margin below the half range stays over 9,000 counts.
     - none
   * - V4
     - The merge's outcome goes back into the next beat's match, free entries and close test, where
       release 3.2 had moved the bound test a cycle later for timing, and the plan gave no slack for
       it at the synthesis aim of 85%.
     - low
     - The bound test reads registered flags, and the outcome reaches the match from registers of
       the update stage. The layout's slack is in run record "Release 3.3".
     - flow and sign-off ``slack``

Checked and found correct: the next hit in the merge cycle, which counts the merged entry's slots
for the joined entry and may reopen the merged entry; consecutive merges into one entry and chains
of merges; the flags that the bound test reads, which stand as before the hit; the merge hold, with
which no hit joins a stopped entry and no entry passes 64 hits; the deferred slot releases, which
lose no slot, free none twice and keep a reopened entry's new slot; no eviction in a merge cycle;
merges of three entries or more; the readout port's borrowing with a stalled classifier; and the
budgets of 20,476 and 22,538 counts, 26 cycles and 0.50 hit per cycle for release 3.2.

Release 3.4 wide merge
----------------------

The plan of release 3.4's merge (specification, "Release 3.4 wide merge") was reviewed with the
requirements and its RTL by a reviewer who had no part in it, who worked the cases below on the
table alone against the reference model and release 3.3's RTL, with the classifier stalled at
random: about 3,400 runs of random clusters of two to eight parts, late hits, FLUSH and MARK beats,
page boundaries, clusters of 58 to 70 hits and a full table. The RTL and plan were then changed as
the table says, before the layout, and 600 further runs of the same kind passed on the final RTL.

.. list-table::
   :header-rows: 1
   :widths: 5 33 9 33 20

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - W1
     - A draft took merges at once also where a matching entry was a root whose parts waited. Hits
       (18, 10), (20, 10), (22, 10) and (20, 12) open four entries, (21, 11) joins the second and
       leaves the fourth as its part, and (19, 11) joins the first and merges the second, so the
       part passes to the first entry. In that cycle the first entry was not yet a root, and a
       FLUSH right behind closed it with energy 67 where one record of size 6 and energy 81 was
       due. In groups of six where the second linking hit joins a lower entry, 300 of 300
       clusters were wrong.
     - serious
     - A hit that matches a root whose parts wait, and another entry, waits for those parts, so
       no part passes from one root to another.
     - link: hand-over groups, with and without a FLUSH behind
   * - W2
     - In the same draft the close test of the merge cycle read only the merged entries' own
       ``tmax``, not that of a merged root's parts. A late hit linked to such a part in that cycle
       opened an entry of its own, and one cluster of 8 hits came out as records of 7 and 1.
     - serious
     - No root whose parts wait is merged (W1), so every root's parts are in its close test.
     - link: hand-over groups
   * - W3
     - The first fix of W1 made the hit wait until every part was added. Groups of six hits whose
       second linking hit merges the root with another entry then took three hold cycles each,
       where release 3.3 took two.
     - medium
     - A merge with parts plans its first part in its own cycle, and the wait ends with the cycle
       that adds the last part. The groups now take one hold cycle each (2,401 core cycles for 300
       groups, release 3.3 2,701).
     - link: hand-over groups
   * - W4
     - Merges outside the bounds that allow parts (three parts or more, a part of 15 hits or more,
       more than 30 hits in the two entries read) held the table one cycle longer than release
       3.3.
     - medium
     - The first part is added in the cycle after the merge, so such a merge holds the table for
       k cycles as in release 3.3. The hold itself is listed as a weakness.
     - link: five-parts groups
   * - W5
     - The plan said that a root's count is whole at once. The RTL adds a part's count when the
       part is added and relies on the bound of 58 hits and on each joining hit adding a part,
       which only a comment of the RTL gave.
     - low
     - The specification states the bound and why it keeps the flags right.
     - none
   * - W6
     - After the fix of W1 the hand-over of parts from a merged root could not be reached.
     - low
     - Removed.
     - none

Checked and found correct: the wide streams of the specification at one beat a cycle with any
order and the classifier ready 60 to 100% of the cycles; FLUSH and MARK beats up to two cycles after
a merge, with up to three following hits that join the root or come late, for two to eight parts;
late hits next to a part whose root's own ``tmax`` has passed, and the converse; clusters across
the page boundaries at 4,096 and 65,536 counts; the table and the 64 slots full with parts waiting,
with no deadlock and no hit or energy lost; and, by invariant checks in every run, no open or
waiting part, no root closed with parts, no entry opened or closed twice, and no part written
beside a merge or in its root's bank. Not checked by the review: the cell count, the timing and the
top-level bench.
