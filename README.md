# Packet buffer slice

`packet_buffer` is the shared-memory packet buffer of one 800GbE port of a
64-port data-center switch: one flat block in ASAP7 at 1.0625 GHz (941 ps),
with 22 SRAM macros. It stores the packets of the port's 32 egress queues as
linked lists of 128-byte cells in sixteen 256x128 data memories, packs small
packets of a queue into shared cells, and sends one packet for each dequeue
request of the scheduler on a 1,024-bit egress bus. The specification is
`doc/plan.rst` with the ports and registers in `doc/interface.rst`; the design
review is `doc/design_review.rst` and the integration notes
`doc/integration.rst`.

![Placed layout](doc/placement.png)

The picture shows the placement of commit 0045662, which release 1.1
keeps (its later commits change only the repair on the routed layout), on
the frozen outline (423.48 by 211.74 um): the data macros in column order
along the south edge with their bank logic in the 14 um channels, each
column's read-ahead data in a strip above it, the link and state macros at
the centre with their pin bands, and the port registers under the 2,201
north pins. The project's sign-off is the `signoff` command, and only
SIGNOFF PASS is signed off.

## Main after release 1.1: not yet signed off

Main changes the function after release 1.1 for two failing bench cases,
and the clock check after a comparison of its sinks with the netlist:

- With back-to-back 129-byte packets over all 32 queues the slice carried
  778 to 786 Gb/s, because every new cell came from the lower half of its
  bank and two of the four link macros took most link writes. A single new
  cell now comes from the upper half when the lower half's link macro holds
  a deferred write (design review F5). The workload test has a sixth phase
  of such packets.
- An access answered across a core reset lost `apb_pslverr`, since the
  core's error flag had its own reset. It now keeps its value like the read
  data (F6). `+test=core_reset` has fifteen such accesses.
- The clock check, the flow's clock summaries and the insertion report now
  take all 28 macro clock pins (the write clocks of the six register files
  were missing) and hold the 61 `pclk` flops to the insertion and skew
  limits (J1).
- "Packet buffer interface" states the admission counts, the report and
  APB bounds, the reset edges, the length limit and the egress marks as the
  design behaves.

The layout of the new RTL (runs/route-31.rst) needed a third repair round
on the routed layout when setup still fails after the second, and a repair
of the scan enable tree on extracted wires in every round. Its whole run
signoff-12 (runs/signoff-12.rst, commit 520119d) passed 21 checks, slack
and electrical among them, and failed crossings: the scan chain put chain
0's lockup latch behind the first stage of the acknowledge synchronizer.
It was stopped before its constraint audits, own checks and views had run.
Commit dc3654d orders the chain so that this cannot happen. Its whole run
signoff-13 passed crossings and 12 other checks before it ran out of memory
beside signoff-12, and its layout reads 356.3 ps of clock insertion on the
flow's own figures, over the 350 ps limit.

Open on main: a whole run to its end, alone on the machine; the clock
insertion of the layout of dc3654d; setup on that layout (-0.0 ps on the
flow's extraction). Until a whole run of main ends SIGNOFF PASS, release
1.1 below is the signed-off release, and its figures are not those of
main. Every figure of main in this section comes from runs/route-31.rst
and runs/signoff-12.rst.

## Release 1.1: signed off

Release 1.1 is commit ee3315c. Its whole run signoff-10
(runs/signoff-10.rst, runs/signoff.csv), `make signoff
SIGNOFF_ARGS=--record` from a clean clone of that commit, ended
**SIGNOFF PASS** (28 checks pass; frozen, antenna, rebuilt, levels,
faults and record had nothing to judge), every own check passed
(`make own-checks`: layout, clock, scan shift, four-state), and the
hand-off views were built from that run and passed their check.
`signoff/pending` is empty: nothing stands open. The commits after ee3315c
change run records and documents only. The whole run signoff-11
(runs/signoff-11.rst), `make signoff` from a clean clone of commit
c9e25de on main, built the same layout and ended SIGNOFF PASS with every
figure, own check and view equal to signoff-10's.

Every figure below comes from signoff-10 on commit ee3315c unless its row
names another run.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Sustained rate, both ways at once | at least 800 Gb/s | 805.5 Gb/s in the sign-off bench run; 803.4 Gb/s in `make function` (75 B 803.4, 81/129 B 829.6, 1,518 B 1,037.6, mix 1,009.7, one queue 807.7) | signoff-10, commit ee3315c; runs/workload-rate.rst |
| Dequeue latency | at most 8 cycles | 6 cycles | signoff-10, commit ee3315c |
| Testbench runs | all pass | 16 of 16 bench items | signoff-10, commit ee3315c |
| Mutants | 26 of 30, and 14 of 20 in control logic | 30 of 30, 20 of 20 | signoff-10, commit ee3315c |
| Coverage | 90% of lines and of branches | 99.165% of lines (1,069 of 1,078), 98.84% of branches (426 of 431) | signoff-10, commit ee3315c |
| Cells | planned 97,146, at most 195,000 | 95,194 in the sign-off count of synthesis (95,216 in synthesis's own count; 94,736 in the size check, buffers and ties aside), READ_AHEAD_CELLS 3; 138,863 on the routed layout | signoff-10, commit ee3315c; runs/sizing.rst, runs/placement-length-01.rst |
| Setup at SS, extracted | at least 0 | +4.4 ps (column 6's bank 1 data macro's `wd_in[65]`); +134.7 ps at TT, +190.1 ps at FF | signoff-10, commit ee3315c |
| Hold, extracted | at least 0 | +5.4 ps at FF, +11.7 ps at TT, +20.2 ps at SS (func and shift) | signoff-10, commit ee3315c |
| Utilization | 48% on the final layout | 48.91% | `make layout-check`, signoff-10, commit ee3315c |
| Scan | 16 chains within 10 flops | 16 chains of 1,153 to 1,154 flops (18,458 in all), one lockup latch; 16 of 16 traced and shifted | `make scan-shift`, signoff-10, commit ee3315c; chain lengths from signoff-11, commit c9e25de |
| No unknown control output after reset | none | none | `make four-state`, signoff-10, commit ee3315c |
| Clock insertion at SS | at most 350 ps | 339.9 ps at the latest clock pin (18,419 pins, extracted, with derates) | `make clock-check`, signoff-10, commit ee3315c |
| Clock skew | at most 80 ps | 57.0 ps (extracted) | `make clock-check`, signoff-10, commit ee3315c |
| Port registers off their mean | within 47 ps | 19.0 ps (own check); 29.6 ps in the sign-off clocks check (limit 47.05) | `make clock-check` and clocks, signoff-10, commit ee3315c |
| Hold buffers | under 10% of cell area | 5.63% | `make layout-check`, signoff-10, commit ee3315c |
| SLVT share | at most 28% of cells | 26.79% | `make layout-check`, signoff-10, commit ee3315c |
| Detailed routing | no violation | 0 violations, 0 opens, 0 shorts of 142,896 nets | signoff-10, commit ee3315c |
| IR drop | 2% per rail | 1.22% (VDD, 8.56 mV), 1.23% (VSS, 8.62 mV) | signoff-10, commit ee3315c |
| Clock slew at TT | at most 60 ps | 50.1 ps at most | signoff-10, commit ee3315c |
| DRC | none | no judged marker; the deck ran 258 rules on 190 of 946 windows | signoff-10, commit ee3315c |
| LVS | clean | no short and no open (metal traced to the cells' pins; the kit has no LVS deck) | signoff-10, commit ee3315c |
| Slew and port buffers | 0.32 ns at most; a buffer at every port | 0.287 ns at most, 15.8 fF at most (limit 23.0), every port buffered | signoff-10, commit ee3315c |
| Power | reported | 218.9 mW with the workload's activity at TT | signoff-10, commit ee3315c |
| Hand-off views | GDS, LEF, Liberty at SS and FF, netlist, SPEF, SDC per mode | all built from the signed-off layout and checked | `make views` inside signoff-10, commit ee3315c; doc/integration.rst |
| Whole sign-off | SIGNOFF PASS | SIGNOFF PASS, 28 checks | runs/signoff-10.rst, runs/signoff.csv, commit ee3315c |

The design is flat, so there is no hierarchy for flat timing across levels
to judge.

## How release 1.1 was reached

Release 1.0 (commit ddf3a77, signoff-03) ended SIGNOFF FAIL: setup
-51.8 ps at SS on the head loop, hold -14.4 ps at FF, clock insertion
388.4 ps. The head loop's logic was then rearranged (runs/head-loop-01.rst,
17 logic stages to 13), the clock tree got a 30 ps skew bound and double
spacing on its trunk nets (runs/route-28.rst, runs/clock-05.rst), the
packer's chunk scan took its length limit from the stored length
(runs/placement-length-01.rst, 3,891 cells fewer), and the repair on the
routed layout gave the data macros later clocks (commit 620288f) and kept
5 ps of setup in hand in its second round (commit ee3315c,
runs/route-30.rst). The RTL is frozen (the RTL of commit 7bb0565, see "RTL
freeze" in `doc/plan.rst`); both RTL changes since are proved equal to it
by `make equivalence-rtl`. The outline is frozen at 423.48 by 211.74 um
(89,668 um2), sized for 48% utilization. The whole runs between the two
releases are signoff-04 to signoff-09 in runs/, the last three stopped
before their end.

## Weaknesses and limits of what was checked

- Setup at SS passes by 4.4 ps and hold at FF by 5.4 ps. Both are thin:
  a top level's flat timing can read hold inside a block some ps worse
  than the block alone, so chip integration should time the block flat
  or keep that margin (doc/integration.rst).
- The 75-byte workload phase clears the line rate by only 3.4 Gb/s
  (803.4 Gb/s in `make function`).
- The cell count is 95,216 in synthesis's own count, against the plan's
  97,146 (runs/sizing.rst), after the length limit took 3,891 cells of
  compares off the chunk scan. A change that saves about 4,760 cells
  with the same behaviour was reverted because the equivalence check could
  not decide it (runs/area-slots.rst).
- One drawn mutant survives within the bar: a stuck low bit of the drop
  mode set for a refused start. The sign-off command's own proof of it does
  not finish, and `make placement-proof` proves that it changes nothing.
- The DRC deck ran on 190 of the 946 windows, a sample as the command
  draws it; the other windows were not run.
- Power and IR drop take their activity from the workload bench run
  without cell delays.
- The SRAM macros have a typical view only. Every corner times them with
  that view and twice the cells' derate (0.90 early, 1.10 late), so their
  timing at SS and FF is an estimate.
- `make -n signoff` runs the sign-off command, since its recipe calls make
  recursively.

## Use

The test command is `.ci/run`, which runs `make ci`: the sign-off command's
lock, design, testbench, coverage and mutant checks, synthesis, the flow
through placement, the equivalence check of the placed netlist, the early
sign-off on the placed DEF, the floorplan check (with its expected failure
on a bad floorplan), the drop-mode proof (with its expected failure on a
bad placement), the data bank unit test (with its expected failure on a
broken due rule) and the Murphi models.

| Target | What it does |
|---|---|
| `make function` | `signoff run --only lock,design,bench,coverage,mutants` on the RTL |
| `make placement-proof` | proof that the drop mode set for a refused start has its low bit clear |
| `make placement-proof-bad` | the same proof on a placement that cuts a packet in its first beat, which must fail |
| `make synth` | synthesis into `build/synth` |
| `make place` | floorplan, grid, scan, placement and repair into `build/flow` |
| `make equivalence` | placed, scan-stitched netlist against the RTL |
| `make equivalence-rtl REFERENCE_COMMIT=REV` | synthesized netlist against the RTL of commit REV |
| `make equivalence-rtl-bad` | the same against a broken reference, which must fail |
| `make early` | `signoff run --early` on the placed DEF |
| `make floorplan-check` | outline, macros, pin bands, pins, taps, chains and layers |
| `make picture` | `doc/placement.png` |
| `make loop-report` | the head loop's worst paths into the link macros' read inputs on the placed database, with slack and stage counts |
| `make clock-stage` | one clock trunk stage routed and extracted on a layout of its own, timed at SS |
| `make cts`, `grt`, `route`, `gds` | clock tree and repair at SS and FF, global and detailed routing, fill, GDS |
| `make signoff` | the layout to GDS, `signoff run` on every check, then `make own-checks` and `make views`; `SIGNOFF_JOBS` and `SIGNOFF_ARGS` (such as `--record`) go to the command |
| `make own-checks` | layout, clock, scan shift and four-state checks of the final layout and netlist |
| `make own-checks-bad` | the same checks on bad inputs, each of which must fail |
| `make views` | GDS, abstract, SS and FF timing models, netlist, SPEF of every corner and one stand-alone SDC per mode into `build/views`, with their check |
| `make views-check-bad` | the views check on broken views, each of which must fail |
| `make model` | the Murphi models, installing Debian's rumur if it is missing |
| `make model-broken` | the pipeline model with each of its rules broken, each of which must fail |
| `make bank-test` | one data bank against the reference of its arbitration, 200,000 random cycles |
| `make bank-test-bad` | the same on a bank with a broken due rule, which must fail |

The project needs the sign-off command `signoff` (the project's sign-off:
only SIGNOFF PASS is signed off), OpenROAD-flow-scripts with the ASAP7
platform, OpenROAD, KLayout and the team's synthesis, layout, simulation and
equivalence tools, which `tools/README.rst` lists with their versions and
the steps they run. `build/` holds every result and is never committed.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | the RTL, one module per file |
| `tb/` | testbench, reference model, macro models, netlist scan and reset benches |
| `constraints/` | SDC of the func and shift modes |
| `flow/` | flow settings and the floorplan, pin, grid, tap, scan, clock and routing scripts |
| `tools/` | everything that names the team's tools |
| `scripts/` | floorplan, layout and clock checks, chain tracer, writers and checks of the hand-off views |
| `model/` | Murphi models |
| `signoff/` | locked limits, configuration, pending items |
| `runs/` | run table, run records and sign-off figures |
| `doc/` | specification, interface, review, integration notes |
| `tests/cases/` | inputs of the project's own checks |
| `tests/formal/` | the drop-mode proof of the placement |
