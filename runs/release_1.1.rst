Release 1.1
===========

Release 1.1 is commit 2631068. It is release 1.0 (acaeac2) with the span and size guard of the
cluster table added as a functional ECO (run record "ECO of release 1.1") and the chip reset's
exceptions narrowed in release 1.1's own constraints (run record "Excepted endpoints"). Two runs
signed it off, each on a clean clone of the release commit, where the lock check passed, at 4 threads for
the flow:

- ``make signoff THREADS=4 SIGNOFF_JOBS=8``: release 1.0's stages from synthesis to the GDS, the
  patched copy, the ECO stage and its GDS, the synthesis of the patched copy, the whole sign-off of
  ``signoff/argun_evc_eco.toml`` in both modes at the slow, typical and fast corners, compared with
  ``runs/signoff.csv``, and the project's own checks on the ECO layout. It took 1 h 26 min 8 s, of
  which the DRC with the kit's extra rules took 4,960 s.
- ``make eco THREADS=4``, ``make eco-synth``, then ``signoff run signoff/argun_evc_eco.toml -j 6
  --release --out OUT``: the release bars, which run every check and allow nothing open. It took
  27 min 50 s, the flow and the synthesis about 5 min of it.

The second ran while the first was in its DRC, which uses one core.

Both builds gave the same routed DEFs as the working build:

==============================  ================================
layout                          routed DEF md5
==============================  ================================
release 1.0 (``make final``)    8f82caab99daf6175f62147e0851ac44
release 1.1 (``make eco``)      eefae1896dfd746718c54c1389d23573
==============================  ================================

The first is the checksum of release 1.0's signed-off DEF, so the ECO started from the released
layout.

Verdicts
--------

``make signoff``::

    PASS  lock         1 of 1 items passed, 0 s
    PASS  frozen       6 of 6 items passed, 396 s
    PASS  mutants      2 of 2 items passed, 1044 s
    PASS  rtl          7 of 7 items passed, 1114 s
    PASS  lvs          11 of 11 items passed, 1326 s
    PASS  drc          3 of 3 items passed, 4960 s
            note: density was not checked
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        8 of 8 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS argun_evc_eco: 31 passed; not applicable: rebuilt, levels, faults

``signoff run --release``::

    PASS  lock         1 of 1 items passed, 0 s
    PASS  frozen       6 of 6 items passed, 436 s
    PASS  drc          3 of 3 items passed, 1219 s
            note: the kit's extra rules were not run: this is a release of over 10,000 cells
    PASS  gatesim      24 of 24 items passed, 1231 s
    PASS  lvs          11 of 11 items passed, 1375 s
    PASS  mutants      2 of 2 items passed, 1473 s
    PASS  rtl          7 of 7 items passed, 1489 s
    PASS  goals        8 of 8 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS argun_evc_eco: 31 passed; not applicable: rebuilt, levels, faults

The pending list was empty in both.

Figures
-------

The release run's figures against the record, which a recording run of the same layout wrote
before the release commit (committed in d0bf14d), and against release 1.0:

=========================  ============  ============  ============
figure                     release 1.0   recorded      release run
=========================  ============  ============  ============
setup slack (ns)           +1.2968       +0.6449       +0.6449
hold slack (ns)            +0.0498       +0.0488       +0.0488
cells after synthesis      64,194        65,424        65,424
cell area (um2)            1,343,356     1,350,006     1,350,006
die area (um2)             7,026,870     7,026,870     7,026,870
wire length (m)            5.924         6.041         6.041
power, typical (mW)        30.153        30.174        30.174
timed endpoints            73,088        73,076        73,076
excepted endpoints         28,250        25,592        25,592
hit rate (Mhit/s)          100           100           100
event rate (Mevent/s)      62.5          62.5          62.5
=========================  ============  ============  ============

The ECO's own goals: 610 cells added (at most 700), none removed, resized or moved, 1,611 nets
rerouted (at most 1,800), ports, pins, pin order, outline, clock tree and placement unchanged. The
worst setup path is now the ECO's empty-cycle path into ``u_cluster.skid_valid`` (+0.645 ns);
recovery +1.731 / +6.500 ns and removal +0.653 / +0.198 ns at the slow and fast corners, minimum
pulse width +3.768 / +3.909 ns, worst port output ``evt_valid`` +1.625 ns.

Own checks
----------

The project's own checks after ``make signoff`` all passed on the ECO layout:

- floorplan and scan targets on the routed DEF, 83 of 83, with 57.6% utilization, signal wires on
  Metal1 to Metal5 only, and the bad input with a segment moved to TopMetal1 failing as it must;
- the four-state check on the patched RTL and on the ECO's final netlist (``XCHECK PASS`` twice);
- the scan shift through the eight chains of the ECO netlist, ``SCAN PASS: 8 chains, 2805 shift
  cycles``;
- the clock trees on sign-off's extracted SPEF of the ECO layout::

    clock     corner  sinks  srams   min ns   max ns  skew ns  insertion     skew  result
    clk_core  slow   10194     12    1.638    2.096    0.458      3.000    0.700  PASS
    clk_ro    slow    1344      0    1.506    1.688    0.182      2.700    0.700  PASS
    clk_tx    slow     156      0    0.892    0.924    0.032      2.700    0.700  PASS
    clk_cfg   slow     239      0    0.815    0.837    0.022      2.700    0.700  PASS
    clk_core  fast   10194     12    0.722    0.886    0.164      3.000    0.700  PASS

  The tree's cells and sinks are release 1.0's (frozen check, clock tree unchanged). Its arrivals
  are up to 16 ps later than release 1.0's at the slow corner (31 ps at single registers), because
  the ECO's new and rerouted signal wires add capacitance to the unchanged clock wires (run record
  "ECO of release 1.1", section "Clock arrivals after the ECO").

Hand-off views
--------------

``make check-handoff-1.1 THREADS=4`` on the release clone, after the release run, built the views
of the ECO layout in 40 s and checked them: 5 of 5 passed (LEF outline and the frozen die, GDS
outline, 229 of 229 signal pins with a GDS pin box, metal and label, no GDS pin without a LEF pin,
180 ``VDD`` and 183 ``VSS`` TopMetal1 rectangles). The views are those of release 1.0 in form, with
the SDC of release 1.1 (``argun_evc_eco.func.sdc``, ``argun_evc_eco.shift.sdc``). The worst slack of
each clock in each corner's session:

==========  ==========  ==========  ==========
clock       slow (ns)   typical     fast
==========  ==========  ==========  ==========
clk_core    +0.612      +4.272      +6.018
clk_ro      +3.143      +4.476      +5.221
clk_tx      +1.603      +2.464      +2.932
clk_cfg     +49.258     +52.444     +54.214
hold        +0.267      +0.126      +0.039
==========  ==========  ==========  ==========

Not checked
-----------

- Density: the DRC leaves it out, since fill belongs to the chip top.
- The SRAMs are black boxes in LVS and DRC. Their views are the kit's.
- The release run leaves out the kit's extra DRC rules for a block of over 10,000 cells;
  ``make signoff`` runs them.
- 26 of 38,620 compare points of the RTL equivalence rest on 20,000 random cycles rather than a
  proof, the same ``u_energy.moment_x`` and ``moment_y`` bits as in release 1.0. Equivalence holds
  ``scan_en`` at 0, and the scan outputs are left to the own scan shift check.
- Power takes its activity from a run without cell delays, so glitch power is left out.
- Crossings judge structure only, as in release 1.0.
- The hand-off views were not read back into a chip-level timing run, since there is no chip top
  here.
