# Argun-EVC

Argun-EVC is the energy-filtered electron event classifier of a hybrid-pixel readout chip. It
takes hits from four column-group ports, sorts them by arrival time, turns time-over-threshold into
energy with per-pixel calibration, joins adjacent hits into clusters and sends one 64-bit record
for each electron whose energy lies inside the window. It is built flat in IHP SG13G2 with ten
SRAMs, a 100 MHz core clock and three asynchronous clocks.

![Routed layout of release 2.0](doc/layout_compact.png)

Release 2.0's routed layout, 4,578.72 x 1,247.40 um. The ten SRAMs stand in the two macro rows,
and the logic in the channel between them. The global router's congestion is mapped in
`doc/congestion_compact.png`, release 1.4's layout in `doc/layout_metal.png`.

## Status

Release 2.0 is commit d951675: release 1.4's function, RTL and testbench laid out anew in an
outline of the same width and 287.28 um lower, with every pin on release 1.4's edge, in its order
and at its offset, so that at the chip top only the south edge moves (specification, "Release 2.0
floorplan"). The flow scripts are release 1.4's with the outline, macro and pin places found by
query (`OUTLINE=compact`), and three kinds of cells that the flow added without cause are recovered
(run record "Release 2.0"). On a clean clone of commit 6bbae03, which has every flow input of
the release, `make signoff` rebuilt releases 1.0 to 1.4 to their released DEFs and release 2.0 to
af2d3aec..., and every check passed, DRC with the kit's extra rules and the own checks included, but
`record`, for want of the recorded row (SIGNOFF FAIL, 30 passed, 2 h 42 min). The row was recorded
in commit d951675, and on a clean clone of it `signoff run signoff/argun_evc_compact.toml --release`
gave **SIGNOFF PASS** in 42 min with nothing pending (run record "Release 2.0"). Later commits
change only run records and documents.

Every release stays buildable, and the run record "Release history" gives each release's changes,
verdicts and routed DEF checksums.

| release | commit | rebuilt and signed off with |
|---|---|---|
| 1.0 | acaeac2 | `make final`, `make signoff RELEASE=1.0` |
| 1.1 | 2631068 | `make eco`, `make signoff RELEASE=1.1` |
| 1.2 | 890dd90 | `make lp`, `make signoff RELEASE=1.2` |
| 1.3 | d1e0a0d | `make spare`, `make signoff RELEASE=1.3` |
| 1.4 | ab28e3e | `make metal`, `make signoff RELEASE=1.4` |
| 2.0 | d951675 | `make compact`, `make signoff` |

Release 1.1 closed the hot pixel's unbounded ToA span, listed for release 1.0, and release 1.4 the
window register's range and the tx discard's phase dependence, listed for release 1.3. Release 2.0
changes no function. The weaknesses listed below stay open.

## Targets and results

Figures come from release 2.0's release run at commit d951675 (`signoff run --release` on a
clean clone) unless the run column says otherwise, with release 1.4's beside them. The own checks
ran after `make signoff` on a second clean clone of that commit. Run records are in `runs/`,
release 2.0's in run record "Release 2.0".

| target | specification | release 2.0 (1.4) | run |
|---|---|---|---|
| die height, width | at most 1,250 um, 4,578.72 um | 1,247.40 um (1,534.68), 4,578.72 um | release 2.0 release run |
| die area | at most 5,724,000 um2 | 5,711,495 um2 (7,026,870) | release 2.0 release run |
| pins: edge, order, offset, shape | release 1.4's | 229 of 229 equal | own pin check, `make check-pins-2.0`; frozen ports and pin order |
| workload power, typical | at most 21.0 mW | 14.63 mW (15.09) | release 2.0 release run, power |
| func mode, setup slow with OCV, hold slow / fast | >= 0 | +1.252 (+0.762), +0.308 / +0.064 (+0.044) ns | release 2.0 release run |
| shift mode, setup slow, hold slow / fast | >= 0 | +21.786 (+22.376), +0.308 / +0.064 ns | release 2.0 release run |
| recovery / removal, slow / fast | >= 0 | +2.605 / +6.515, +0.448 / +0.148 ns | release 2.0 release run |
| pulse width, slow / fast | >= 0 | +3.750 / +3.901 ns | release 2.0 release run |
| port paths (clk_ro, clk_tx, clk_cfg) | the specification's budgets | met | release 2.0 release run |
| skew within each domain | 0.7 ns | 0.422 ns (0.479), clk_core | own clock check, `make signoff` |
| insertion delay, clk_core / others | 3.0 / 2.7 ns | 2.825 (2.639) / 1.921 ns (clk_ro; 2.064) | own clock check, `make signoff` |
| utilization | 56% at RTL freeze, high for die cost | 71.8% (58.8%); standard cells 49.2% of the rows, 63.3% outside the placement regions | own floorplan check |
| static IR drop per rail | 3% | 0.02% (0.06%) | release 2.0 release run |
| hit / event throughput | 100 Mhit/s, 62.5 Mevent/s | met | release 2.0 release run, bench |
| clock stop and restart, resets in traffic, port restart | nothing lost, ready within 8 clk_ro cycles | passes | bench and gate simulation |
| no control output unknown after reset | none | passes | own four-state check |
| scan shift | 8 chains | 8 chains, the 102 spare flip-flops in none | own scan shift |
| spare reach | 300 um | 51 groups, 1,275 cells, every unit within reach | own reach check |
| coverage, mutants | 90%, 85% | 100% lines, 98.5% branches, 93% | `make signoff` |
| DRC, LVS | clean | clean | `make signoff`, DRC with the kit's extra rules |
| standard-cell area | | 1,394,561 um2 (1,434,225), 81,223 cells (84,821) | release 2.0 release run, `runs/cell_kinds.py` |
| wire length, vias | | 6.149 m (6.275), 696,675 vias (701,237) | release 2.0 release run, routing |
| global-route gcell edges over the adjusted capacity | none without free tracks | 448 (689), all with free tracks | flow's route stage |
| cells | 64,000 planned | 65,395 after synthesis | release 2.0 release run |

The kit's extraction rules are nominal only, so max and min RC are its capacitance scaled by 1.12
and 0.88.

## Known weaknesses

- A cluster of more than 63 hits is split, so its electron can be sent as several records or
  rejected (design review G1, G2).
- Three mutants survive with no test that could catch them (the access address and, drawn anew in
  release 1.4, the access data reload while the request is high, which the ring side holds
  steady then, and a divider stage's coordinate without reset).
- Two tx soft resets that assert between the third and the fourth `clk_tx` edge after the first
  bit clears can drop a record written in the one cycle after the second's E1, which only a
  `clk_tx` stop can bring about (design review W1, *Argun-EVC interface*).
- The bench checks that no record written after E1 is lost, but no check requires that the records
  held at E1 are dropped (design review W2).
- A new status bit that software reads, far from the ring's read mux, may not fit in metal alone
  with the spares (design review S1), nor may a fix on the cluster table's one-cycle update. Release
  2.0 has its own 51 groups, none in use.
- A reset just ahead of a port transfer leaves that transfer undefined, so the chip top asserts
  resets only while the ports are idle or their clocks stopped (integration notes, "Reset and
  clock-stop sequence").
- The register gates take `scan_en` as test enable, so a stuck enable shows in capture (design
  review L1), but no ATPG is run and their coverage was not measured. In release 1.4 the four copy
  flip-flops are on no chain, and a capture with the discard term high must mask the event FIFO's
  read pointer (design review W4). Release 2.0 synthesizes the copy into a chained register.
- Sign-off power comes from a simulation without cell delays, so glitch power is not counted.
- The `clk_core` insertion delay, 2.825 ns at the slow corner in release 2.0 (2.64 ns in releases 1.2 to
  1.4), leaves little to the specification's 3.0 ns, and the chip top balances against it
  (integration notes).
- Release 2.0's SRAM clock pins arrive with the registers around them, not ahead of them as
  release 1.0's plan had it, so 241 hold buffers sit on SRAM inputs (137 in release 1.4).
- The channel outside the placement regions stands at 0.63 of its rows. Trial G routed it at 0.81,
  but the spares and any later fix take from that room (specification, "Release 2.0 floorplan").
- CI takes about 20 minutes on this machine, above the 14 minutes asked for, most of it in the
  mutant runs of the function checks, whose bench now takes 56 s a run (run record "Release 2.0").
- CI places release 2.0's flow with the pins of the gap rules, since release 1.4's routed layout is
  not built there, so CI's placement is not the release's.
- Release 1.4's hand-off views were checked on a clean clone only in this release's work, and no
  release's views were read into a chip-level timing run.

## Tools

The installed sign-off command `signoff` alone signs the design off. `tools/README.rst` names the
synthesis, layout, simulation and equivalence tools with their versions and steps. Verilator,
OpenROAD and KLayout do the rest.

## Use

| command | what it does |
|---|---|
| `make test` | CI's landing checks |
| `make final`, `make eco`, `make lp`, `make spare`, `make metal`, `make compact` | release 1.0, 1.1, 1.2, 1.3, 1.4 or 2.0 to its routed database and GDS |
| `make signoff` | release 2.0 (or `RELEASE=1.4`, `1.3`, `1.2`, `1.1`, `1.0`): flow, whole sign-off, own checks |
| `make handoff`, `make check-handoff-2.0` | release 2.0's hand-off views and their check against release 1.4's LEF |
| `make check-pins-2.0` | every pin of release 2.0 against release 1.4's edge, order, offset and shape |
| `make picture-compact`, `make picture-congestion` | release 2.0's layout picture and congestion maps |
| `make compact-spare-plan`, `make check-spare-reach` | release 2.0's spare group table; the spares' reach on a layout |
| `make mask-list` | the GDS layers that differ between releases 1.3 and 1.4 |
| `runs/cell_kinds.py` | the cells of a routed DEF by the step that added them |
