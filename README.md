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

The design gives **SIGNOFF PASS** in the second whole sign-off (run record "Second whole
sign-off", `make signoff` on a clean clone at commit f29ab34): every check of the sign-off command
passed in both modes at the slow, typical and fast corners, DRC with the kit's extra rules and LVS
included, and the project's own floorplan, four-state, scan shift and clock-tree checks passed
after it. The layout is that of commit 15afd75. Later commits change only documents and run
records. The first whole sign-off (commit e965627) had failed on unbuffered scan inputs, mutants
below the bar and the missing run record; all three are closed.

One item stays on the pending list, as a project row: the locked planned size of 62,000 cells is
twice the requirements' estimate of about 31,000. The design is not cut to fit that estimate.

RTL freeze: the RTL is frozen at commit 77dd863. After the freeze an RTL change needs a reason
from a report, a review or a failing test. The frozen outline at 56% utilization of the counted
cells is a die of 4,578.72 x 1,534.68 um (7.03 mm2) with a core of 4,558.56 x 1,519.56 um.

Open weaknesses, found by reading the RTL against the specification and not yet fixed:

- A hit port's ready output falls only at the second `clk_ro` edge after its soft reset asserts,
  and not at all while `clk_ro` is stopped, so a port can take up to two hits while its domain is
  in reset. Nothing is lost, because the FIFO pointers are not reset, but the rule that no port
  accepts a transfer while the logic behind it is in reset is not met to the letter.
- The serializer can send up to three more words after the serializer soft reset asserts.
- Two mutants survive with no test that could catch them: the access address reload while the
  request is high rewrites the held value, and a divider stage's coordinate without reset moves
  only beside a cleared valid bit.
- A pixel that fires more often than the cluster window keeps its entry open, and its ToA span can
  pass half the range, where the modular time order no longer holds. The RTL has no guard.

The design is flat, so flat timing across a hierarchy has nothing to judge.

## Targets and results

Figures come from the second whole sign-off (commit f29ab34, layout of 15afd75) unless the run
column says otherwise.
Runs are recorded in `runs/` and listed in `runs/runs.csv`.

| target | specification | measured | run |
|---|---|---|---|
| setup, func, slow corner | >= 0 | +1.405 ns | second whole sign-off |
| hold, func, slow / fast corner | >= 0 | +0.291 / +0.076 ns | second whole sign-off |
| setup, shift, slow corner | >= 0 | +20.447 ns | second whole sign-off |
| hold, shift, slow / fast corner | >= 0 | +0.291 / +0.076 ns | second whole sign-off |
| hit port inputs, ready output (clk_ro) | 5.6 ns in, 5.0 ns out | met, no failing port path | second whole sign-off |
| serializer outputs, ready input (clk_tx) | 4.0 ns out, 3.6 ns in | met, no failing port path | second whole sign-off |
| ring (clk_cfg) | 40 ns each way | met, no failing port path | second whole sign-off |
| skew within each domain | 0.7 ns | clk_core 0.487, clk_ro 0.126, clk_tx 0.032, clk_cfg 0.022 ns (slow, extracted) | own clock check after the second whole sign-off |
| insertion delay, clk_core | 3.0 ns | 2.497 ns (slow, extracted) | own clock check after the second whole sign-off |
| insertion delay, other clocks | 2.7 ns | clk_ro 1.663, clk_tx 0.981, clk_cfg 0.827 ns | own clock check after the second whole sign-off |
| utilization at RTL freeze | 56% | 55.9% at the floorplan, 57.0% placed | own floorplan check after the second whole sign-off |
| static IR drop per rail | 3% | 0.06% (0.73 mV) | second whole sign-off |
| hit throughput | 100 Mhit/s | 100.0 Mhit/s | second whole sign-off, bench workload run |
| event throughput | 62.5 Mevent/s | 62.5 Mevent/s | second whole sign-off, bench workload run |
| stop and restart of clk_ro, clk_tx, clk_core | 100 each, nothing lost | passes | bench, ro_stop, tx_stop, core_stop |
| restarted hit port ready | within 8 clk_ro cycles | passes | bench, ro_stop and soft_reset |
| soft resets and chip reset in mid-traffic | access in the first cycle after | passes | bench, soft_reset, chip_reset |
| no control output unknown after reset | none | passes on RTL and netlist | own four-state check after the second whole sign-off |
| scan shift through every chain | 8 chains | 8 chains, 2,804 shift cycles, routed netlist | own scan shift after the second whole sign-off |
| coverage | 90% lines and branches | 100% lines, 100% branches | second whole sign-off |
| mutants | 85% | 93% (28 of 30) | second whole sign-off |
| DRC, LVS | clean | 0 markers, clean | second whole sign-off |
| workload power, typical corner | none | 30.5 mW, 9.2 mW of it in the clock network | second whole sign-off |
| cells | about 31,000 | 63,947 after synthesis | second whole sign-off |

The cell count is about twice the requirements' estimate. Fewer cluster entries lose clusters in
the workload, so the table keeps 16 entries (run record "Cluster table size"). The locked planned
size is 62,000 cells, and this mismatch is listed in `signoff/pending`.

The SRAM timing comes from the kit's Liberty views at each corner. Sign-off's extraction rules for
the kit are nominal only, so max and min RC are its capacitance scaled by 1.12 and 0.88.

## Tools

The project needs the installed sign-off command `signoff`, which alone signs the design off, and
the synthesis, place-and-route, simulation and equivalence tools that `tools/README.rst` names with
their versions and steps. Open tools do the rest: Verilator for the testbench, OpenROAD for the
pictures and the clock check, and KLayout for the GDS merge.

## Use

| command | what it does |
|---|---|
| `make test` | the landing checks that CI runs: tool check, sign-off's lock, design, bench, coverage and mutants, synthesis and placement, equivalence of the placed netlist, early sign-off on the placed design, the floorplan and four-state checks and their bad-input runs |
| `make final` | every stage to the routed database and the GDS |
| `make signoff` | the flow to GDS, the whole sign-off, then the project's own checks; `SIGNOFF_JOBS` sets sign-off's job count apart from `THREADS`, and `SIGNOFF_ARGS=--record` renews `runs/signoff.csv` |
| `make handoff` | GDS, netlist, LEF, Liberty and SPEF at the slow, typical and fast corners, SDC of both modes |
| `make check-scan SCAN_STAGE=final`, `make check-clocks CLOCK_STAGE=final` | own scan shift and clock-tree checks |

Each stage keeps a checksum list of its inputs and runs again only when their content changes.
The thread count is part of that list, because results repeat exactly only at a fixed count.
`build/` may be a link to a folder outside the checkout.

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
