Release 1.3
===========

Release 1.3 is release 1.2 with 54 groups of spare cells in the free sites of its routed database,
so that a later fix can be made in the metal and via masks alone (specification, section "Spare
cells"). RTL, function, pins, outline, placement and clock tree are release 1.2's. The stage
``flow/spare.tcl`` (``make spare``) reads release 1.2's final database, places the groups from the
table that ``flow/spare_plan.py`` derives from release 1.2's routed DEF, routes the tie nets and
renews the fill, in 9 s at 4 threads. Its sign-off configuration is ``signoff/argun_evc_spare.toml``.

Sign-off runs
-------------

Both runs are on clean clones of the release commit d1e0a0d, beside the checkout, with ``build/``
linked to a cache folder, and both rebuilt the routed DEFs of releases 1.0 to 1.2 unchanged
(8f82caab99daf6175f62147e0851ac44, eefae1896dfd746718c54c1389d23573,
775f6f0c36dd0c167b12c4e17463015f) and release 1.3's f7dca6e038e82b23e9b7cc82f7a67846, the working
build's.

- ``make signoff THREADS=4 SIGNOFF_JOBS=8`` (release 1.3 is the default): builds releases 1.0 to
  1.3, runs the whole sign-off of ``signoff/argun_evc_spare.toml`` with the kit's extra DRC rules,
  then the own checks on release 1.3's layout. Exit 0 in 5,061 s (1 h 24 min), of which the DRC
  took 4,777 s::

      PASS  frozen       7 of 7 items passed, 390 s
              note: clock_tree: frozen.except allows 108 changes
      PASS  lvs          11 of 11 items passed, 1238 s
      PASS  mutants      2 of 2 items passed, 1424 s
      PASS  drc          3 of 3 items passed, 4777 s
      PASS  goals        9 of 9 items passed, 0 s
      PASS  record       17 of 17 items passed, 0 s
      SIGNOFF PASS argun_evc_spare: 31 passed; not applicable: rebuilt, levels, faults

  The goals: 1,350 cells added (at most 1,350), none removed, moved or resized, 661 nets rerouted
  (at most 1,000), power 15.055 mW (at most 21.0), throughput 100 Mhit/s and 62.5 Mevent/s, die
  7,026,870 um2. The own checks that followed all passed (section "Own checks").

- ``make spare THREADS=4``, then ``signoff run signoff/argun_evc_spare.toml -j 8 --release`` with
  its own ``--out``, on a second clean clone: **SIGNOFF PASS**, nothing open, 1,599 s (27 min)
  including the four releases' flows. Its DRC ran without the kit's extra rules, as the release
  run does for a design of over 10,000 cells; ``make signoff`` above ran them::

      PASS  drc          3 of 3 items passed, 1160 s
              note: the kit's extra rules were not run: this is a release of over 10,000 cells
      PASS  lvs          11 of 11 items passed, 1180 s
      SIGNOFF PASS argun_evc_spare: 31 passed; not applicable: rebuilt, levels, faults

  ``make check-handoff-1.3 THREADS=4`` followed on the same clone (section "Own checks").

CI (``.ci/run`` with an empty ``HOME`` on a clean clone of 6d5840d, nothing else running): 11 passed,
0 failed, 562 s (9 min 22 s), against 18 min 31 s for release 1.2's CI. Release 1.3's
configuration ran lock, design, bench, coverage and mutants (468 s); releases 1.0 to 1.2, whose
RTL matches the checksums they were signed off with, ran their lock checks (2 s).

Plan against build
------------------

Figures of the build, from the stage's log, sign-off's frozen and goals checks and the own reach
check, on the working build of commit d1e0a0d, whose routed DEF is the one that the release runs
rebuilt.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - item
     - plan
     - build
   * - groups
     - 54 (24 by density, 30 for reach)
     - 54
   * - cells a group
     - 19 spares of 15 kinds and 6 ``sg13g2_tielo``
     - 19 and 6 in every group (reach check, kinds)
   * - cells added
     - at most 1,350
     - 1,350: 108 flip-flops (54 ``sg13g2_dfrbpq_1``, 54 ``sg13g2_sdfrbpq_1``), 918 gates, 324 tie cells
   * - cell area added
     - 17,343 um2
     - 17,342 um2 (1,416,883 to 1,434,225 um2), utilization 58.56% to 58.82%
   * - cells removed, moved, resized
     - 0
     - 0, 0, 0
   * - nets rerouted
     - at most 1,000
     - 661: the 324 new tie nets and 337 nets whose wires the router moved around the new cells
   * - leakage, typical corner
     - small
     - 25.49 to 25.68 uW (+0.19 uW)
   * - reach of every kind, worst register of any unit
     - 300 um
     - 289.0 um (``u_cluster``, ``sdff``)
   * - spare flip-flop with clock leaf and reset, worst register
     - 300 um
     - 278.0 um (``u_event_fifo``, ``clk_tx``)

Reach by unit, from ``make check-spare-reach``: the farthest register from its nearest spare of
the unit's worst kind, and the median register's distance for that kind.

==================== ========= ========== ========= =========
unit                 registers worst kind worst um  median um
==================== ========= ========== ========= =========
g_hit[0] hit FIFO    391       buf        203.8     103.6
g_hit[1] hit FIFO    391       dff        261.2     124.2
g_hit[2] hit FIFO    391       nor3       160.6     85.9
g_hit[3] hit FIFO    391       xor2       264.6     126.5
u_calib              811       a21oi      266.3     108.1
u_cfg_cross          379       buf        248.3     140.1
u_classify           1067      a21oi      267.3     147.6
u_clock_reset        32        dff        206.8     157.2
u_cluster            3269      sdff       289.0     144.7
u_energy             1338      and2       244.3     106.6
u_event_fifo         608       or2        230.5     101.9
u_merge              43        inv        222.7     172.1
u_reorder            2516      inv        276.5     116.8
u_ring               235       xor2       214.2     104.8
u_tx                 71        nand3      150.1     59.8
==================== ========= ========== ========= =========

Eligible clock leaves for a spare flip-flop (fewer than 8 sinks, behind no register clock gate):
876 on ``clk_core`` behind the root gate, 18 on ``clk_ro``, 22 on ``clk_tx`` and 36 on ``clk_cfg``.
Of ``clk_ro``'s 472 leaves, 453 are behind the hit FIFOs' word gates, so a new ``clk_ro`` bit in
``g_hit[1]`` takes a leaf 272 um away at worst.

The layout picture ``doc/layout_spare.png`` (``make picture-spare``) marks the 1,350 spare and tie
cells in red, in 54 groups spread over the channel between the macro rows.

Timing against release 1.2
--------------------------

Sign-off's slack items, release 1.2's release run against release 1.3's recorded run (ns). The
spares' inputs are tied and their outputs open, so no path passes a spare. The few ps come from
the coupling of the tie wires and of the wires that the router moved.

========================= ============ ============ ======== ========
item                      1.2 slow     1.3 slow     1.2 fast 1.3 fast
========================= ============ ============ ======== ========
setup, func               +0.764       +0.762       +3.283   +3.283
hold, func                +0.128       +0.130       +0.044   +0.044
recovery, func            +2.496       +2.494       +6.026   +6.026
removal, func             +0.680       +0.680       +0.239   +0.239
output setup, func        +1.225       +1.225       +2.738   +2.738
output hold, func         +0.730       +0.731       +0.254   +0.254
pulse width, func         +3.746       +3.746       +3.904   +3.904
setup, shift              +22.376      +22.376      +26.365  +26.365
hold, shift               +0.129       +0.130       +0.044   +0.044
========================= ============ ============ ======== ========

The worst setup path is still the cluster table's update (``u_cluster.column_high[4]`` to
``u_cluster.toa_high[0]``), the worst hold path an SRAM input (``u_cfg_cross.access_data[16]`` to
``u_cal0`` ``A_DIN[16]``). Gate enables, from ``runs/gate_slack.py`` on sign-off's timing output
(func): setup +1.718 ns slow (``u_reorder.g_page[95]`` link gate, 2 ps less than release 1.2),
hold +0.519 ns fast (``g_hit[3]`` read head gate, unchanged). Electrical: worst slew 2.394 ns
against 2.507, worst capacitance 276.8 fF against 300, fanout 8 against 8 at one pin, as in
release 1.2.

Clocks
------

Own clock-tree check on sign-off's extracted SPEF (slow corner, insertion min to max and skew):

========= ====================== ====================== =========
clock     release 1.2            release 1.3            limit
========= ====================== ====================== =========
clk_core  2.160 to 2.638, 0.478  2.161 to 2.639, 0.479  3.0, 0.7
clk_ro    1.800 to 2.062, 0.262  1.800 to 2.064, 0.264  2.7, 0.7
clk_tx    1.205 to 1.262, 0.057  1.205 to 1.262, 0.057  2.7, 0.7
clk_cfg   0.721 to 0.751, 0.030  0.721 to 0.751, 0.030  2.7, 0.7
========= ====================== ====================== =========

At the fast corner ``clk_core`` reads 0.896 to 1.119 ns (0.223 ns of skew). The clock tree keeps its
cells, places and sinks (frozen check), and the clock wires move by at most 2 ps through the
coupling of new wires beside them.

Power
-----

Sign-off's power check on the workload at the typical corner: 15.053 to 15.055 mW, against the
goal of at most 21.0 mW. Leakage rose from 25.49 to 25.68 uW with the 1,350 spare and tie cells.
Clock network 5.059 to 5.061 mW, registers 8.354 to 8.355 mW. The spares do not switch, because
every input is tied and every flip-flop's clock is held low. Static drop 0.06% on each rail, as
before.

Own checks
----------

In ``make signoff`` on the clean clone, with the same lines as on the working build: floorplan and scan targets 84 of 84 (utilization 58.8%, 108 spare
flip-flops off the chains with clock, clear and scan inputs tied low), four-state check on the RTL
and the final netlist, scan shift through the eight chains of the final netlist (2,805 cycles, the
108 spare flip-flops in no chain), clock trees 0 of 4 missed at either corner, spare reach 36 of 36
items, and the bad inputs (a wire on TopMetal1, every spare xor2 moved to the west end) failed as
they must. ``make check-handoff-1.3``, on the release run's clone and on the working build, passed 5 of 5 view checks, and the LEF abstract equals release
1.2's in outline, 229 signal pins and both supply pins. Worst slack of each corner's views
session, setup and hold: slow +0.713 / +0.101 ns, typical +2.200 / +0.039 ns, fast +2.757 /
+0.009 ns.

What failed on the way
----------------------

- The first plan placed 42 groups with every register within 300 um of a group centre. Measured
  on the layout, 16 reach items missed by up to 36 um (``u_reorder``, ``sdff``, 335.5 um), because
  legalization spreads a group's cells over up to 75 um. The centres are now planned within 260
  um, which gave 54 groups.
- The hit FIFOs' placement regions kept the spares of groups planned under them out, and one
  flip-flop landed 244 um from its centre. A group whose centre lies in a region now joins it.
- With all spares legalized together, the wide flip-flops found no free run near the centre and
  moved up to 87 um. They are now legalized first.
- The frozen check failed on the clock tree for the added flip-flops, whose clocks are tied low
  and join no tree. They are excepted by name with that reason.
- The review found that the reach check judged one flip-flop per unit and domain, and that the
  plan's discard fix and readable status bit did not hold as written (design review S1 to S7).

Not run
-------

No fix was made with the spares; the fixes of the plan were worked through on the netlist by the
review, not built or signed off. No ATPG was run. The hand-off views were not read into a
chip-level timing run.
