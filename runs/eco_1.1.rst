ECO of release 1.1: span and size guard
========================================

Release 1.0 had no bound on a cluster's ToA span, so a pixel that fires more often than the
cluster window kept its entry open past half the ToA range, where the modular order of the table
fails, and its sums passed the 64 full-scale hits that they hold exactly (specification, "Span and
size guard"). Release 1.1 stops an entry at 63 hits or four 4,096-count pages of span. The change
was made as a functional ECO on release 1.0's routed database (routed DEF
8f82caab99daf6175f62147e0851ac44), whose RTL, constraints and scripts stay as released.

The patch
---------

``eco/argun_evc_1.1.patch`` changes ``evc_cluster.sv``, the model and the bench. In the RTL every
entry computes from its stored fields whether it has stopped (63 hits, or a page difference of 4)
and whether it is near (61 hits, or a page difference of 2). A stopped entry's column range is
written empty (``cmin`` = 127, ``cmax`` = 0), so no hit matches it, and its ``entry_evicted`` bit,
which drives the record's split flag, is set. A hit that joins a near entry holds the next beat in
the skid register for two cycles, so that no hit joins through the held hit of the update stage
after the entry stops. No register was added. The ECO touches the D pins of 242 registers:
``column_min`` and ``column_max`` (14 for each of 16 entries), ``entry_evicted`` (16),
``skid_valid`` and ``beat_valid``.

The ECO stage (``flow/eco.tcl``, ``make eco``) finds those registers by name in the released
database and builds the same logic from kit cells, 36 cells for each entry and 18 shared. It moves
each D pin to its new gate, buffers three register outputs that the new loads took past the fanout
limit of 8, places the new cells at the centre of their nets and legalizes them with every start
cell locked, and routes only the 1,132 touched nets incrementally. Timing repair, with every start
cell held by dont_touch and a setup margin of 0.9 ns, added 13 buffers and sized two new cells on
the empty-cycle paths. The stage takes about 20 s at 4 threads.

Sign-off's equivalence checks compare the ECO netlist with the resynthesized patched RTL (equiv,
6 of 6) and with the patched RTL (rtl, 7 of 7, with the same 26 points of the energy multiplier
resting on random cycles as in release 1.0).

Changes to the layout
---------------------

From sign-off's frozen check against release 1.0's routed DEF (run ``so_eco5``, logic, timing and
layout groups of ``signoff/argun_evc_eco.toml`` at 24f3588):

.. list-table::
   :header-rows: 1
   :widths: 30 20 50

   * - figure
     - value
     - goal and reason
   * - cells added
     - 610
     - at most 700: 594 patch cells, fanout buffers, repair
   * - cells removed
     - 0
     - 0
   * - cells resized
     - 0
     - 0: repair sizes only new cells
   * - cells moved
     - 0
     - 0: start cells locked
   * - nets rerouted
     - 1,611
     - at most 1,800
   * - ports, pins, pin order, outline, clock tree, placement
     - unchanged
     - frozen

The picture ``doc/layout_eco.png`` (``make picture-eco``) marks the 610 added cells in red. They
lie in the cluster table's part of the channel, west of the centre, where the registers that they
read and drive were placed for release 1.0.

Fill is not counted by the check. The fill in the gaps that new cells took changes, and the rest
keeps its names, since fill is named by row and site.

.. list-table:: Timing before and after, sign-off with extracted parasitics (ns)
   :header-rows: 1
   :widths: 34 22 22 22

   * - mode, corner
     - release 1.0
     - release 1.1
     - change
   * - func setup, slow
     - +1.297
     - +0.645
     - -0.652
   * - func setup, typical
     - +2.473
     - +2.473
     - 0
   * - func setup, fast
     - +2.934
     - +2.934
     - 0
   * - func hold, slow / typical / fast
     - +0.271 / +0.139 / +0.050
     - +0.271 / +0.137 / +0.049
     - -0.002 at most
   * - shift setup, slow
     - +21.032
     - +21.032
     - 0
   * - shift hold, fast
     - +0.050
     - +0.049
     - -0.001

The worst setup path of the design is now the one through the new logic, from
``u_cluster.update_valid`` through the table's match to ``fold_select``'s D pin, then the join,
the pair and half of the OR tree and ``eco1_near_join`` into ``u_cluster.skid_valid``::

    9.1020 v eco1_guard13_join/X (sg13g2_a21o_1)
    9.3066 ^ eco1_near_pair6/Y (sg13g2_a22oi_1)
    9.7818 v eco1_near_half1/Y (sg13g2_nand4_1)
   10.4160 v eco1_near_join/X (sg13g2_or2_2)
   10.6914 v eco1_skid_valid/X (sg13g2_a21o_2)
   10.6931   data arrival time
    0.6449   slack (MET)

Other figures of the same run, against release 1.0: 78,083 placed cells (77,473), cell area
1,350,006 um2 (1,343,356), utilization 57.60% (57.50%), wire length 6,040,589 um (5,924,491), power
30.17 mW (30.15), static drop 0.05% (0.05%), clock skew 0.20 ns and insertion 1.99 ns on the
slowest clock. The patched RTL synthesizes to 65,424 cells (64,194), though only the ECO's 610 were
added to the layout.

Tries
-----

- The first stage read the stop from the D pins of the entry's ToA and count registers, so that the
  empty column range was written in the cycle of the stopping hit. Those pins come late from the
  update stage, and the path through a 4-bit borrow chain into the column registers missed setup
  by 0.733 ns in the stage's own timing. The stop is now taken from the Q pins, one cycle later,
  and the hold after a hit into a near entry is two cycles instead of one.
- Sign-off read the empty-cycle path 0.35 ns worse than the stage (0.292 against 0.656 ns),
  because its slow corner takes the maximum RC. It also found 53 pins over the fanout limit of 8:
  the shared enables (16 loads), each entry's column-range enable (14) and register outputs that
  went from 7 to 9 or 10 loads. The enables are now built in two copies, the borrow chain selects
  the early bit so that each ToA bit feeds at most two new gates, a register output past 8 loads
  gets a buffer for its new loads, and repair runs with a 0.9 ns setup margin, which reaches only
  new paths. Electrical then passed and setup rose to +0.645 ns.
- The floorplan check had never run on a routed DEF. Its routing layers item called a method that
  the database lacks and stopped. It now decodes the wires, passes 83 of 83 on the ECO layout, and
  fails on a bad input with one segment moved to TopMetal1.

Bench
-----

The order run's hot-pixel phase (in the patch) fails on release 1.0's RTL and passes on the
patched RTL. Run with the release 1.1 model and bench on release 1.0's RTL (``signoff run ... --only
design,bench``), the order run gives 41 mismatches in the phase, among them::

    BENCH FAIL at 429300.7 ns (order): order, hot pixel at TW 32: no record of the pixel starts at
      its hit 0 (ToA 50536), which opens an entry of 63 hits
    BENCH FAIL at 429300.7 ns (order): order, hot pixel at TW 32: 0 records of the pixel received, 32 expected
    BENCH FAIL at 429300.7 ns (order): order, hot pixel at TW 32: RECORDS is 1582 (0x62e), expected 1614 (0x64e)
    BENCH FAIL at 429300.7 ns (order): order, hot pixel at TW 32: REJECTED_HITS is 2041 (0x7f9), expected 41 (0x29)
    BENCH FAIL at 513780.7 ns (order): order, slow pixel at TW 2047: hits of the record starting at
      ToA 40536 is 58 (0x3a), expected 27 (0x1b)
    BENCH FAIL at 513780.7 ns (order): order, slow pixel at TW 2047: split flag of the record starting
      at ToA 40536 is 0 (0x0), expected 1 (0x1)

Release 1.0 put the hot pixel's 2,000 hits into clusters whose energy passed E_HIGH, so they were
rejected, and let the slow pixel's entry grow past the span bound. The reorder and energy runs
also fail on release 1.0's RTL with the new model, because the model splits their clusters of more
than 63 hits (the 1,124-hit write stall, the 100-hit cluster) and that RTL does not. The other nine
runs pass there. On the patched RTL all twelve runs pass, and the phase prints::

    order, hot pixel at TW 32: 2000 hits of pixel (45, 35) in 32 records, 31 stopped at 63 hits,
      0 at the span bound, 0 with a hit one count later
    order, hot pixel at TW 32: 6006 hits accepted, 5965 in records, 41 in rejected clusters
    order, slow pixel at TW 2047: 106 hits of pixel (90, 35) in 4 records, 0 stopped at 63 hits,
      3 at the span bound, 3 with a hit one count later
    order, slow pixel at TW 2047: 480 hits accepted, 475 in records, 5 in rejected clusters

Mutants on the patched RTL (CI's ECO function step on a clean clone at decf6ee): 28 of 30 and the
control set passed, with the same two survivors as in release 1.0 (the access address reload in
``evc_cfg_cross`` and a divider stage's coordinate without reset), and every mutant drawn in the
new logic caught. Seven hand mutants of the new logic (near without its page term or its count
term, no column-range forcing, fresh held at 0, a page bound of 8, a stale page in the stop test, no
empty cycle) were each caught by the order run, two of them only by the new phase, on the first
version of the patch, which stopped at 64 hits. Coverage 100% of lines and branches.

The seven were run again on the released patch (md5 7b91616c49ca44038520c7533b7789b1), each as a
copy of the patched source with one edit in ``evc_cluster.sv`` and the sign-off bench on it. The
unmutated copy passed all twelve runs, and all seven mutants were caught:

.. list-table::
   :header-rows: 1
   :widths: 46 30 24

   * - mutant, as written against the released guard
     - failing runs (mismatches)
     - first order-run failure
   * - near without its page term (``pages[3] | pages[2] | pages[1]``)
     - order (10)
     - slow pixel at TW 2047, a record of 28 hits for 27
   * - near without its 61-hit term, ``size_full`` kept
     - reorder (57), energy (22), order (66)
     - hot pixel at TW 32, a record of 64 hits for 63
   * - no column-range forcing (``if (stopped & ~fresh)`` held false)
     - reorder (58), energy (15), order (46)
     - hot pixel, no record starts at the stopped entry's first hit
   * - ``fresh`` held at 0
     - reorder (6), energy (12), order (51)
     - hot pixel, an unexpected record
   * - a page bound of 8 in the stop test (``pages[3]`` alone), near unchanged
     - order (10)
     - slow pixel, a record of 57 hits for 27
   * - a stale page in the stop test (the page difference read through one more register)
     - order (15)
     - slow pixel, a record of 28 hits for 27
   * - no empty cycle (``near_join`` held at 0)
     - reorder (9), energy (15), order (76)
     - hot pixel, a record of 64 hits for 63

Three of them (the page term, the page bound and the stale page) are caught only by the order run's
new slow-pixel stretch. The stale page no longer fits its first form, which read the stop from the
registers' D pins: the released stop reads their Q pins already, so the mutant reads the page
difference one cycle later still, through an added register of 4 bits an entry. Three variants
(only ``pages[1]`` taken out of near, ``size_full`` taken out as well, only the first empty cycle
kept) were caught by the same runs.

Clock arrivals after the ECO
----------------------------

The ECO kept release 1.0's tree cells, their connections and placement, yet the own clock check
read the latest ``clk_core`` arrival at the slow corner 16 ps later (2.080 to 2.096 ns, at
``u_cluster.hit_count[12][7]``). We traced it on sign-off's extraction of both layouts, which was
repeated for release 1.0 by the same method and matched sign-off's own SPEF of that layout.

The cause is the capacitance that the ECO's signal wiring adds to clock wires that did not move.
The 610 new nets and the 1,001 existing nets that the incremental route moved around its overflow
run beside and across the tree's wires. Over the 2,385 clock nets the slow-corner capacitance rose
by 253 fF (0.7% of 35,440 fF), of which 198 fF is coupling (99 fF to new nets, 97 fF to rerouted
ones) and 55 fF ground. The router also rewired 25 leaf nets of the gated core tree locally (25 um
and 29 vias in all), and with release 1.0's wiring put back on those 25 nets the clock nets still
gain 248 fF, so their own rewiring accounts for about 5 fF. The largest change is 17 fF on
``clknet_10_0__f_clk_core``, whose wires did not change. The frozen check compares the tree's
cells, drivers and placement, not its wires or parasitics, so it passed.

The arrivals follow the capacitance stage by stage. 11,550 of 11,945 register clock pins arrive
more than 1 ps later and none earlier. The largest change is +31 ps at ``u_cluster.toa_min[5][13]``,
28.5 ps of it from the signal wires and 2.5 ps from its rewired leaf net. ``clk_ro``, ``clk_tx`` and
``clk_cfg`` moved by at most 4.3 ps. The fast and typical corners were not compared. Skew stayed
within its limit (0.458 ns against 0.7 ns).

Not run
-------

The runs above left out the DRC and LVS decks and gate simulation, which ran in the two release
runs (run record "Release 1.1", both SIGNOFF PASS). The stage's incremental route was not compared
with a full route of the same netlist.
