Release 2.0
===========

Release 2.0 is release 1.4's function, patched RTL, model and testbench, laid out anew in a die of
the same width and 1,247.40 um high in place of 1,534.68 um, with every pin on release 1.4's edge,
in its order and at its offset along the edge. At the chip top only the south edge moves, and the
die is 18.7% smaller. It is a new set of masks. The flow is release 1.4's, with the outline and the
settings of the section COMPACT OUTLINE of the flow settings selected by ``OUTLINE=compact``
(specification, "Release 2.0 floorplan"). ``make compact`` builds it from synthesis to the GDS in
about 5 minutes on 4 threads, with 51 spare groups placed by ``flow/spare.tcl`` and the table
``flow/spare_groups_compact.tcl``. Its sign-off configuration is ``signoff/argun_evc_compact.toml``,
with release 1.2's constraints and release 1.4's ports and pin order frozen.

Sign-off runs
-------------

``make signoff`` ran on a clean clone of commit 6bbae03 and the release run on a second clean clone
of commit d951675, the release commit, which adds the recorded row of ``runs/signoff.csv``, the final
pictures, the mask list's relative paths, tool notes and CI's job count to it and no flow input. Both are beside the checkout, with ``build/``
linked to a cache folder, and both rebuilt the routed DEFs of releases 1.0 to 1.4 unchanged
(8f82caab99daf6175f62147e0851ac44, eefae1896dfd746718c54c1389d23573,
775f6f0c36dd0c167b12c4e17463015f, f7dca6e038e82b23e9b7cc82f7a67846,
510b587b832e622a2a8bb0aefacde409) and release 2.0's af2d3aec74479e13ab20a1c50144d69d, the working
build's.

- ``make signoff THREADS=4 SIGNOFF_JOBS=8`` (release 2.0 is the default): builds releases 1.0 to
  1.4 and release 2.0, runs the whole sign-off of ``signoff/argun_evc_compact.toml`` with the kit's
  extra DRC rules, then the own checks on release 2.0's layout. 9,733 s (2 h 42 min), of which the
  DRC took 8,628 s. Every check passed but ``record``, which failed because
  ``runs/signoff.csv`` had no row for the configuration yet::

      PASS  frozen       2 of 2 items passed, 848 s
      PASS  lvs          11 of 11 items passed, 2776 s
      PASS  mutants      2 of 2 items passed, 3233 s
      PASS  drc          3 of 3 items passed, 8628 s
      PASS  goals        8 of 8 items passed, 0 s
      ERROR record       0 of 1 items passed, 0 s
              error run: runs/signoff.csv has no row for argun_evc_compact: run once with --record, and commit it
      SIGNOFF FAIL argun_evc_compact (not signed off): 30 passed; failed: record; not applicable: rebuilt, levels, faults

  The own checks all passed: floorplan 86 of 86, four-state on the RTL and the final netlist, scan
  shift through 8 chains (2,805 shift cycles, the 102 spare flip-flops in none), clock trees 0 of 4
  missed at both corners, spare reach 36 of 36 with 51 groups, pin places 229 of 229, and each bad
  input (a wire on TopMetal1, every second row dropped, the spare xor2 cells moved west, one pin
  moved by a track) failed as it should.

  The recording run that the ``record`` check compares with was then made on the working build
  (``--only bench,size,placement,exceptions,constrained,slack,power,routing --record``, SIGNOFF PARTIAL with 8 checks passed, 10 min at 14 jobs, commit d951675),
  and ``runs/signoff.csv`` holds its 15 figures.

- ``make compact THREADS=4``, then ``signoff run signoff/argun_evc_compact.toml -j 8 --release``
  with its own ``--out``, on the second clean clone: **SIGNOFF PASS**, nothing open, 2,517 s
  (42 min) with the up-to-date build check. Its DRC ran without the kit's extra rules, as the
  release run does for a design of over 10,000 cells; ``make signoff`` above ran them::

      PASS  drc          3 of 3 items passed, 2024 s
              note: the kit's extra rules were not run: this is a release of over 10,000 cells
      PASS  lvs          11 of 11 items passed, 2034 s
      PASS  mutants      2 of 2 items passed, 2472 s
      PASS  goals        8 of 8 items passed, 0 s
      PASS  record       17 of 17 items passed, 0 s
      SIGNOFF PASS argun_evc_compact: 31 passed; not applicable: rebuilt, levels, faults

  Its figures equal the working build's: setup +1.2521 ns, hold +0.063619 ns, power 14.629 mW,
  die 5,711,495 um2, wire 6.1493 m, 65,385 synthesized cells, 73,766 timed endpoints.

Check ``make check-handoff-1.4`` on a clean clone of commit 87679b6 (item N2 of release 1.4's
review): 5 of 5 view checks passed and release 1.4's LEF equals release 1.3's in outline and every
signal pin (``PASS pins: 229 signal pins and 2 supply pins equal``), 15 min 34 s with the build.
``make check-handoff-2.0`` on the working build with the release layout (DEF af2d3aec...), 4 min 38 s: 5 of 5 view checks on release 2.0's views with its
outline (``PASS LEF outline: SIZE 4578.72 by 1247.40 um``), its LEF against release 1.4's in every
pin's edge, order, offset and shape (``pin places: 229 pins equal on 2 edges``), and the LEF with one
pin moved failing.

Height
------

The specification, "Release 2.0 floorplan", derives the height. The channel between the macro rows
gives up 287.28 um, the most rows within 1,250 um (326) are kept, and the rows outside the
placement regions then carry their cells at 0.63. The own floorplan check on the release layout::

    PASS core 4558.6 x 1232.3 um, ratio 3.699
    PASS utilization 71.8%
    PASS standard-cell density 49.2% of 2.836 mm2 of rows
    PASS standard-cell density outside the regions 63.3% of 1.963 mm2 of rows (regions 0.872 mm2 of rows, 0.151 mm2 of cells)

Trials
------

Every trial ran from release 1.4's synthesized RTL on 4 threads, each in under 4 minutes to the
routed database. The flow's own figures (slack after detailed routing with the flow's extraction at
the slow corner, hold at the fast corner, gcell edges over the global router's adjusted capacity):

========  ========  =========  =========  ===========  ==========  ========================================
trial     die (um)  setup ns   hold ns    GR edges     DRT viol.   change against the trial before
========  ========  =========  =========  ===========  ==========  ========================================
A         1,247.40  +0.867     +0.072     1,201        0           release 1.4's settings
B         1,247.40  +1.020     +0.101     1,289        0           clock leaves of 200 um
C         1,122.66  +1.019     +0.092     903          0           B at 293 rows (route scripts of 1.4)
D         1,247.40  +1.275     +0.079     2,636        0           setup repair only below the margin,
                                                                   SRAM-only hold margin
E         1,247.40  stopped    stopped    8,877        7,195       regions cut to the gaps, leaves of 7,
                                                                   setup margin 0.4 ns
F         1,247.40  +1.271     +0.027     448          0           E's leaves and margin, regions as in
                                                                   1.4, placement target 0.66
G         1,149.12  +1.279     +0.047     1,388        0           F at 300 rows
========  ========  =========  =========  ===========  ==========  ========================================

Trial D went to a quick sign-off (slack and electrical, SIGNOFF PARTIAL: setup +1.147 ns, hold
+0.092 ns) and to the plan's review (design review, "Release 2.0 outline"). The review found that
its leaves of up to 8 registers left the spares no clock pins (C1) and that the placement regions
keep 0.872 mm2 of rows to their own units, so the rest of the channel stood at 0.63 against the
placer's target of 0.62 (C2). Cells then spilled into the 105 um gaps of the south row, where 486
of D's 2,636 overflowing edges lay.

Trial E cut the regions to the gaps to give their rows back. The hit FIFOs' 40-bit data paths then
crowded the north gaps (2,425 gcell edges six or more tracks over), and detailed routing did not
converge (11,239, 5,673, 5,012, 3,064, 7,195 violations), so it was stopped. Trial F keeps the
regions and raises the placement target to 0.66 above the channel's 0.63: the spill stopped, and
global routing reported 448 edges, fewer than release 1.2's 689. Trial G shows that the router also
takes the channel at 0.81 (a die of 1,149.12 um) with F's settings.

The congestion maps (``make picture-congestion``) show each gcell edge over the adjusted capacity,
yellow for one or two tracks, orange for three to five, red for more:

.. image:: ../doc/congestion_compact.png

.. image:: ../doc/congestion_lp.png

The first is release 2.0's (417 edges: 324, 84 and 9), the second release 1.2's, whose layout
releases 1.3 and 1.4 keep (539 edges: 360, 161 and 18).

Cells that the flow adds
------------------------

``runs/cell_kinds.py`` counts every cell of a routed DEF under the step that made it, from the
instance names that each step gives and the synthesized netlist. Release 1.4 against release 2.0,
each against its own synthesis (64,996 and 65,395 cells):

==================================  ===============  ===============  ==========================================
kind                                1.4 cells, um2   2.0 cells, um2   cause (reports)
==================================  ===============  ===============  ==========================================
synthesis cells kept                59,926  1.206e6  59,155  1.198e6  scan swap of 11,937 flops (+0.17 mm2)
timing-driven placement buffers     13,088   96,493  11,027   77,509  placement's own sizing and buffering for
                                                                      the clock and for slew, load and fanout
timing repair after the tree        0             0  2,362    18,460  repair_timing for one endpoint below the
                                                                      margin, which sizes the whole design
clock tree buffers                  4,754    67,468  2,882    49,745  leaves of 3.3 registers (1.4), up to 7 (2.0)
design repair: fanout               2,410    18,759  1,409    10,678  kit's fanout limit of 8 (scan_en, resets)
design repair: slew, capacitance    444       6,860  303      3,279   slew and capacitance limits
tie cells                           2,203    15,988  2,203    15,988  one per tied SRAM pin (BIST, masks)
hold buffers                        361       3,222  320      2,811   SRAM inputs 137 / 241, others 224 / 79
port buffers                        223       1,726  222      1,700   one per input and output port
antenna diodes                      62          337  65         354   antenna repair after global routing
spare cells                         1,350    17,342  1,275    16,379  54 and 51 groups of 25 cells with ties
standard cells, fill excluded       84,821  1.434e6  81,223  1.395e6
==================================  ===============  ===============  ==========================================

Release 1.4's timing repair after the tree added no cells of its own name, since release 1.2's
route stage ran it with no failing path and its 1,202 buffers took the fanout and slew names.
Standard-cell area falls by 39,700 um2 (2.8%), most of it from the clock tree (17,700 um2) and the
design repair's fanout and slew buffers (11,800 um2). Tie cells, the ``scan_en`` and reset fanout
trees, port buffers and the hold buffers on SRAM inputs stay, for the reasons given in the
specification. The SRAM hold buffers rose with the new tree: its SRAM clock pins arrive with the
registers around them, not ahead of them as planned in release 1.0, and moving them earlier was not
tried.

Layout against release 1.4
--------------------------

Release 1.4's figures are those of its run record and of a sign-off run of its configuration with
``--only slack,routing,ir`` on the rebuilt layout (DEF 510b587b...), release 2.0's those of the
release run.

=========================================  ==================  ==================
figure                                     release 1.4         release 2.0
=========================================  ==================  ==================
die, um                                    4,578.72 x 1,534.68 4,578.72 x 1,247.40
die area, um2                              7,026,870           5,711,495
core area, um2                             6,927,010           5,617,422
utilization, cells and macros over core    58.8%               71.8%
standard-cell density, all rows            34.6%               49.2%
standard-cell density outside the regions  not measured        63.3%
standard cells (fill excluded)             84,821              81,223
standard-cell area, um2                    1,434,225           1,394,561
signal wire length, m                      6.275               6.149
vias                                       701,237             696,675
global-route gcell edges over capacity     689 (release 1.2)   448
router violations                          0                   0
workload power, typical, mW                15.089              14.629
static IR drop, VDD / VSS                  0.057% / 0.037%     0.020% / 0.022%
=========================================  ==================  ==================

Sign-off's slack items by mode, check and corner (ns; at least 0). Release 2.0's worst setup path
at the slow corner runs from the cluster table's ``entry_waiting[0]`` to the classifier's
``taken[11]``, 1.252 ns, and release 1.4's, the cluster table's update, now has more. The worst hold
is an SRAM data input at the fast corner in both (``u_cal5/A_DIN[62]`` in release 2.0).

=============  ======  ======  ======  ======  ======  ======
func           1.4     2.0     1.4     2.0     1.4     2.0
check          slow    slow    typical typical fast    fast
=============  ======  ======  ======  ======  ======  ======
setup          +0.762  +1.252  +2.732  +3.009  +3.278  +3.430
hold           +0.130  +0.308  +0.074  +0.147  +0.044  +0.064
recovery       +2.491  +2.605  +5.061  +5.373  +6.026  +6.515
removal        +0.680  +0.448  +0.397  +0.233  +0.239  +0.148
output setup   +1.240  +2.363  +2.223  +2.930  +2.742  +3.209
output hold    +0.716  +0.633  +0.411  +0.364  +0.251  +0.217
pulse width    +3.746  +3.750  +3.837  +3.838  +3.896  +3.901
=============  ======  ======  ======  ======  ======  ======

=============  ======  ======  ======  ======  ======  ======
shift          1.4     2.0     1.4     2.0     1.4     2.0
check          slow    slow    typical typical fast    fast
=============  ======  ======  ======  ======  ======  ======
setup          +22.38  +21.79  +24.92  +24.63  +26.37  +26.22
hold           +0.130  +0.308  +0.074  +0.147  +0.044  +0.064
recovery       +30.54  +32.36  +34.15  +35.33  +36.17  +37.05
output setup   +25.79  +25.97  +27.06  +27.14  +27.72  +27.80
output hold    +0.717  +0.633  +0.411  +0.364  +0.251  +0.217
pulse width    +19.48  +19.42  +19.73  +19.69  +19.84  +19.80
=============  ======  ======  ======  ======  ======  ======

Removal and output hold are the checks that lost slack at every corner, removal by up to 0.23 ns at
the slow corner on the path from ``core_reset_request`` to ``u_core_reset.stage1``, which keeps
0.148 ns at the fast corner. Its cause was not examined.

Clocks
------

Own clock-tree check on sign-off's extracted SPEF, from ``make signoff`` (insertion min to max and
skew, ns):

========= ========================== ========================== =========
clock     release 1.4, slow          release 2.0, slow          limit
========= ========================== ========================== =========
clk_core  2.161 to 2.639, 0.479      2.403 to 2.825, 0.422      3.0, 0.7
clk_ro    1.800 to 2.064, 0.264      1.738 to 1.921, 0.184      2.7, 0.7
clk_tx    1.207 to 1.262, 0.054      1.223 to 1.248, 0.025      2.7, 0.7
clk_cfg   0.721 to 0.751, 0.030      0.665 to 0.685, 0.020      2.7, 0.7
========= ========================== ========================== =========

At the fast corner release 2.0 reads 0.994 to 1.179 ns on ``clk_core``, 0.743 to 0.845 on
``clk_ro``, 0.531 to 0.552 on ``clk_tx`` and 0.291 to 0.298 on ``clk_cfg``. ``clk_core`` reaches its
registers 0.19 to 0.24 ns later than in release 1.4, with leaves of up to 7 registers and 200 um in
place of 60 um, and keeps 0.175 ns to its 3.0 ns insertion limit. The chip top sets its balance
again (integration notes). Sign-off's clock check passed 28 of 28 items, with port skews of at most
0.110 ns.

What failed or went unchecked
-----------------------------

- ``make signoff`` failed on ``record`` alone, for want of the recorded row, which the release run
  then checks.
- Trial E's detailed routing was stopped after five passes, and trial C ran the tree and route
  scripts before the repair changes.
- CI (``.ci/run``) on a clean clone of 87679b6 passed 10 of 10 steps in 27 min 21 s beside the
  sign-off's DRC, 20 min 18 s of it in the function checks at 8 jobs. With every core but one for
  those (commit 450b6e7) they took 12 min 54 s, and ``.ci/run`` on a clean clone of e24244d with an empty HOME
  passed 10 of 10 in 22 min 15 s (function checks 859 s, partly beside a hand-off build), above the 14
  minutes asked for. The mutant runs repeat the bench, which now takes 56 s against the 40 s that
  keeps them fast.
- The SRAM clock pins arrive with the registers, not ahead of them, and 241 hold buffers stand on
  SRAM inputs. Moving the SRAM clocks earlier was not tried.
- The cause of the 0.23 ns lost on removal at ``u_core_reset.stage1`` was not examined.
- The spare plan needed one group placed by hand. The reach check, not the plan, covers the clock
  leaves.
- Release 2.0's views were not read into a chip-level timing run, and no ATPG was run.

Whole sign-off after recording
------------------------------

``make signoff RELEASE=2.0 THREADS=4 SIGNOFF_JOBS=8`` ran again on a clean clone of commit d5421a6,
whose flow inputs are those of the release and which holds the recorded row. It rebuilt releases
1.0 to 1.4 and 2.0 to the released DEFs (2.0: af2d3aec74479e13ab20a1c50144d69d), ran the whole
sign-off with the kit's extra DRC rules and then the own checks, which all passed (clock check
0.422 ns of ``clk_core`` skew and 2.825 ns of insertion at the slow corner, pins 229 of 229, spare
reach, scan shift, four-state, floorplan, with every bad input failing). It took about 3 h, the DRC
9,855 s of it, beside other work on the machine::

    PASS  lvs          11 of 11 items passed, 2921 s
    PASS  mutants      2 of 2 items passed, 3632 s
    PASS  drc          3 of 3 items passed, 9855 s
    PASS  goals        8 of 8 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS argun_evc_compact: 31 passed; not applicable: rebuilt, levels, faults

The cause of the removal loss at ``u_core_reset.stage1`` was read in release 3.0's work (run record
"Release 3.0", section "Trials").
