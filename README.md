# Argun-EVC

Argun-EVC is the energy-filtered electron event classifier of a hybrid-pixel readout chip. It
takes hits from four column-group ports, sorts them by arrival time, turns time-over-threshold into
energy with per-pixel calibration, joins adjacent hits into clusters and sends one 64-bit record
for each electron whose energy lies inside the window. It is built flat in IHP SG13G2 with ten
SRAMs, a core clock of 125 MHz (releases 3.0 to 3.4; 100 MHz up to release 2.0) and three
asynchronous clocks.

![Routed layout of release 3.4](doc/layout_fast_3.4.png)

Release 3.4's routed layout, 4,578.72 x 1,247.40 um, release 3.0's outline and pins. The ten SRAMs
stand in the two macro rows, and the logic in the channel between them. The global router's
congestion is mapped in `doc/congestion_fast_3.4.png`. Release 3.3's layout is in
`doc/layout_fast_3.3.png`, release 3.2's in `doc/layout_fast_3.2.png`.

## Status

Release 3.4 is release 3.3 with merges of any number of entries taken in the hit's cycle: a hit that
links k open entries adds the lowest with it, and the others become parts of the joined entry, added
one a cycle while the table goes on (specification, "Release 3.4 wide merge"; run record
"Release 3.4"). The bench's `merge_wide` case, groups of four and of five hits whose last hit links
three or four parts, fails on release 3.3 at 0.669 and 0.623 hit per core cycle and passes on
release 3.4 at 1.000 and 1.000, with every record checked. Synthesis aims at 100% of the period for
this release, which keeps the netlist under the size bar (`tools/README.rst`).

Release 3.4 is laid out anew. The clock tree moves each gate's lone buffer beside it, gives the
cluster table's gated branches strong cells and brings the four earliest SRAMs and their output
registers' gates one buffer later, and the event FIFO's read registers join the serializer's region
after global placement. Both figures that release 3.3 missed now pass: `clk_core`'s skew with the
SRAM clock pins is 0.684 ns and the spare reach 264.2 um. `make fast34` builds routed DEF
d686d94c... from the flow inputs of commit 4462dbb, with every earlier release rebuilt to its own DEF.
On that DEF every sign-off check but the DRC passed, in parts, and every own check passed (run record
"Release 3.4"). **Release 3.4 is not signed off**: the whole `make signoff` with the DRC and its
recorded row, and the release run, on clean clones, are still to run. CI passed 10 of 10 in 22 min
on a clean clone of 56a9a09. The figures below come from those runs on DEF d686d94c, the mutants
and coverage from that CI run.

| figure | limit | release 3.4 | release 3.3 |
|---|---|---|---|
| groups of four / five hits (merge_wide case) | 0.99 hit per core cycle | 1.000 / 1.000 | 0.669 / 0.623 (fail) |
| two-part clusters (merge_rate case) | 0.99 hit per core cycle | 1.000 | 1.000 |
| bench runs, coverage lines / branches, mutants (control) | 85% (70%) mutants | 12 of 12, 100% / 97.9%, 93.3% (75.0%) | 12 of 12, 100% / 98.1%, 90.0% (85.0%) |
| func setup, slow with OCV | >= 0 | +0.080 ns | +0.025 ns |
| hold, slow and fast | >= 0 | +0.110 ns | +0.090 ns |
| output capacitance, slew, fanout | the limits | met | met |
| insertion delay, clk_core / clk_ro, slow | 3.0 / 2.7 ns | 2.598 / 2.186 ns | 2.870 / 2.034 ns |
| skew within each domain, slow | 0.7 ns | 0.684 ns (clk_core with its SRAM pins) | 0.756 ns (miss) |
| workload power, typical | 21.0 mW | 18.166 mW | 18.231 mW |
| static IR drop per rail | 3% | 0.023% | 0.034% |
| DRC, LVS | clean | DRC not run, LVS clean | clean |
| cells after synthesis | 96,000 (1.5 times 64,000) | 95,776 | 95,176 |
| spare reach | 300 um | 264.2 um, 73 groups | 307.7 um (miss), 51 groups |
| utilization; cells outside the regions | band 62% to 84% | 81.3%; 81.0% of the rows, target 0.82 | 80.6%; 79.5% |
| routed DRC by the router | 0 | 0 | 0 |
| pins: edge, order, offset | release 3.0's | 229 of 229 equal | 229 of 229 equal |

Release 3.3 (merges of one entry with the hit) is signed off by the sign-off command but not by every
own check: on a clean clone of 44218b4 `make signoff` gave **SIGNOFF PASS** (30 passed, 2 h 42 min),
and its own checks missed `clk_core`'s skew (0.756 ns) and the spare reach (307.7 um); its release run
was not made (run record "Release 3.3").

Release 3.2 (pixel slots and merges, order-free clusters) is signed off by the sign-off command but
not by every own check: on a clone of fe62763 `make signoff` gave **SIGNOFF PASS** (30 passed, 2 h
56 min) and its own clock-tree check missed at the slow corner, `clk_core` at 3.071 ns with 0.901 ns
of skew and `clk_ro` at 2.808 ns, and on a clean clone brought to cd4b101 the release run gave
**SIGNOFF PASS** (31 passed, 74 min) (run record "Release 3.2").

Release 3.1 (24 entries, bounding-box joins) is not signed off: its working build met setup
and hold at sign-off and missed `clk_core`'s insertion delay, 3.198 ns against 3.0 ns (run record
"Release 3.1", `signoff/pending`).

Release 3.0 is built from commit d403008 (later commits change only run records and documents): release 2.0's function at a 125 MHz core clock, in release 2.0's
die and with its pins on the same edges, in the same order and at the same offsets, so that the
chip top can take either grade (specification, "Release 3.0 speed grade"). Release 2.0's RTL at
8 ns failed only on SRAM reads. The RTL patch (`eco/argun_evc_3.0.patch`) puts clock gates on the
SRAM output registers, copies the cluster table's joined-entry select and keeps the idle time at
640 ns, and the flow (`OUTLINE=compact GRADE=fast`) clocks each SRAM ahead of its output registers
from the gate's input (run record "Release 3.0").

`make fast` rebuilt release 3.0 on clean clones to DEF 3561cc9f..., the working build's, with
releases 1.0 to 2.0 unchanged. On a clean clone of d403008 `make signoff` gave
**SIGNOFF PASS** (31 passed, DRC with the kit's extra rules and `record` included, 2 h 20 min), and
every own check passed but the spare reach, listed in `signoff/pending` (flip-flops 306 and 333 um
from a free clock leaf against 300 um). On a second clean clone, of 47f2584 (the same flow inputs), `signoff run signoff/argun_evc_fast.toml
--release` gave **SIGNOFF PASS** in 41 min with nothing open. The
own spare reach check stays a listed miss, so release 3.0 is signed off by the command but not
by every own check. CI passed 10 of 10 in 16 min 25 s, and `make
check-handoff-3.0` passed (run record "Release 3.0").

Release 2.0's whole `make signoff RELEASE=2.0` ran again on a clean clone of d5421a6, after its row
was recorded, and gave **SIGNOFF PASS** (31 passed, DRC with the kit's extra rules included), with
every own check passing (run record "Release 2.0").

Every release stays buildable, and the run record "Release history" gives each release's changes,
verdicts and routed DEF checksums.

| release | commit | rebuilt and signed off with |
|---|---|---|
| 1.0 | acaeac2 | `make final`, `make signoff RELEASE=1.0` |
| 1.1 | 2631068 | `make eco`, `make signoff RELEASE=1.1` |
| 1.2 | 890dd90 | `make lp`, `make signoff RELEASE=1.2` |
| 1.3 | d1e0a0d | `make spare`, `make signoff RELEASE=1.3` |
| 1.4 | ab28e3e | `make metal`, `make signoff RELEASE=1.4` |
| 2.0 | d951675 | `make compact`, `make signoff RELEASE=2.0` |
| 3.0 | d403008 | `make fast`, `make signoff RELEASE=3.0` |
| 3.1 | not released | `make fast31`, `make signoff RELEASE=3.1` |
| 3.2 | 5979670 (flow inputs) | `make fast32`, `make signoff RELEASE=3.2` |
| 3.3 | 75b7afa (flow inputs) | `make fast33`, `make signoff RELEASE=3.3` |
| 3.4 | not released; flow inputs of 4462dbb | `make fast34`, `make signoff` |

Release 3.0 changes no function at the ports: the records, registers and every latency in core
cycles are release 2.0's. The weaknesses listed below stay open.

## Release 3.0 targets and results

Figures of release 3.0 come from its recording run on the working build (DEF 3561cc9f..., which
the clean-clone runs rebuilt) and the own checks on its extraction, unless the run column says
otherwise, with release 2.0's beside them. Run records are in `runs/`, release 3.0's in run record
"Release 3.0".

| target | specification | release 3.0 (2.0) | run |
|---|---|---|---|
| core clock | 8.0 ns (10.0 ns for release 2.0) | 8.0 ns | constraints, sign-off |
| hit / event throughput | 125 Mhit/s, 62.5 Mevent/s | 125.0, 62.5 (100.0, 62.5) | bench |
| die height, width, area | at most 1,250 um, 4,578.72 um, 5,724,000 um2 | 1,247.40 um, 4,578.72 um, 5,711,495 um2 (same) | recording run |
| pins: edge, order, offset, shape | release 2.0's | 229 of 229 equal | own pin check, `make check-pins-3.0`; frozen ports and pin order |
| workload power, typical | at most 21.0 mW | 15.50 mW (14.63) | recording run, power |
| func mode, setup slow with OCV, hold slow / fast | >= 0 | +0.050 (+1.252), +0.225 / +0.077 (+0.308 / +0.064) ns | recording run |
| shift mode, setup slow, hold slow / fast | >= 0 | +23.034 (+21.786), +0.225 / +0.077 ns | recording run |
| recovery / removal, slow / fast | >= 0 | +1.818 / +5.409, +0.710 / +0.241 (+2.605 / +6.515, +0.448 / +0.148) ns | recording run |
| port paths (clk_ro, clk_tx, clk_cfg) | the specification's budgets | met | recording run |
| skew within each domain | 0.7 ns | 0.676 ns (0.422), clk_core with its SRAM pins | own clock check |
| insertion delay, clk_core / others | 3.0 / 2.7 ns | 2.496 (2.825) / 2.492 ns (clk_ro; 1.921) | own clock check |
| SRAM lead over their output registers | more than the read misses by (0.26, 0.39 ns) | 0.382 to 0.462 ns single-port, 0.488 to 0.503 ns two-port; reads +0.050 ns at worst | `runs/sram_lead.tcl` |
| utilization | 56% at RTL freeze, high for die cost | 72.2% (71.8%); standard cells 50.0% of the rows, 64.9% outside the placement regions (49.2%, 63.3%) | recording run, own floorplan check |
| static IR drop per rail | 3% | 0.03% (0.02%) | `make signoff` |
| clock stop and restart, resets in traffic, port restart | nothing lost, ready within 8 clk_ro cycles | passes at 8 ns | bench |
| no control output unknown after reset | none | passes | own four-state check |
| scan shift | 8 chains | 8 chains, the 116 spare flip-flops in none | own scan shift |
| spare reach | 300 um | 58 groups, 1,450 cells; flip-flops 332.8 um in u_reorder and 306.2 um in u_calib (miss) | own reach check |
| coverage, mutants | 90%, 85% | passed; 93.3%, control 95% | `make signoff` |
| DRC, LVS | clean | clean | `make signoff`, DRC with the kit's extra rules |
| standard-cell area | | 1,418,126 um2 (1,394,561), 82,563 cells (81,223) | recording run, `runs/cell_kinds.py` |
| wire length, vias | | 6.474 m (6.149), 694,952 vias (696,675) | recording run, routing |
| global-route gcell edges over the adjusted capacity | none without free tracks | 838 (448), all with free tracks | flow's route stage |
| cells | 64,000 planned | 65,499 after synthesis (65,385) | recording run |

The kit's extraction rules are nominal only, so max and min RC are its capacitance scaled by 1.12
and 0.88.

## Known weaknesses

- A cluster of more than 63 hits is split, so its electron can be sent as several records or
  rejected (design review G1, G2).
- Mutants survive that no test could catch. Release 3.0's draw left three: the ring access address
  reloaded while the request is low, a divider stage's coordinate without reset, and the ring's
  `registers_open` without reset. Release 3.1's bench adds a ring strobe at the first `clk_cfg` edge
  after the chip reset ends, held over four edges, and the third still survives it: the register
  differs only in that first cycle, in which the same reset has cleared the shift register, so the
  frame decoded is the all-zero no-operation and no port can show the difference. No equivalence
  proof of it was run. Release 3.0's mutant 27 is proved equal to the design from the chip reset
  in the func mode by the equivalence checker (`make mutant-proofs`, `tools/mutant_proofs.log.txt`);
  with `test_mode` free, and for mutant 9, the checker gave no answer. Release 3.1's own draw (CI on a
  clean clone of acf231d) scores 86.7%, control 95%, with survivors 3 (`u_reorder.spare_hit` without
  reset), 6 (`u_classify.stage_x` without reset), 9 and 29 (release 3.0's 9 and 27) and control 107
  (the access data loaded as mutant 9 loads the address). Survivors 3, 6 and 107 were not examined.
- Two tx soft resets that assert between the third and the fourth `clk_tx` edge after the first
  bit clears can drop a record written in the one cycle after the second's E1, which only a
  `clk_tx` stop can bring about (design review W1, *Argun-EVC interface*).
- The bench checks that no record written after E1 is lost, but no check requires that the records
  held at E1 are dropped (design review W2).
- A new status bit that software reads, far from the ring's read mux, may not fit in metal alone
  with the spares (design review S1), nor may a fix on the cluster table's one-cycle update. Release
  3.1 has its own 58 groups, none in use. Release 3.0's spare flip-flops reach 332.8 um in
  `u_reorder` and 306.2 um in `u_calib` against 300 um, a miss that release 3.1 does not have.
- A reset just ahead of a port transfer leaves that transfer undefined, so the chip top asserts
  resets only while the ports are idle or their clocks stopped (integration notes, "Reset and
  clock-stop sequence").
- The register gates take `scan_en` as test enable, so a stuck enable shows in capture (design
  review L1), but no ATPG is run and their coverage was not measured. In release 1.4 the four copy
  flip-flops are on no chain, and a capture with the discard term high must mask the event FIFO's
  read pointer (design review W4). Release 2.0 synthesizes the copy into a chained register.
- Sign-off power comes from a simulation without cell delays, so glitch power is not counted.
- Release 3.1's `clk_core` insertion delay misses: 3.198 ns at the slow corner against 3.0 ns
  (release 3.0: 2.496). The tree builder gave the 24-entry table's registers a tree of its own
  depth, and one build of the same RTL before the last RTL change read 2.871 ns. Its skew with the
  SRAM clock pins is 0.655 ns of the 0.7 ns allowed (release 3.0: 0.676). The cause of the
  insertion rise was not examined further.
- Release 3.1 has 111 scan data inputs behind hold buffers (release 3.0: 251, release 2.0: 65). The
  remaining ones sit at the boundaries between gate groups and were not read further.
- At 24 entries the cluster table still evicts under denser real-time traffic than the bench's case:
  a model of two-hit clusters with exponential gaps at 125 Mhit/s and TW = 4 gives about 23
  evictions a ms, and TW = 32, the reset value, evicts at any rate near full (design review T1, T2;
  not run in the bench).
- Release 3.3's `clk_core` skew with the SRAM clock pins misses the own clock check at the slow
  corner: 0.756 ns against 0.7 ns, from the reorder SRAM's clock pin, which leads its output
  registers by 0.51 ns for its reads, to hit FIFO 0's read registers and the cluster table's entry
  registers, up to 600 um from their gates. Sizing the gated branches in the repair stage and a
  tree buffer distance were tried and were worse (run record "Release 3.3"). Release 3.2's trees
  missed insertion and skew (3.071, 0.901 and 2.808 ns). The chip top's clock balance must allow
  for the skew while the miss stands (integration notes). Release 3.4 meets the skew at 0.684 ns,
  16 ps inside the limit: its second layout read 0.735 ns before the four earliest SRAMs came later,
  so the figure moves with the placement by some 40 ps, and u_rob_hi's reads keep +0.080 ns.
- Release 3.3's spare cells reach every unit within 300 um but u_calib's (307.7 um), u_tx's (302.5 um)
  and one u_event_fifo flip-flop's (301.0 um), since the spare stage's room of 40 um let the
  legalizer move spare cells up to 62 um from their group centres (`signoff/pending`). Release 3.4
  reaches every unit within 264.2 um, with a plan of 250 um and the event FIFO's read registers in
  the serializer's region.
- The hit FIFOs' read paths through the merge read -0.414 ns placed at 20 entries in release 3.1's
  trials and met after the tree. In release 3.2's denser layout they meet sign-off only after the
  repair stage moves the hit FIFOs' clock gates out of their regions (+0.055 ns; -0.128 ns before),
  so a flow change that keeps the gates in the regions would miss again.
- The standard cells outside the placement regions fill 81.0% of those rows in release 3.4's working
  build (release 3.3: 79.5%), which is placed at a target density of 0.82 (release 3.1: 69.8%
  at 0.70). The floorplan check takes the placement target as its bound, so a later fix that adds
  cells outside the regions has about 1% of the rows left before it must raise the target. The
  spares come near every unit only because the cells around each group shift to make room for its
  flip-flops.
- Release 3.2's to 3.4's clusters are the same in every arrival order only while no entry reaches
  the guard's bounds, nothing is evicted and no hit comes late or after the idle time
  (specification, "Order-dependent cases"). Near a bound, which entry a hit joins also depends on
  the classifier's backpressure, and release 3.3 offers entries in other cycles than release 3.2
  (design review, V2). The 64 pixel slots hold the peak of the bench's real-time case, but a
  model of longer real-time runs asks for up to 65 slots with evenly drawn gaps and 77 with
  exponential gaps, which then evict (design review, U1), and a large cluster can run out of slots
  before its 63rd hit while other entries hold slots.
- From release 3.4 a merge of any number of entries costs no table cycle within its bounds, but the
  table still holds in a few cases (specification, "Join, open and close"): a merge whose parts
  may reach 59 hits (three parts or more, a part of 15 hits or more, more than 30 hits in the two
  entries read) or leave the hit's 4,096-count page holds for one cycle a part, as release 3.3 held
  every merge of two or more entries; a hit that matches a root whose parts wait, and another entry,
  waits for them (one cycle in the review's groups of six); and a hit that matches several entries
  waits while four merges have parts waiting. A track holds an entry for each part until its
  linking hits arrive (design review, U5, W3, W4).
- Release 3.4's netlist is 95,786 cells, 214 below the size bar, only at a synthesis aim of 100% of
  the period; at 98% it was 96,044. The parts cost about 3,300 cells at one aim, 650 of them in the
  two bank buses, and any later logic in the cluster table has no room left under the bar. At 100%
  the classifier's divider stages leave synthesis about 0.8 ns long and rely on the flow's repair.
- No bench run merges while the serializer holds `evt_ready` low, the case in which a merge borrows
  the classifier's port from an offered entry (design review, U7).
- CI took 22 min on a clean clone of 56a9a09 (10 of 10 passed), most of it in the mutant runs,
  whose bench takes about 80 s against the 40 s that keeps them fast. Its mutant draw scores 93.3%
  (control 75.0%) with survivors 9 and control 109 (`u_cfg_cross.req_sync` stuck at 1 for the access
  address and data), 22 (the merge hold's page test of the second entry below the hit's page stuck
  at 0; by reasoning it changes no record, since the hold it drops follows a merge to a page
  difference of exactly 2, from which the next two hits cannot reach the stop at 4), control 95 (a
  merge's slot move into `slot_entry` stuck at 0, which the link case's slot-move and hand-over
  groups do not catch either), control 104 and 108 (entries 4 and 18's field writes stuck for their
  one-page flags) and control 106 (`is_hit` stuck at 1 in a slot's load enable). The one-page flag
  changes only the holds of merges with parts across a page boundary, which no run sends. These
  survivors have no better test yet and were not proved. Control 102 (an entry's late flag written in
  every cycle) survived until the link case gained 22 clusters open at once with late hits.
- CI places release 3.4's flow with the pins of the gap rules, since release 3.0's routed layout is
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
| `make final`, `make eco`, `make lp`, `make spare`, `make metal`, `make compact`, `make fast`, `make fast31`, `make fast32` | release 1.0, 1.1, 1.2, 1.3, 1.4, 2.0, 3.0, 3.1 or 3.2 to its routed database and GDS |
| `make fast34`, `make fast33` | release 3.4 or 3.3 to its routed database with spares and GDS |
| `make signoff` | release 3.4 (or `RELEASE=3.3`, `3.2`, `3.1`, `3.0`, `2.0`, `1.4`, `1.3`, `1.2`, `1.1`, `1.0`): flow, whole sign-off, own checks |
| `make handoff RELEASE=3.4`, `make check-handoff-3.4`, `make check-pins-3.4` | release 3.4's hand-off views and pins against release 3.0's |
| `make fast34-function`, `make fast34-checks` | release 3.4's function checks; its own checks after a sign-off run |
| `make picture-fast34`, `make picture-congestion-fast34`, `make fast34-spare-plan` | release 3.4's layout picture, congestion map and spare group table |
| `make handoff RELEASE=3.2`, `make check-handoff-3.2`, `make check-pins-3.2` | release 3.2's hand-off views and pins against release 3.0's |
| `make fast32-function` | release 3.2's function checks: bench at 8 ns, coverage, mutants |
| `make picture-fast32`, `make picture-congestion-fast32`, `make fast32-spare-plan` | release 3.2's layout picture, congestion map and spare group table |
| `make handoff RELEASE=3.1`, `make check-handoff-3.1` | release 3.1's hand-off views and their check against release 3.0's LEF |
| `make check-pins-3.1` | every pin of release 3.1 against release 3.0's |
| `make fast31-function` | release 3.1's function checks: bench at 8 ns, coverage, mutants |
| `make picture-fast31`, `make picture-congestion-fast31`, `make fast31-spare-plan` | release 3.1's layout picture, congestion map and spare group table |
| `runs/table_rate.sh SOURCE` | the real-time case at 16, 20 and 24 entries |
| `make handoff`, `make check-handoff-3.0` | release 3.0's hand-off views and their check against release 2.0's LEF |
| `make check-pins-3.0`, `make check-pins-2.0` | every pin of release 3.0 against release 2.0's, of release 2.0 against release 1.4's |
| `make fast-function` | release 3.0's function checks: bench at 8 ns, coverage, mutants |
| `make picture-fast`, `make picture-congestion-fast` | release 3.0's layout picture and congestion map |
| `make fast-spare-plan`, `make check-spare-reach` | release 3.0's spare group table; the spares' reach on a layout |
| `make mask-list` | the GDS layers that differ between releases 1.3 and 1.4 |
| `runs/cell_kinds.py`, `runs/sram_lead.tcl`, `runs/path_classes.tcl` | cells by the step that added them; each SRAM's clock lead; failing endpoints by unit and class |
