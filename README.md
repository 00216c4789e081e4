# Argun-EVC

Argun-EVC is the energy-filtered electron event classifier of a hybrid-pixel readout chip. It
takes hits from four column-group ports, sorts them by arrival time, turns time-over-threshold into
energy with per-pixel calibration, joins adjacent hits into clusters and sends one 64-bit record
for each electron whose energy lies inside the window. It is built flat in IHP SG13G2 with ten
SRAMs, a 100 MHz core clock and three asynchronous clocks.

![Routed layout of release 1.3](doc/layout_spare.png)

Release 1.3's routed layout, 4,578.72 x 1,534.68 um, with its 54 groups of spare cells in red. The
ten SRAMs stand in the two macro rows. Release 1.2's clock gates are marked in `doc/layout_lp.png`.

## Status

Release 1.3 is commit d1e0a0d: release 1.2 with 54 groups of spare cells (1,350 cells, 19 spares
and 6 ties a group) in free sites of its routed layout, ready for fixes in metal alone
(specification, "Spare cells"). Function, RTL, pins, outline, placement and clock tree are release
1.2's, and the LEF abstract equals release 1.2's. On clean clones of the release commit,
`make signoff` rebuilt releases 1.0 to 1.2 to their released DEFs and gave **SIGNOFF PASS** for
`signoff/argun_evc_spare.toml` in 1 h 24 min with the own checks passing, and `signoff run
signoff/argun_evc_spare.toml --release` gave **SIGNOFF PASS** in 27 min with nothing pending (run
record "Release 1.3"). Later commits change only run records and documents.

Every release stays buildable, and the run record "Release history" gives each release's changes,
verdicts and routed DEF checksums.

| release | commit | rebuilt and signed off with |
|---|---|---|
| 1.0 | acaeac2 | `make final`, `make signoff RELEASE=1.0` |
| 1.1 | 2631068 | `make eco`, `make signoff RELEASE=1.1` |
| 1.2 | 890dd90 | `make lp`, `make signoff RELEASE=1.2` |
| 1.3 | d1e0a0d | `make spare`, `make signoff` |

Release 1.1 closed the hot pixel's unbounded ToA span, listed for release 1.0. The weaknesses
listed below stay open, and release 1.3's spares are meant for the next such fix.

## Targets and results

Figures come from release 1.3's sign-off at commit d1e0a0d (`make signoff` on a clean clone, the
same layout and figures as the release run) unless the run column says otherwise, with release
1.2's beside them where they moved. The own checks ran after it on its layout. Run records are in
`runs/`, release 1.3's in run record "Release 1.3".

| target | specification | release 1.3 (1.2) | run |
|---|---|---|---|
| workload power, typical | at most 21.0 mW | 15.06 mW (15.05), leakage 25.68 uW (25.49) | release 1.3 sign-off, power |
| func mode, setup slow with OCV, hold slow / fast | >= 0 | +0.762 (+0.764), +0.130 / +0.044 ns | release 1.3 sign-off |
| shift mode, setup slow, hold slow / fast | >= 0 | +22.376, +0.130 / +0.044 ns | release 1.3 sign-off |
| recovery / removal, slow / fast | >= 0 | +2.494 / +6.026, +0.680 / +0.239 ns | release 1.3 sign-off |
| gate enable setup, slow / hold, fast | >= 0 | +1.718 ns (`u_reorder.g_page[95]` link gate) / +0.519 ns (port 3's FIFO head gate) | release 1.3 sign-off, slack (gate enable endpoints) |
| pulse width, slow / fast | >= 0 | +3.746 / +3.904 ns | release 1.3 sign-off |
| port paths (clk_ro, clk_tx, clk_cfg) | the specification's budgets | met | release 1.3 sign-off |
| skew within each domain | 0.7 ns | 0.479 ns (clk_core) | own clock check |
| insertion delay, clk_core / others | 3.0 / 2.7 ns | 2.639 / 2.064 ns (clk_ro) | own clock check |
| utilization at RTL freeze | 56% | 56.1% at release 1.0's floorplan, 58.8% for release 1.3 (58.6%) | own floorplan check |
| static IR drop per rail | 3% | 0.06% | release 1.3 sign-off |
| hit / event throughput | 100 Mhit/s, 62.5 Mevent/s | met | release 1.3 sign-off, bench |
| clock stop and restart | nothing lost | passes | bench and gate simulation |
| resets in traffic, port restart | ready within 8 clk_ro cycles | passes | bench |
| hot pixel ToA span | below half the ToA range | stops at 63 hits or four pages | bench, order |
| no control output unknown after reset | none | passes | own four-state check |
| scan shift | 8 chains | 8 chains, the 108 spare flip-flops in none | own scan shift |
| coverage, mutants | 90%, 85% | 100%, 93% | release 1.3 sign-off |
| DRC, LVS | clean | clean | release 1.3 sign-off |
| die area | at most 7,030,000 um2 | 7,026,870 um2 | release 1.3 sign-off |
| ports, pins, pin order, outline, placement, clock tree | release 1.2's | unchanged | release 1.3 sign-off, frozen |
| spare cells added; removed, moved, resized | at most 1,350; 0 | 1,350 in 54 groups; 0 | release 1.3 sign-off, goals |
| nets rerouted | at most 1,000 | 661 | release 1.3 sign-off, goals |
| spare reach, every unit and kind | 300 um (specification, "Spare cells") | 289 um at worst (`u_cluster`) | own spare reach check |
| cells | 64,000 planned | 64,996 after synthesis | release 1.3 sign-off |

The kit's extraction rules are nominal only, so max and min RC are its capacitance scaled by 1.12
and 0.88.

## Known weaknesses

- A cluster of more than 63 hits is split, so its electron can be sent as several records or
  rejected (design review G1, G2).
- `CLUSTER_WINDOW` above the specification's 2,047 counts may let two more hits into a stopped
  entry (design review G4).
- Two mutants survive with no test that could catch them (the access address reload while the
  request is high, and a divider stage's coordinate without reset).
- After a tx soft reset with the core's clock stopped or gated, up to two records written when it
  returns may be dropped, never sent twice. The spare plan works a fix through, which would change
  the discard rule (design review S2, S3).
- A new status bit that software reads, far from the ring's read mux, may not fit in metal alone
  with the spares (design review S1), nor may a fix on the cluster table's one-cycle update, with
  0.76 ns of slack. No fix has been built with the spares yet; the plan's fixes were worked
  through on the netlist.
- A reset just ahead of a port transfer leaves that transfer undefined, so the chip top asserts
  resets only while the ports are idle or their clocks stopped (integration notes, "Reset and
  clock-stop sequence").
- The register gates take `scan_en` as test enable, so a stuck enable shows in capture (design
  review L1), but no ATPG is run and their coverage was not measured.
- Sign-off power comes from a simulation without cell delays, so glitch power is not counted.
- The `clk_core` insertion delay of releases 1.2 and 1.3, 2.64 ns at the slow corner, leaves 0.36 ns to the
  specification's 3.0 ns, and the chip top balances against it (integration notes).
- Each release's hand-off views were checked against their GDS but not read into a chip-level
  timing run.

## Tools

The installed sign-off command `signoff` alone signs the design off. `tools/README.rst` names the
synthesis, layout, simulation and equivalence tools with their versions and steps. Verilator,
OpenROAD and KLayout do the rest.

## Use

| command | what it does |
|---|---|
| `make test` | CI's landing checks |
| `make final`, `make eco`, `make lp`, `make spare` | release 1.0, 1.1, 1.2 or 1.3 to its routed database and GDS |
| `make signoff` | release 1.3 (or `RELEASE=1.2`, `1.1`, `1.0`): flow, whole sign-off, own checks |
| `make handoff`, `make check-handoff-1.3` | release 1.3's hand-off views and their check against release 1.2's LEF |
| `make check-spare-reach`, `make spare-plan` | the spares' reach on the layout; the group table from release 1.2's DEF |
