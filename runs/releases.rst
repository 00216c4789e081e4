Release history
===============

Argun-EVC has had ten releases, and all ten stay buildable from the current checkout. Each
release builds on the one before it, so a later build rebuilds the earlier layouts first. Every
stage runs again only when the content of its inputs changes, and the ten routed DEFs come out
the same at the same thread count (``THREADS=4`` in every run below). ``build/`` may be a link to
a folder outside the checkout. The full verdicts and figures of each release are in its own run
record. This record keeps what each release changed, how it is rebuilt and how it was signed off.

.. list-table::
   :header-rows: 1
   :widths: 8 10 26 30 10 16

   * - release
     - commit
     - change
     - routed DEF md5
     - build
     - sign-off
   * - 1.0
     - acaeac2
     - first release
     - 8f82caab99daf6175f62147e0851ac44
     - ``make final``
     - PASS, 1 h 20 min, release run 25 min
   * - 1.1
     - 2631068
     - cluster table's span and size guard, as a functional ECO
     - eefae1896dfd746718c54c1389d23573
     - ``make eco``
     - PASS, 1 h 26 min, release run 28 min
   * - 1.2
     - 890dd90
     - 333 register clock gates, every layout stage anew
     - 775f6f0c36dd0c167b12c4e17463015f
     - ``make lp``
     - PASS, 1 h 27 min, release run 33 min
   * - 1.3
     - d1e0a0d
     - 54 groups of spare cells in release 1.2's layout
     - f7dca6e038e82b23e9b7cc82f7a67846
     - ``make spare``
     - PASS, 1 h 24 min, release run 27 min
   * - 1.4
     - ab28e3e
     - window guard and tx discard copy, in metal alone on release 1.3
     - 510b587b832e622a2a8bb0aefacde409
     - ``make metal``
     - PASS, 1 h 42 min, release run 42 min
   * - 2.0
     - d951675
     - release 1.4 laid out anew in a die 1,247.40 um high
     - af2d3aec74479e13ab20a1c50144d69d
     - ``make compact``
     - all but record passed, 2 h 42 min; release run PASS, 42 min
   * - 3.0
     - d403008
     - release 2.0's function at 125 MHz in release 2.0's die and pins
     - 3561cc9fafacfdadaecd146e7c0a5b58
     - ``make fast``
     - PASS, 2 h 20 min, own spare reach missed; release run PASS, 41 min
   * - 3.2
     - 5979670
     - cluster table with pixel slots and merges, repair ECO on the routed layout
     - ae51934e870a7382544dbec570cb4de8
     - ``make fast32``
     - PASS, 2 h 56 min, own clock check missed; release run PASS, 75 min
   * - 3.3
     - 75b7afa
     - merges of two entries in the hit's cycle, layout anew with an open-region clock tree
     - 51599f7525e2ac16cb85fd2ead012554
     - ``make fast33``
     - PASS, 2 h 42 min, own clock skew and spare reach missed; release run not run
   * - 3.4
     - 4462dbb (flow inputs)
     - merges of any number of entries in the hit's cycle, parts added later; layout anew
     - d686d94cd7aa77c729285b4e4bcca6a4
     - ``make fast34``
     - not yet run: every check but the DRC passed in parts on the working build

The sign-off column gives the time of ``make signoff`` on a clean clone of the release commit and
of the release run (``signoff run --release``) on a second one.

Release 1.0
-----------

Release 1.0 is commit acaeac2. The outline was frozen at RTL freeze and is held by the flow's
configuration, and every later release keeps it.

- ``make final THREADS=4`` builds every stage from synthesis to the routed database and the GDS
  in about 2 min, from the release's unchanged RTL, constraints and scripts. The routed DEF is
  8f82caab99daf6175f62147e0851ac44.
- ``make signoff RELEASE=1.0 THREADS=4 SIGNOFF_JOBS=8`` adds release 1.0's whole sign-off and the
  project's own checks. It gave **SIGNOFF PASS** in 1 h 20 min (run record "Release 1.0").
- ``signoff run signoff/argun_evc.toml --release`` after ``make final`` on a second clean clone
  gave **SIGNOFF PASS** in 25 min (run record "Release 1.0").
- ``make handoff RELEASE=1.0`` writes its hand-off views (run record "Hand-off views").

Release 1.0 had no bound on a cluster's ToA span, so a hot pixel could keep its entry open past
half the ToA range (run record "ECO of release 1.1"). This weakness was listed for release 1.0 and
is closed by release 1.1.

Release 1.1
-----------

Release 1.1 is commit 2631068. It adds the cluster table's span and size guard to release 1.0 as
a functional ECO, so an entry stops at 63 hits or a ToA span of four 4,096-count pages. The patch
is ``eco/argun_evc_1.1.patch``, and the scripted stage ``flow/eco.tcl`` adds 610 cells to release
1.0's routed database and moves none (run record "ECO of release 1.1"). The ECO kept ports, pins,
outline, clock tree and placement as released. The release also narrowed the chip reset's timing
exceptions in its own constraints (run record "Excepted endpoints"), and release 1.2 keeps them.
Its layout with the ECO cells marked is ``doc/layout_eco.png``.

- ``make eco THREADS=4`` builds release 1.0's database as above, applies the patch to a copy of
  the RTL, model and bench, and runs the ECO stage on the final database, about 20 s more. The
  routed DEF is eefae1896dfd746718c54c1389d23573.
- ``make signoff RELEASE=1.1 THREADS=4 SIGNOFF_JOBS=8`` adds the synthesis of the patched copy,
  the whole sign-off of ``signoff/argun_evc_eco.toml`` and the own checks on the ECO layout. Most
  of its time goes to the DRC with the kit's extra rules. On the release commit it gave
  **SIGNOFF PASS** in 1 h 26 min with the own checks passing (run record "Release 1.1").
- ``signoff run signoff/argun_evc_eco.toml --release`` on a second clean clone gave **SIGNOFF
  PASS** in 28 min (run record "Release 1.1").
- ``make handoff RELEASE=1.1 THREADS=4`` writes the hand-off views in about a minute, and
  ``make check-handoff-1.1`` checks them.

Release 1.1's latest ``clk_core`` arrival at the slow corner is 16 ps later than release 1.0's,
although the tree is release 1.0's. The shift is traced to the ECO's signal wires beside the
unchanged clock wires (run record "ECO of release 1.1", section "Clock arrivals after the ECO").

Release 1.2
-----------

Release 1.2 is commit 890dd90. It is a lower-power implementation of release 1.1 with the same
function, ports, pins and outline, so integration can put it in release 1.1's place. Its RTL is
release 1.1's patched copy with 333 clock gates in front of the storage that is written in few
cycles (FIFO words and read heads, page links, bin heads and tails, cluster entries), which holds
6,720 of the 11,933 registers. The gates come as a second patch, ``eco/argun_evc_1.2.patch``
(specification, "Register clock gates"). Synthesis, scan, placement, clock tree and routing are new,
into ``build/argun_evc_lp``, and the release keeps ports, pins, pin order and outline. Workload
power at the typical corner fell from 30.17 to 15.05 mW, below the specification's 21.0 mW (run
records "Power of release 1.1" and "Release 1.2").

- ``make lp THREADS=4`` builds releases 1.0 and 1.1 as above, applies the second patch to a copy
  of release 1.1's patched RTL, synthesizes it and runs every stage anew, taking release 1.1's
  pins from its routed DEF. It takes about 3 min more. The routed DEF is
  775f6f0c36dd0c167b12c4e17463015f.
- ``make signoff RELEASE=1.2 THREADS=4 SIGNOFF_JOBS=8`` adds the whole sign-off
  of ``signoff/argun_evc_lp.toml`` and the own checks, which ``make lp-checks`` also runs alone
  after a sign-off run. On a clean clone of the release commit it rebuilt releases 1.0 and 1.1 to
  their released routed DEFs, built release 1.2 and gave **SIGNOFF PASS** with the power goal
  met, in 1 h 27 min, with the own checks passing on its layout (run record "Release 1.2").
- ``signoff run signoff/argun_evc_lp.toml --release`` on a second clean clone gave
  **SIGNOFF PASS** in 33 min including the flows, with nothing on the pending list (run record
  "Release 1.2").
- ``make handoff THREADS=4`` writes release 1.2's hand-off views, and ``make check-handoff-1.2``
  checks them and compares the LEF abstract with release 1.1's.

Commits after 890dd90 and before release 1.3's work change only run records, documents and the
project's own checks, not the design or the flow. Since release 1.3, release 1.2's own checks no
longer include the own gating check (design review M1).

Release 1.3
-----------

Release 1.3 is commit d1e0a0d. It is release 1.2 with 54 groups of spare cells, 1,350 cells, in
free sites of its routed database, for later fixes in metal alone (specification, "Spare cells").
RTL, function, pins, outline, placement and clock tree are release 1.2's, and the release 1.2 patch
is now locked like the release 1.1 patch.

- ``make spare THREADS=4`` builds releases 1.0 to 1.2 as above and runs ``flow/spare.tcl`` on
  release 1.2's final database into ``build/argun_evc_spare``, in about 10 s more. The routed DEF is
  f7dca6e038e82b23e9b7cc82f7a67846.
- ``make signoff THREADS=4 SIGNOFF_JOBS=8`` (release 1.3 is the default) adds the whole sign-off of
  ``signoff/argun_evc_spare.toml`` and the own checks, which ``make spare-checks`` also runs alone
  after a sign-off run. On a clean clone of the release commit it gave **SIGNOFF PASS** in 1 h 24
  min, with the own checks passing (run record "Release 1.3").
- ``signoff run signoff/argun_evc_spare.toml --release`` on a second clean clone gave
  **SIGNOFF PASS** in 27 min including the flows, with nothing on the pending list (run record
  "Release 1.3").
- ``make handoff THREADS=4`` writes release 1.3's hand-off views, and ``make check-handoff-1.3``
  checks them and compares the LEF abstract with release 1.2's.

Release 1.4
-----------

Release 1.4 is commit ab28e3e. It fixes two faults of release 1.3 in the metal and via
layers alone, with 14 of its spare cells: the window register refuses a write above 2,047, and the
tx discard drops only the records held at the first ``clk_tx`` edge after the reset asserts. The
RTL, model and bench change is ``eco/argun_evc_1.4.patch`` on release 1.2's patched copy.

- ``make metal THREADS=4`` builds releases 1.0 to 1.3 as above and runs ``flow/metal_eco.tcl`` on
  release 1.3's final database into ``build/argun_evc_metal``, in about 10 s more. The routed DEF
  is 510b587b832e622a2a8bb0aefacde409.
- ``make signoff THREADS=4 SIGNOFF_JOBS=8`` (release 1.4 is the default) adds the whole sign-off
  of ``signoff/argun_evc_metal.toml`` and the own checks (``make metal-checks``). On a clean clone of the release commit it gave
  **SIGNOFF PASS** in 1 h 42 min, with the own checks passing (run record "Release 1.4").
- ``signoff run signoff/argun_evc_metal.toml --release`` after ``make metal metal-synth``, on a second
  clean clone: **SIGNOFF PASS** in 42 min, with nothing on the pending list.
- ``make check-handoff-1.4`` checks release 1.4's hand-off views and compares the LEF abstract
  with release 1.3's, and ``make mask-list`` lists the GDS layers that differ from release 1.3's.

Release 2.0
-----------

Release 2.0 is commit d951675. It lays release 1.4's patched RTL out anew in a die of the
same width and 1,247.40 um high, with release 1.4's pins on their edges, in their order and at
their offsets, and 51 spare groups of its own (run record "Release 2.0").

- ``make compact THREADS=4`` builds releases 1.0 to 1.4 as above, then synthesizes release 1.4's
  patched copy and runs the flow with ``OUTLINE=compact`` into ``build/argun_evc_compact_flow`` and
  the spare stage into ``build/argun_evc_compact``, in about 5 min more. The routed DEF is
  af2d3aec74479e13ab20a1c50144d69d.
- ``make signoff THREADS=4 SIGNOFF_JOBS=8`` (release 2.0 is the default) adds the whole sign-off of
  ``signoff/argun_evc_compact.toml`` and the own checks (``make compact-checks``). On a clean clone
  of commit 6bbae03 every check and own check passed, DRC with the kit's extra rules included, but
  ``record``, for want of the recorded row, which commit d951675 adds (2 h 42 min).
- ``signoff run signoff/argun_evc_compact.toml --release`` after ``make compact``, on a clean clone
  of the release commit: **SIGNOFF PASS** in 42 min, with nothing on the pending list.
- ``make check-handoff-2.0`` checks release 2.0's hand-off views and compares every pin of its LEF
  abstract with release 1.4's in edge, order, offset and shape. ``make check-handoff-1.4`` passed on
  a clean clone as well.

Release 3.0
-----------

Release 3.0 is built from commit d403008, and later commits change only run records and documents. It runs release 2.0's function at a 125 MHz core clock, in
release 2.0's die and with its pins, through the patch ``eco/argun_evc_3.0.patch`` on release 1.4's
patched RTL, model and bench and the flow settings ``GRADE=fast`` (run record "Release 3.0").

- ``make fast THREADS=4`` builds releases 1.0 to 2.0 as above, then synthesizes release 3.0's
  patched copy at 8 ns and runs the flow with ``OUTLINE=compact GRADE=fast`` into
  ``build/argun_evc_fast_flow`` and the spare stage into ``build/argun_evc_fast``, in about 12 min
  more. The routed DEF is 3561cc9fafacfdadaecd146e7c0a5b58.
- ``make signoff THREADS=4 SIGNOFF_JOBS=10`` (release 3.0 is the default) adds the whole sign-off of
  ``signoff/argun_evc_fast.toml`` and the own checks (``make fast-checks``). On a clean clone of commit d403008 the whole sign-off gave
  **SIGNOFF PASS** with 31 passed, the DRC with the kit's extra rules included (2 h 20 min), and every
  own check passed but the spare reach, which ``signoff/pending`` lists.
- ``signoff run signoff/argun_evc_fast.toml --release`` after ``make fast``, on a clean clone of the
  release commit's
  successor 47f2584, which has the same flow inputs: **SIGNOFF PASS** in 41 min, with nothing open.
- ``make check-handoff-3.0`` checks release 3.0's hand-off views and compares its LEF abstract with
  release 2.0's, outline and every pin. ``make signoff RELEASE=2.0`` passed on a clean clone once
  release 2.0's row was recorded.

Release 3.1 (not released)
--------------------------

Release 3.1 is release 3.0 with a cluster table of 24 entries, through the patch
``eco/argun_evc_3.1.patch`` on release 3.0's patched sources and the flow settings ``GRADE=fast
FLOW_RELEASE=3.1`` (run record "Release 3.1"). It is not signed off.

- ``make fast31 THREADS=4`` builds releases 1.0 to 3.0 as above, then synthesizes release 3.1's
  patched copy and runs the flow into ``build/argun_evc_fast_3.1_flow`` and the spare stage into
  ``build/argun_evc_fast_3.1``. The working build's routed DEF, from the flow inputs of commit
  58c2bb2, is ebe510e44728d0ce0b38b534556f241c. With the flow changes of release 3.1, make rebuilt
  releases 1.0 to 3.0 on the working build to their released DEFs.
- Sign-off's ``slack``, ``electrical`` and ``parasitics`` checks passed on the working build, and the
  own clock check misses ``clk_core``'s insertion delay, 3.198 ns against 3.0 ns
  (``signoff/pending``). The whole ``make signoff`` and ``--release`` runs were not run, nor was a
  rebuild on a clean clone.

Release 3.2
-----------

Release 3.2 is release 3.1 with the cluster table's pixel slots, exact adjacency and merges, through
the patch ``eco/argun_evc_3.2.patch`` on release 3.1's patched sources and the flow settings
``GRADE=fast FLOW_RELEASE=3.2``, with a spare stage that makes room for its flip-flops and a
scripted repair on the routed database (run record "Release 3.2"). Its flow inputs are those of
commit 5979670, and later commits change only the sign-off configuration's power run, run records
and documents.

- ``make fast32 THREADS=4`` builds releases 1.0 to 3.0 as above, then synthesizes release 3.2's
  patched copy, runs the flow into ``build/argun_evc_fast_3.2_flow``, the spare stage into
  ``build/argun_evc_fast_3.2/spare`` and the repair ECO into ``build/argun_evc_fast_3.2/final``. The
  routed DEF is ae51934e870a7382544dbec570cb4de8; a clean clone of 5979670 built it in 30 min 10 s.
  With release 3.2's flow changes (the spare room, off for the earlier releases), make rebuilt
  releases 1.0 to 3.1 to their released or recorded DEFs.
- ``make signoff THREADS=4 SIGNOFF_JOBS=12 SIGNOFF_ARGS=--record`` (release 3.2 is the default) on a
  clone of fe62763 gave **SIGNOFF PASS** with 30 passed, the DRC with the kit's extra rules included
  (2 h 56 min), and every own check passed but the clock-tree check, whose slow-corner insertion
  and skew misses ``signoff/pending`` lists.
- ``signoff run signoff/argun_evc_fast_3.2.toml --release`` after ``make fast32 fast32-synth``, on a
  clean clone of 5979670 brought to cd4b101 (its recorded row), with no flow input changed:
  **SIGNOFF PASS** with 31 passed, ``record`` included, in 74 min, with nothing open.
- ``make check-handoff-3.2`` checks release 3.2's hand-off views and compares its LEF abstract with
  release 3.0's, outline and every pin.

Release 3.3
-----------

Release 3.3 is release 3.2 with merges of two entries taken in the hit's cycle, through the patch
``eco/argun_evc_3.3.patch`` on release 3.2's patched sources, synthesized at an aim of 85% of the
period, and laid out anew with the flow settings ``GRADE=fast FLOW_RELEASE=3.3``, whose clock tree is
built with the placement regions open, with its own spare plan and the repair stage (run record
"Release 3.3"). Its flow inputs are those of commit 75b7afa; the later commits revert two trials and
change the bench and documents.

- ``make fast33 THREADS=4`` builds releases 1.0 to 3.0 as above, then synthesizes release 3.3's
  patched copy, runs the flow into ``build/argun_evc_fast_3.3_flow``, the spare stage into
  ``build/argun_evc_fast_3.3/spare`` and the repair ECO into ``build/argun_evc_fast_3.3/final``. The
  routed DEF is 51599f7525e2ac16cb85fd2ead012554, on the working build and on a clean clone of
  44218b4. Releases 1.0 to 3.2 rebuilt on the working build to their released DEFs.
- ``make signoff THREADS=4 SIGNOFF_JOBS=14 SIGNOFF_ARGS=--record`` on a clean clone of 44218b4 gave
  **SIGNOFF PASS** with 30 passed, the DRC with the kit's extra rules included (2 h 42 min), and
  every own check passed but the clock-tree check's skew and the spare reach, which
  ``signoff/pending`` lists. The release run was not run.
- ``make check-handoff-3.3`` passed on the working build: the LEF outline and the 229 signal pins and
  two supply pins equal release 3.0's.


Release 3.4
-----------

Release 3.4 is release 3.3 with merges of any number of entries taken in the hit's cycle, through
the patch ``eco/argun_evc_3.4.patch`` on release 3.3's patched sources, synthesized at an aim of
100% of the period, and laid out anew with the flow settings ``GRADE=fast FLOW_RELEASE=3.4``, whose
clock tree moves gates' lone buffers and brings four SRAMs later, and whose placement puts the event
FIFO's read registers in the serializer's region (run record "Release 3.4"). Its flow inputs are
those of commit 4462dbb.

- ``make fast34 THREADS=4`` builds releases 1.0 to 3.0 and release 3.3's patched sources as above,
  then synthesizes release 3.4's patched copy, runs the flow into ``build/argun_evc_fast_3.4_flow``,
  the spare stage into ``build/argun_evc_fast_3.4/spare`` and the repair ECO into
  ``build/argun_evc_fast_3.4/final``. The routed DEF is d686d94cd7aa77c729285b4e4bcca6a4 on the
  working build. Releases 1.0 to 3.0 rebuilt on the working build to their released DEFs.
- ``signoff run signoff/argun_evc_fast_3.4.toml`` with every check but the DRC and the recorded row,
  in two parts on that DEF, passed them all but the goals, which need the bench's figures of the
  function run beside it; the function run passed separately. ``make signoff`` with the DRC, its
  recorded row and the release run on clean clones have not run yet.
- ``make check-handoff-3.4`` passed on the working build: the LEF outline and the 229 signal pins and
  two supply pins equal release 3.0's, and the moved-pin copy failed.

Not run
-------

No release's hand-off views were read into a chip-level timing run. Every release's sign-off
power comes from a simulation without cell delays, so glitch power is not counted. No ATPG was run
on any release, so the coverage of release 1.2's register gates was not measured. Each release's
own run record lists the rest of what its sign-off left out.
