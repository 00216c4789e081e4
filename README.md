# Argun-EVC

Argun-EVC is the energy-filtered electron event classifier of a hybrid-pixel readout chip. It
takes hits from four column-group ports, sorts them by arrival time in a reorder buffer, turns
time-over-threshold into energy with per-pixel calibration, joins adjacent hits into clusters, and
sends one 64-bit record for each electron whose energy lies inside the window. It is built flat
in IHP SG13G2 with ten SRAMs, at a 100 MHz core clock and three asynchronous clocks (hit readout,
serializer and configuration ring).

![Routed layout of release 1.2](doc/layout_lp.png)

The routed layout of release 1.2, 4,578.72 x 1,534.68 um, drawn with Metal2 and Metal3, with its 334
clock gates marked in red (most of them at the reorder buffer's page links and bins and at the
cluster table, right of the centre). The eight calibration SRAMs and the two reorder SRAMs stand in
the two macro rows, hit ports on the north edge and the serializer, ring, clocks and resets on the
south edge. Release 1.1's layout with its ECO cells marked is `doc/layout_eco.png`.

## Status

Release 1.2 is commit 890dd90. It is a lower-power implementation of release 1.1 with the same
function, ports, pins and outline, so that integration can put it in release 1.1's place. Its RTL
is release 1.1's patched copy with 333 clock gates in front of the storage that is written in few
cycles (FIFO words and read heads, page links, bin heads and tails, cluster entries), 6,720 of the
11,933 registers, as a second patch `eco/argun_evc_1.2.patch` (specification, "Register clock
gates"). Synthesis, scan, placement, clock tree and routing are new, into `build/argun_evc_lp`.
Workload power at the typical corner fell from 30.17 to 15.05 mW against a goal of 21.0 mW (run
records "Power of release 1.1" and "Release 1.2"). On the release commit:

- `make signoff THREADS=4 SIGNOFF_JOBS=8` on a clean clone rebuilt releases 1.0 and 1.1 to their
  released routed DEFs (8f82caab99daf6175f62147e0851ac44, eefae1896dfd746718c54c1389d23573), built
  release 1.2 (775f6f0c36dd0c167b12c4e17463015f) and gave **SIGNOFF PASS** for
  `signoff/argun_evc_lp.toml` with the power goal met, in 1 h 27 min, with the project's own checks
  passing on its layout.
- `signoff run signoff/argun_evc_lp.toml --release` on a second clean clone gave **SIGNOFF PASS** in
  33 min including the flows, with nothing on the pending list.

Both are in the run record "Release 1.2". Later commits change only run records, documents and the
own checks' shared reader, not the design or the flow.

Release 1.1 is commit 2631068. It adds the cluster table's span and size guard to release 1.0 as a
functional ECO (an entry stops at 63 hits or a ToA span of four 4,096-count pages), with the patch
`eco/argun_evc_1.1.patch` and the scripted stage `flow/eco.tcl`, which adds 610 cells to release
1.0's routed database and moves none (run record "ECO of release 1.1"). On its release commit
`make signoff` gave **SIGNOFF PASS** for `signoff/argun_evc_eco.toml` in 1 h 26 min with the own
checks passing, and `signoff run --release` **SIGNOFF PASS** in 28 min (run record "Release 1.1").
It also narrowed the chip reset's timing exceptions in its own constraints (run record "Excepted
endpoints"), which release 1.2 keeps.

Release 1.0 is commit acaeac2 and stays buildable: `make final` rebuilds its routed database from
its unchanged RTL, constraints and scripts, and `make signoff RELEASE=1.0` runs its own sign-off
(run record "Release 1.0", SIGNOFF PASS in 1 h 20 min).

Known weaknesses, listed and not fixed:

- A cluster of more than 63 hits is split at its 63rd hit in arrival order. Its parts are
  classified one by one and flagged split, so an electron spread over more than 63 pixels can be
  sent as several records or rejected (design review G1, G2).
- `CLUSTER_WINDOW` above 2,047 counts is outside the specification: the register takes it, but the
  guard may then let two more hits into a stopped entry (design review G4).
- Two mutants survive with no test that could catch them: the access address reload while the
  request is high rewrites the held value, and a divider stage's coordinate without reset moves
  only beside a cleared valid bit.
- After a tx soft reset with the core's clock stopped or gated, up to two records that the core
  writes when its clock returns are dropped or sent by the phase of the two clocks, never twice.
- A reset that asserts just ahead of an edge at which a port transfers leaves that one transfer
  undefined, so the chip top asserts resets only while the ports are idle or their clocks stopped
  (integration notes, "Reset and clock-stop sequence").
- Release 1.2's register gates are not covered by any ATPG, since the project runs none; their test
  enable is `scan_en`, so a stuck enable shows in capture (design review L1), but the coverage was
  not measured.
- Release 1.2's sign-off power, like release 1.1's, comes from a simulation without cell delays,
  so glitch power is not counted.
- Release 1.2's clock insertion delay on `clk_core` is 2.64 ns at the slow corner, 0.54 ns more
  than release 1.1's, which leaves 0.36 ns to the 3.0 ns limit; the chip top balances against the
  new figures (integration notes).
- The hand-off views of each release were checked against their GDS and, for release 1.2, against
  release 1.1's LEF, but not read into a chip-level timing run.

The hot pixel's unbounded ToA span, listed for release 1.0, is closed by release 1.1. The 16 ps
shift of release 1.1's clock arrivals is traced to the ECO's signal wires beside the unchanged
clock wires (run record "ECO of release 1.1").

The design is flat, so flat timing across a hierarchy has nothing to judge. The outline was frozen
at RTL freeze and is held by the flow's configuration. Release 1.1's ECO kept ports, pins, outline,
clock tree and placement as released, and release 1.2 keeps ports, pins, pin order and outline.

## Targets and results

Figures come from release 1.2's sign-off at commit 890dd90 (`make signoff` on a clean clone, the
same layout and figures as the release run) unless the run column
says otherwise, and the release 1.1 figure stands beside it where it moved. Runs are recorded in
`runs/` and listed in `runs/runs.csv`; release 1.0's figures are in the run record "Release 1.0".

| target | specification | measured, release 1.2 (release 1.1) | run |
|---|---|---|---|
| workload power, typical corner | at most 21.0 mW (release 1.2) | 15.05 mW (30.17), clock tree 4.86 (8.89), registers 8.35 (19.67) | release 1.2 sign-off, power |
| setup, func, slow corner with OCV | >= 0 | +0.764 ns (+0.645), the cluster table's update | release 1.2 sign-off |
| hold, func, slow / fast corner | >= 0 | +0.128 / +0.044 ns (+0.271 / +0.049) | release 1.2 sign-off |
| setup, shift, slow corner | >= 0 | +22.376 ns | release 1.2 sign-off |
| hold, shift, slow / fast corner | >= 0 | +0.129 / +0.044 ns | release 1.2 sign-off |
| recovery, slow / fast corner | >= 0 | +2.496 / +6.026 ns | release 1.2 sign-off |
| removal, slow / fast corner | >= 0 | +0.680 / +0.239 ns | release 1.2 sign-off |
| clock gating setup / hold at every gate enable | >= 0 | +1.720 ns slow / +0.519 ns fast, root gate +5.510 / +1.319 ns | own gating check after the release 1.2 sign-off |
| minimum pulse width, every clock pin, gated clocks included, slow / fast | >= 0 | +3.746 / +3.904 ns | release 1.2 sign-off |
| hit port inputs, ready output (clk_ro) | 5.6 ns in, 5.0 ns out | met, no failing port path | release 1.2 sign-off |
| serializer outputs, ready input (clk_tx) | 4.0 ns out, 3.6 ns in | met, worst `evt_valid` output +1.225 ns | release 1.2 sign-off |
| ring (clk_cfg) | 40 ns each way | met, no failing port path | release 1.2 sign-off |
| skew within each domain | 0.7 ns | clk_core 0.478 (0.458), clk_ro 0.262, clk_tx 0.057, clk_cfg 0.030 ns (slow, extracted) | own clock check after the release 1.2 sign-off |
| insertion delay, clk_core | 3.0 ns | 2.638 ns (2.096), slow, extracted | own clock check after the release 1.2 sign-off |
| insertion delay, other clocks | 2.7 ns | clk_ro 2.062 (1.688), clk_tx 1.262, clk_cfg 0.751 ns | own clock check after the release 1.2 sign-off |
| utilization at RTL freeze | 56% | 56.1% at release 1.0's floorplan, 58.6% for release 1.2 (57.6%) | own floorplan check after the release 1.2 sign-off |
| static IR drop per rail | 3% | 0.06% (0.68 mV) | release 1.2 sign-off |
| hit throughput | 100 Mhit/s | 100.0 Mhit/s | release 1.2 sign-off, bench workload run |
| event throughput | 62.5 Mevent/s | 62.5 Mevent/s | release 1.2 sign-off, bench workload run |
| stop and restart of clk_ro, clk_tx, clk_core | 100 each, nothing lost | passes on the RTL and both netlists | bench and gate simulation, ro_stop, tx_stop, core_stop |
| restarted hit port ready | within 8 clk_ro cycles | passes, fourth edge at worst after a core reset, sixth after a chip reset | bench, ro_stop, port_reset |
| no port transfer while the logic behind it is in reset | none | passes, each reset alone, clock running, stopped and restarted | bench, port_reset, soft_reset, chip_reset |
| soft resets and chip reset in mid-traffic | access in the first cycle after | passes | bench, soft_reset, chip_reset, port_reset |
| hot pixel: ToA span and sums bounded | span below half the ToA range | stops at 63 hits or four pages, records compared with the model across a ToA wrap | bench, order (hot-pixel phase) |
| no control output unknown after reset | none | passes on release 1.2's RTL and final netlist | own four-state check after the release 1.2 sign-off |
| scan shift through every chain | 8 chains | 8 chains, 2,805 shift cycles, release 1.2's final netlist, gates held open by `scan_en` | own scan shift after the release 1.2 sign-off |
| coverage | 90% lines and branches | 100% lines, 100% branches | release 1.2 sign-off |
| mutants | 85% | 93% (28 of 30), control set 20 of 20 | release 1.2 sign-off |
| DRC, LVS | clean | 0 markers with the kit's extra rules, clean | release 1.2 sign-off |
| die area | 7,030,000 um2 at most | 7,026,870 um2 | release 1.2 sign-off |
| ports, pins, pin order, outline | release 1.1's | unchanged, LEF abstract equal to release 1.1's | release 1.2 sign-off, frozen; `make check-handoff-1.2` |
| cells | 64,000 planned | 64,996 after synthesis (65,424), 83,471 placed (78,083) | release 1.2 sign-off |

The cell count is about twice the first estimate of about 31,000 cells, which left out the
reorder buffer's page links and the cluster table's match logic. Fewer cluster entries lose
clusters in the workload, so the table keeps 16 entries (run record "Cluster table size").

The SRAM timing comes from the kit's Liberty views at each corner. Sign-off's extraction rules for
the kit are nominal only, so max and min RC are its capacitance scaled by 1.12 and 0.88.

## Rebuilding

Release 1.0: from a clean checkout, with the tools below installed, `make final THREADS=4` builds
every stage from synthesis to the routed database and the GDS in about 2 min, and the result is the
same at the same thread count (routed DEF 8f82caab99daf6175f62147e0851ac44).
`make signoff RELEASE=1.0 THREADS=4 SIGNOFF_JOBS=8` adds release 1.0's whole sign-off and the own
checks, about 1 h 21 min, and `make handoff RELEASE=1.0` writes its hand-off views.

Release 1.1: `make eco THREADS=4` builds release 1.0's database as above, applies the patch in
`eco/` to a copy of the RTL, model and bench, and runs the ECO stage on the final database, about
20 s more (routed DEF eefae1896dfd746718c54c1389d23573). `make signoff RELEASE=1.1 THREADS=4
SIGNOFF_JOBS=8` adds the synthesis of the patched copy, the whole sign-off of `signoff/argun_evc_eco.toml` and the
own checks on the ECO layout, about 1 h 26 min in all, most of it in the DRC with the kit's extra
rules.
`make handoff RELEASE=1.1 THREADS=4` writes release 1.1's hand-off views in about a minute, and
`make check-handoff-1.1` checks them.

Release 1.2: `make lp THREADS=4` builds releases 1.0 and 1.1 as above, applies the second patch to
a copy of release 1.1's patched RTL, synthesizes it and runs every stage anew into
`build/argun_evc_lp`, taking release 1.1's pins from its routed DEF, about 3 min more (routed DEF
775f6f0c36dd0c167b12c4e17463015f). `make signoff THREADS=4 SIGNOFF_JOBS=8` (release 1.2 is the
default) adds the whole sign-off of `signoff/argun_evc_lp.toml` and the own checks, which
`make lp-checks` also runs alone after a sign-off run, about 1 h 27 min in all. `make handoff THREADS=4` writes release
1.2's views and `make check-handoff-1.2` checks them and compares the LEF abstract with release
1.1's. Every release's stages run again only when the content of their inputs changes, and the
three routed DEFs come out the same at the same thread count. `build/` may be a link to a folder
outside the checkout.

## Tools

The project needs the installed sign-off command `signoff`, which alone signs the design off, and
the synthesis, place-and-route, simulation and equivalence tools that `tools/README.rst` names with
their versions and steps; the own floorplan, clock-tree, scan-shift and four-state checks run on
them too. Open tools do the rest: Verilator for the testbench inside sign-off, OpenROAD for the
pictures, and KLayout for the GDS merge, the ECO and release 1.2 pictures and the hand-off views
check.

## Use

| command | what it does |
|---|---|
| `make test` | the landing checks that CI runs: tool check, sign-off's lock, design, bench, coverage and mutants of release 1.0, of the release 1.1 copy and of the release 1.2 copy, synthesis and placement, equivalence of the placed netlist, early sign-off on the placed design, the floorplan and four-state checks and their bad-input runs |
| `make final` | release 1.0: every stage to the routed database and the GDS |
| `make eco`, `make eco-synth` | release 1.1: the patched copy and the ECO stage on release 1.0's final database, and the copy's synthesis |
| `make lp`, `make lp-synth` | release 1.2: its patched copy, synthesis and every layout stage into `build/argun_evc_lp` |
| `make signoff` | release 1.2 (or `RELEASE=1.1`, `RELEASE=1.0`): the flow to GDS, the whole sign-off, then the project's own checks; `SIGNOFF_JOBS` sets sign-off's job count apart from `THREADS`, and `SIGNOFF_ARGS=--record` renews `runs/signoff.csv` |
| `make lp-checks` | release 1.2's own checks on the SPEF of its last sign-off run |
| `make handoff` | release 1.2 (or `RELEASE=1.1`, `RELEASE=1.0`): GDS, netlist, LEF, Liberty and SPEF at the slow, typical and fast corners, SDC of both modes |
| `make check-handoff-1.2`, `make check-handoff-1.1`, `make check-handoff` | the LEF abstract's outline and pins against the GDS and the frozen outline, for release 1.2 also against release 1.1's LEF |
| `make equivalence` | the placed netlist proved equal to the RTL |
| `make check-scan SCAN_STAGE=final`, `make check-clocks CLOCK_STAGE=final CLOCK_SPEF_DIR=build/signoff/argun_evc/parasitics`, `make check-gating` | own scan shift, clock-tree and gating checks, the latter two on sign-off's extracted SPEF after `make signoff` (without it the clock check estimates the wires, which read about 0.5 ns long) |
| `make picture`, `make picture-routed`, `make picture-eco`, `make picture-lp` | the layout pictures in `doc/`, the last two with the ECO's cells or release 1.2's clock gates marked |

Each stage keeps a checksum list of its inputs and runs again only when their content changes.
The thread count is part of that list, because results repeat exactly only at a fixed count.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | the SystemVerilog RTL, one module per file |
| `model/`, `tb/` | reference model and self-checking testbench |
| `constraints/` | one SDC for each mode, `func` and `shift`, for release 1.0 (`argun_evc.*`) and 1.1 and 1.2 (`argun_evc_eco.*`) |
| `eco/` | release 1.1's patch of the RTL, model and bench, release 1.2's patch of the RTL, and the design descriptions of the two patched copies |
| `flow/` | the Tcl flow, one script a stage |
| `checks/` | the project's own checks |
| `tools/` | all that names the team's synthesis, layout, simulation and equivalence tools |
| `signoff/` | sign-off configurations of release 1.0, the 1.1 ECO and release 1.2, their shared part, locked limits and the pending list |
| `doc/` | specification, interface, integration notes and the design review |
| `runs/` | run table and run records |
| `tests/cases/` | bad inputs for the own checks |
