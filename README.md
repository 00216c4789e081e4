# Argun-EVC

Argun-EVC is the energy-filtered electron event classifier of a hybrid-pixel readout chip. It
takes hits from four column-group ports, sorts them by arrival time in a reorder buffer, turns
time-over-threshold into energy with per-pixel calibration, joins adjacent hits into clusters, and
sends one 64-bit record for each electron whose energy lies inside the window. It is built flat
in IHP SG13G2 with ten SRAMs, at a 100 MHz core clock and three asynchronous clocks (hit readout,
serializer and configuration ring).

![Routed layout](doc/layout_routed.png)

The routed layout, 4,578.72 x 1,534.68 um. The eight calibration SRAMs and the two reorder SRAMs
stand in the two macro rows, hit ports on the north edge and the serializer, ring, clocks and
resets on the south edge.

## Status

Release 1.0 is commit acaeac2. On that commit the whole sign-off (`make signoff` on a clean
clone, with the project's own checks after it) gives **SIGNOFF PASS**, and the release run
(`signoff run signoff/argun_evc.toml --release`, 25 min) gives **SIGNOFF PASS** as well, with
nothing on the pending list (run record "Release 1.0"). Every check passed in both modes at the
slow, typical and fast corners, DRC with the kit's extra rules and LVS included, and the recorded
figures matched. The hand-off views come from the same layout (run record "Hand-off views").
Later commits change only documents and run records.

The port reset change is closed: every reset behind a port now closes it at once, also with the
port's clock stopped, and the port reopens on its own clock (run record "Ports closed under
reset"). Its recording sign-off at commit a31cfd2 gave SIGNOFF PASS and renewed
`runs/signoff.csv`. The findings of that change and of its independent review are in the design
review, section "Review of the ports under reset". Nothing is open apart from the weaknesses
below.

Known weaknesses, listed and not fixed:

- A pixel that fires more often than the cluster window keeps its entry open, and its ToA span can
  pass half the range, where the modular time order no longer holds. The RTL has no guard.
- Two mutants survive with no test that could catch them: the access address reload while the
  request is high rewrites the held value, and a divider stage's coordinate without reset moves
  only beside a cleared valid bit.
- After a tx soft reset with the core's clock stopped or gated, up to two records that the core
  writes when its clock returns are dropped or sent by the phase of the two clocks, never twice.
- A reset that asserts just ahead of an edge at which a port transfers leaves that one transfer
  undefined, so the chip top asserts resets only while the ports are idle or their clocks stopped
  (integration notes, "Reset and clock-stop sequence").

The design is flat, so flat timing across a hierarchy has nothing to judge. The outline was frozen
at RTL freeze and is held by the flow's configuration. After the freeze an RTL change needs a
reason from a report, a review or a failing test.

## Targets and results

Figures come from the release sign-off at commit acaeac2 (`make signoff`, whose layout is the
same as that of the recording run at a31cfd2) unless the run column says otherwise. Runs are
recorded in `runs/` and listed in `runs/runs.csv`.

| target | specification | measured | run |
|---|---|---|---|
| setup, func, slow corner with OCV | >= 0 | +1.297 ns | release sign-off |
| hold, func, slow / fast corner | >= 0 | +0.271 / +0.050 ns | release sign-off |
| setup, shift, slow corner | >= 0 | +21.032 ns | release sign-off |
| hold, shift, slow / fast corner | >= 0 | +0.271 / +0.050 ns | release sign-off |
| recovery, slow / fast corner | >= 0 | +1.744 / +6.500 ns | release sign-off |
| removal, slow / fast corner | >= 0 | +0.633 / +0.190 ns | release sign-off |
| minimum pulse width, every clock pin with the gated core clock, slow / fast | >= 0 | +3.768 / +3.909 ns | release sign-off |
| hit port inputs, ready output (clk_ro) | 5.6 ns in, 5.0 ns out | met, no failing port path | release sign-off |
| serializer outputs, ready input (clk_tx) | 4.0 ns out, 3.6 ns in | met, worst `evt_valid` output +1.625 ns | release sign-off |
| ring (clk_cfg) | 40 ns each way | met, no failing port path | release sign-off |
| skew within each domain | 0.7 ns | clk_core 0.448, clk_ro 0.183, clk_tx 0.032, clk_cfg 0.022 ns (slow, extracted) | own clock check after the release sign-off |
| insertion delay, clk_core | 3.0 ns | 2.080 ns (slow, extracted) | own clock check after the release sign-off |
| insertion delay, other clocks | 2.7 ns | clk_ro 1.687, clk_tx 0.924, clk_cfg 0.837 ns | own clock check after the release sign-off |
| utilization at RTL freeze | 56% | 56.1% at the floorplan, 57.1% placed | own floorplan check after the release sign-off |
| static IR drop per rail | 3% | 0.05% (0.64 mV) | release sign-off |
| hit throughput | 100 Mhit/s | 100.0 Mhit/s | release sign-off, bench workload run |
| event throughput | 62.5 Mevent/s | 62.5 Mevent/s | release sign-off, bench workload run |
| stop and restart of clk_ro, clk_tx, clk_core | 100 each, nothing lost | passes | bench, ro_stop, tx_stop, core_stop |
| restarted hit port ready | within 8 clk_ro cycles | passes, fourth edge at worst after a core reset, sixth after a chip reset | bench, ro_stop, port_reset |
| no port transfer while the logic behind it is in reset | none | passes, each reset alone, clock running, stopped and restarted | bench, port_reset, soft_reset, chip_reset |
| soft resets and chip reset in mid-traffic | access in the first cycle after | passes | bench, soft_reset, chip_reset, port_reset |
| no control output unknown after reset | none | passes on RTL and netlist | own four-state check after the release sign-off |
| scan shift through every chain | 8 chains | 8 chains, 2,805 shift cycles, routed netlist | own scan shift after the release sign-off |
| coverage | 90% lines and branches | 100% lines, 100% branches | release sign-off |
| mutants | 85% | 93% (28 of 30) | release sign-off |
| DRC, LVS | clean | 0 markers with the kit's extra rules, clean | release sign-off |
| die area | 7,030,000 um2 at most | 7,026,870 um2 | release sign-off |
| cells | 64,000 planned | 64,194 after synthesis | release sign-off |
| workload power, typical corner | none | 30.2 mW, 8.9 mW of it in the clock network | release sign-off |

The cell count is about twice the first estimate of about 31,000 cells, which left out the
reorder buffer's page links and the cluster table's match logic. Fewer cluster entries lose
clusters in the workload, so the table keeps 16 entries (run record "Cluster table size").

The SRAM timing comes from the kit's Liberty views at each corner. Sign-off's extraction rules for
the kit are nominal only, so max and min RC are its capacitance scaled by 1.12 and 0.88.

## Rebuilding

From a clean checkout, with the tools below installed, `make final THREADS=4` builds every stage
from synthesis to the routed database and the GDS in about 2 min 20 s, and the result is the same
at the same thread count. `make signoff THREADS=4 SIGNOFF_JOBS=8` then adds the whole sign-off and
the own checks, about 1 h 21 min in all, most of it in the DRC with the kit's extra rules.
`make handoff THREADS=4` writes the hand-off views in under a minute. `build/` may be a link to a
folder outside the checkout.

## Tools

The project needs the installed sign-off command `signoff`, which alone signs the design off, and
the synthesis, place-and-route, simulation and equivalence tools that `tools/README.rst` names with
their versions and steps; the own floorplan, clock-tree, scan-shift and four-state checks run on
them too. Open tools do the rest: Verilator for the testbench inside sign-off, OpenROAD for the
pictures, and KLayout for the GDS merge and the hand-off views check.

## Use

| command | what it does |
|---|---|
| `make test` | the landing checks that CI runs: tool check, sign-off's lock, design, bench, coverage and mutants, synthesis and placement, equivalence of the placed netlist, early sign-off on the placed design, the floorplan and four-state checks and their bad-input runs |
| `make final` | every stage to the routed database and the GDS |
| `make signoff` | the flow to GDS, the whole sign-off, then the project's own checks; `SIGNOFF_JOBS` sets sign-off's job count apart from `THREADS`, and `SIGNOFF_ARGS=--record` renews `runs/signoff.csv` |
| `make handoff` | GDS, netlist, LEF, Liberty and SPEF at the slow, typical and fast corners, SDC of both modes |
| `make check-handoff` | the LEF abstract's outline and pins against the GDS and the frozen outline |
| `make check-scan SCAN_STAGE=final`, `make check-clocks CLOCK_STAGE=final CLOCK_SPEF_DIR=build/signoff/argun_evc/parasitics` | own scan shift and clock-tree checks, the latter on sign-off's extracted SPEF after `make signoff` (without it the wires are estimated and read about 0.5 ns long) |
| `make picture`, `make picture-routed` | the layout pictures in `doc/` |

Each stage keeps a checksum list of its inputs and runs again only when their content changes.
The thread count is part of that list, because results repeat exactly only at a fixed count.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | the SystemVerilog RTL, one module per file |
| `model/`, `tb/` | reference model and self-checking testbench |
| `constraints/` | one SDC for each mode, `func` and `shift` |
| `flow/` | the Tcl flow, one script a stage |
| `checks/` | the project's own checks |
| `tools/` | all that names the team's synthesis, layout, simulation and equivalence tools |
| `signoff/` | sign-off configuration, locked limits and the pending list |
| `doc/` | specification, interface, integration notes and the design review |
| `runs/` | run table and run records |
| `tests/cases/` | bad inputs for the own checks |
