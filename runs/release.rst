Release 1.0
===========

Release 1.0 is commit acaeac2. Its design, constraints and flow are those of the recording
sign-off at a31cfd2 (run record "Ports closed under reset"), with the bench case that pulses the
core soft reset while ``clk_core`` is stopped added. The routed DEF has the same checksum in the
recording build and in both release builds. Two runs signed it off, each on a clean clone of the release commit at 4 threads for
the flow:

- ``make signoff THREADS=4 SIGNOFF_JOBS=8``: every stage from synthesis to the GDS, the whole
  sign-off in both modes at the slow, typical and fast corners, compared with
  ``runs/signoff.csv``, and the project's own checks after it. It took 1 h 20 min 32 s, of
  which the DRC with the kit's extra rules took 4,710 s.
- ``make final THREADS=4``, then ``signoff run signoff/argun_evc.toml -j 6 --release --out
  OUT``: the release bars, which run every check and allow nothing open. It took 25 min 8 s,
  the flow about 2 min of it.

The two ran side by side on the 15 cores.

Verdicts
--------

``make signoff``::

    PASS  rtl          7 of 7 items passed, 990 s
    PASS  mutants      2 of 2 items passed, 1031 s
    PASS  lvs          11 of 11 items passed, 1055 s
    PASS  drc          3 of 3 items passed, 4710 s
            note: density was not checked
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        3 of 3 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS argun_evc: 30 passed; not applicable: frozen, rebuilt, levels, faults

``signoff run --release``::

    PASS  routing      6 of 6 items passed, 1104 s
    PASS  drc          3 of 3 items passed, 1127 s
            note: the kit's extra rules were not run: this is a release of over 10,000 cells
    PASS  lvs          11 of 11 items passed, 1145 s
    PASS  gatesim      24 of 24 items passed, 1152 s
    PASS  power        6 of 6 items passed, 1172 s
    PASS  ir           2 of 2 items passed, 1332 s
    PASS  mutants      2 of 2 items passed, 1381 s
    PASS  rtl          7 of 7 items passed, 1396 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        3 of 3 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS argun_evc: 30 passed; not applicable: frozen, rebuilt, levels, faults

The pending list was empty in both.

Figures against the record
--------------------------

In both runs the record check compared the main figures with ``runs/signoff.csv``, which the
recording run at a31cfd2 wrote, and passed 17 of 17 items. The release run's figures:

=========================  ============  ============  ==========
figure                     recorded      release run   allowed
=========================  ============  ============  ==========
setup slack (ns)           +1.2968       +1.2968       0.2
hold slack (ns)            +0.0498       +0.0498       0.2
cells after synthesis      64,194        64,194        1,280
cell area (um2)            1,343,356     1,343,356     26,900
die area (um2)             7,026,870     7,026,870     141,000
wire length (m)            5.924         5.924         0.118
power, typical (mW)        30.153        30.153        0.603
timed endpoints            73,088        73,088        1,460
excepted endpoints         28,250        28,250        0.02
hit rate (Mhit/s)          100           100           2
event rate (Mevent/s)      62.5          62.5          1.25
=========================  ============  ============  ==========

The figures are equal, as they should be, since the flow repeats exactly at a fixed thread count
and both runs read the same layout.

Own checks
----------

The project's own checks after ``make signoff`` all passed:

- floorplan and scan targets, 83 of 83, with 56.1% utilization at the floorplan and 57.1% placed;
- the four-state check on the RTL and on the synthesized netlist (``XCHECK PASS`` twice);
- the scan shift through the eight chains of the routed netlist, ``SCAN PASS: 8 chains, 2805
  shift cycles``;
- the clock trees on sign-off's extracted SPEF::

    clk_core  slow   10194     12    1.632    2.080    0.448      3.000    0.700  PASS
    clk_ro    slow    1344      0    1.504    1.687    0.183      2.700    0.700  PASS
    clk_tx    slow     156      0    0.892    0.924    0.032      2.700    0.700  PASS
    clk_cfg   slow     239      0    0.815    0.837    0.022      2.700    0.700  PASS
    clk_core  fast   10194     12    0.719    0.879    0.160      3.000    0.700  PASS

The hand-off views were built from the same layout, and their own check passed (run record
"Hand-off views").

Not checked
-----------

- Density: the DRC leaves it out, since fill belongs to the chip top.
- The SRAMs are black boxes in LVS and DRC. Their views are the kit's.
- The release run does not run the kit's extra DRC rules, which it leaves out for a block of over
  10,000 cells. ``make signoff`` runs them, and they found nothing.
- 26 of 38,620 compare points of the RTL equivalence rest on 20,000 random cycles rather than a
  proof (``u_energy.moment_x`` and ``moment_y`` bits). Equivalence holds ``scan_en`` at 0, and the
  scan outputs are left to the own scan shift check.
- Power takes its activity from a run without cell delays, so glitch power is left out.
- Crossings judge structure only. Gray coding, pulse widths and data stability are left to the
  bench, and reconvergence and reset-domain crossings are not judged by it.
- Flat timing across a hierarchy has nothing to judge in a flat block.
- The hand-off views were not read back into a chip-level timing run, since there is no chip top
  here.
