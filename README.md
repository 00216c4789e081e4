# Argun-EVC

Argun-EVC is the energy-filtered electron event classifier of a hybrid-pixel readout chip. It
takes hits from four column-group ports, sorts them by arrival time, turns time-over-threshold into
energy with per-pixel calibration, joins adjacent hits into clusters and sends one 64-bit record
for each electron whose energy lies inside the window. It is built flat in IHP SG13G2 with ten
SRAMs, a 100 MHz core clock and three asynchronous clocks.

![Routed layout of release 1.2](doc/layout_lp.png)

Release 1.2's routed layout, 4,578.72 x 1,534.68 um, with its 334 clock gates in red. The ten SRAMs
stand in the two macro rows.

## Status

Release 1.2 is commit 890dd90, a lower-power implementation of release 1.1 with the same function,
ports, pins and outline. Its 333 clock gates sit in front of 6,720 of the 11,933 registers
(specification, "Register clock gates"), and workload power fell from 30.17 to 15.05 mW. On clean
clones of the release commit, `make signoff` gave **SIGNOFF PASS** in 1 h 27 min with the own
checks passing, and `signoff run signoff/argun_evc_lp.toml --release` gave **SIGNOFF PASS** in
33 min with nothing pending (run record "Release 1.2"). Later commits change only run records,
documents and the own checks, not the design or the flow.

Every release stays buildable, and the run record "Release history" gives each release's changes,
verdicts and routed DEF checksums.

| release | commit | rebuilt and signed off with |
|---|---|---|
| 1.0 | acaeac2 | `make final`, `make signoff RELEASE=1.0` |
| 1.1 | 2631068 | `make eco`, `make signoff RELEASE=1.1` |
| 1.2 | 890dd90 | `make lp`, `make signoff` |

Release 1.1 closed the hot pixel's unbounded ToA span, listed for release 1.0. The weaknesses
listed below stay open.

## Targets and results

Figures come from release 1.2's sign-off at commit 890dd90 (`make signoff` on a clean clone, the
same layout and figures as the release run) unless the run column says otherwise. The own checks
ran after it on its layout. Run records are in `runs/`.

| target | specification | release 1.2 | run |
|---|---|---|---|
| workload power, typical | at most 21.0 mW | 15.05 mW | release 1.2 sign-off, power |
| func mode, setup slow with OCV, hold slow / fast | >= 0 | +0.764, +0.128 / +0.044 ns | release 1.2 sign-off |
| shift mode, setup slow, hold slow / fast | >= 0 | +22.376, +0.129 / +0.044 ns | release 1.2 sign-off |
| recovery / removal, slow / fast | >= 0 | +2.496 / +6.026, +0.680 / +0.239 ns | release 1.2 sign-off |
| gate enable setup, slow / hold, fast | >= 0 | +1.720 ns (`u_reorder.g_page[95]` link gate, from `u_reorder.drain_bin[1]`) / +0.519 ns (a hit FIFO head gate of port 3) | release 1.2 sign-off, slack (gate enable endpoints) |
| pulse width, slow / fast | >= 0 | +3.746 / +3.904 ns | release 1.2 sign-off |
| port paths (clk_ro, clk_tx, clk_cfg) | the specification's budgets | met | release 1.2 sign-off |
| skew within each domain | 0.7 ns | 0.478 ns (clk_core) | own clock check |
| insertion delay, clk_core / others | 3.0 / 2.7 ns | 2.638 / 2.062 ns (clk_ro) | own clock check |
| utilization at RTL freeze | 56% | 56.1% at release 1.0's floorplan, 58.6% for release 1.2 | own floorplan check |
| static IR drop per rail | 3% | 0.06% | release 1.2 sign-off |
| hit / event throughput | 100 Mhit/s, 62.5 Mevent/s | met | release 1.2 sign-off, bench |
| clock stop and restart | nothing lost | passes | bench and gate simulation |
| resets in traffic, port restart | ready within 8 clk_ro cycles | passes | bench |
| hot pixel ToA span | below half the ToA range | stops at 63 hits or four pages | bench, order |
| no control output unknown after reset | none | passes | own four-state check |
| scan shift | 8 chains | 8 chains | own scan shift |
| coverage, mutants | 90%, 85% | 100%, 93% | release 1.2 sign-off |
| DRC, LVS | clean | clean | release 1.2 sign-off |
| die area | at most 7,030,000 um2 | 7,026,870 um2 | release 1.2 sign-off |
| ports, pins, pin order, outline | release 1.1's | unchanged | release 1.2 sign-off, frozen |
| cells | 64,000 planned | 64,996 after synthesis | release 1.2 sign-off |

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
  returns may be dropped, never sent twice.
- A reset just ahead of a port transfer leaves that transfer undefined, so the chip top asserts
  resets only while the ports are idle or their clocks stopped (integration notes, "Reset and
  clock-stop sequence").
- The register gates take `scan_en` as test enable, so a stuck enable shows in capture (design
  review L1), but no ATPG is run and their coverage was not measured.
- Sign-off power comes from a simulation without cell delays, so glitch power is not counted.
- Release 1.2's `clk_core` insertion delay, 2.64 ns at the slow corner, leaves 0.36 ns to the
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
| `make final`, `make eco`, `make lp` | release 1.0, 1.1 or 1.2 to its routed database and GDS |
| `make signoff` | release 1.2 (or `RELEASE=1.1`, `RELEASE=1.0`): flow, whole sign-off, own checks |
| `make handoff`, `make check-handoff-1.2` | release 1.2's hand-off views and their check |
