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

The picture shows the placement of run route-19 on the frozen outline
(423.48 by 211.74 um): the data macros in column order along the south edge
with their bank logic in the 14 um channels, each column's read-ahead data
in a strip above it, the link and state macros at the centre with their pin
bands, and the port registers under the 2,201 north pins.

## Status

The slice is not signed off. The RTL is frozen (the RTL of commit 7bb0565,
see "RTL freeze" in `doc/plan.rst`), and the outline is frozen at 423.48 by
211.74 um (89,668 um2), sized for 48% utilization. The latest layout,
route-19, is the first on the frozen outline whose nets all routed, and the
whole sign-off run on it (signoff-02, SIGNOFF FAIL) passes every check but
routing, LVS, slack and electrical: detailed routing leaves 421 violations (133 shorts in
LVS) in the crowded centre around the link macros, setup misses by 93.5 ps
at SS, seven pins exceed the slew limit and four scan outputs have no
buffer. Of the project's own checks, clock insertion misses by 9.5 ps and
the rest pass. `signoff/pending` lists every miss.

Figures come from these sources:

- RTL, testbench, coverage and mutants: the RTL of 7bb0565, `make function`,
  and the same checks inside signoff-02.
- Layout and sign-off: route-19, built from the flow of commit f579914 on
  four threads (runs/route-19.rst), and the whole sign-off run signoff-02 on
  it, from a clean clone of f579914 (runs/signoff-02.rst, runs/signoff.csv).
- Trials on the frozen outline: runs/route-12.rst to route-20.rst.

Commits 03a3d51 (route-20: scan output buffers, a slew margin, repeaters on
long wires, x8 clock gates) and the pin bands that reach past the macro ends
(route-21) changed the flow, so `make signoff` on a clean checkout now builds
the layout of route-21, not route-19. Release 1.0 is the sign-off run of
that build. Until its figures replace them, the
table gives those of route-19 and signoff-02.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Sustained rate, both ways at once | at least 800 Gb/s | 803.4 Gb/s (75 B 803.4, 81/129 B 829.6, 1,518 B 1,037.6, mix 1,009.7, one queue 807.7); 805.5 in the sign-off run | bench `test=workload`, runs/workload-rate.rst |
| Dequeue latency | at most 8 cycles | 6 cycles | bench `test=latency` |
| Testbench runs | all pass | 12 of 12 | `make function` |
| Mutants | 26 of 30, and 14 of 20 in control logic | 29 of 30, 20 of 20 | `make function` |
| Coverage | 90% of lines and of branches | 99.1% of lines, 98.8% of branches | `make function` |
| Cells | planned 97,146, at most 195,000 | 97,168 after synthesis (READ_AHEAD_CELLS 3) | runs/sizing.rst |
| Setup at SS, extracted | at least 0 | -93.5 ps on 353 of 39,818 endpoints (link read loop, design review G2) | route-19 / signoff-02, commit f579914 |
| Hold at FF, extracted | at least 0 | +0.9 ps (func); shift +16.7 ps at SS | route-19 / signoff-02, commit f579914 |
| Utilization | 48% on the final layout | 48.72% | `make layout-check`, route-19 / signoff-02, commit f579914 |
| Scan | 16 chains within 10 flops | 16 chains of 1,153 to 1,154 flops, one lockup latch, every chain shifts | `make scan-shift`, route-19 / signoff-02, commit f579914 |
| No unknown control output after reset | none | none | `make four-state`, route-19 / signoff-02, commit f579914 |
| Clock insertion at SS | at most 350 ps | 359.5 ps (extracted) | `make clock-check`, route-19 / signoff-02, commit f579914, runs/clock-insertion-route-19.rst |
| Clock skew | at most 80 ps | 67.8 ps (extracted) | `make clock-check`, route-19 / signoff-02, commit f579914 |
| Port registers off their mean | within 47 ps | 21.9 ps | `make clock-check`, route-19 / signoff-02, commit f579914 |
| Hold buffers | under 10% of cell area | 3.93% | `make layout-check`, route-19 / signoff-02, commit f579914 |
| SLVT share | at most 28% of cells | 23.25% | `make layout-check`, route-19 / signoff-02, commit f579914 |
| Detailed routing | no violation | 421 left, every net routed | runs/route-19.rst, commit f579914 |
| IR drop | 2% per rail | 1.2% (VDD, 8.6 mV), 1.2% (VSS, 8.6 mV) | route-19 / signoff-02, commit f579914 |
| Clock slew at TT | at most 60 ps | every clock pin under 60 ps | route-19 / signoff-02, commit f579914 |
| DRC | none | no judged marker in the 190 of 946 windows that the deck ran | route-19 / signoff-02, commit f579914 |
| LVS | clean | 133 shorts | route-19 / signoff-02, commit f579914 |
| Slew and port buffers | 0.32 ns at most; a buffer at every port | 7 pins at 0.388 ns; scan_out[12] to [15] without buffer | route-19 / signoff-02, commit f579914 |
| Hand-off views | GDS, LEF, Liberty at SS and FF, netlist, SPEF, SDC per mode | all built and checked, from a layout that is not signed off | `make views`, route-19 / signoff-02, commit f579914, doc/integration.rst |
| Whole sign-off | SIGNOFF PASS | SIGNOFF FAIL: 20 checks pass; routing (483 markers) and LVS (133 shorts) open; slack (setup -93.5 ps) and electrical (7 slew pins, 4 unbuffered scan outputs) fail; IR, DRC and clocks failed only on pending rows under which nothing failed any more (removed since) | runs/signoff-02.rst, runs/signoff.csv, route-19 / signoff-02, commit f579914 |

The design is flat, so there is no hierarchy for flat timing across levels
to judge.

## Open items

- Detailed routing of route-19 leaves 421 violations, most west of the east
  link pair and at link macro 1's pin edge, where the head loop's logic
  meets the link macros' pins (runs/route-19.rst). Three attempts at the
  crowded centre are recorded: more room at the macros (route-13), padding
  (route-14) and flat rotator selects (route-17, taken back because they
  made the demand four times worse). A second call of the router closed
  the open nets (route-19); further calls gain nothing.
- Setup misses by 93.5 ps at SS on 353 endpoints. The worst is the
  unpacker's loop from one link read to the next read address, which runs
  between the two link pairs (design review G2); the aligner's plan loop
  and the packer's stage-2 placement follow (route-13 to route-19).
- Clock insertion is 359.5 ps at SS against 350 ps, at the deferred-write
  registers behind their slot clock gates in the column channels
  (runs/clock-insertion-route-19.rst, runs/clock-03.rst). The planned own
  trunks were built and lost to the builder's tree (runs/clock-02.rst).
- Seven pins of one gate exceed the slew limit, and scan_out[12] to [15]
  have no buffer at the port (signoff-02).
- The design review's rows G2 and G3 are open (doc/design_review.rst).
- The cell count is 97,168, first planned at 50,000 and now planned at
  97,146 with a ceiling of 195,000 (runs/sizing.rst). A
  change that saves about 4,760 cells with the same behaviour was reverted
  because the equivalence check could not decide it (runs/area-slots.rst).
- The 75-byte workload phase clears the line rate by only 3.4 Gb/s.
- One drawn mutant survives within the bar: a stuck low bit of the drop
  mode set for a refused start. The sign-off command's own proof of it does
  not finish, and `make placement-proof` proves that it changes nothing.
- The hand-off views of route-19 are built and checked, but the layout is
  not signed off, so they are not fit for the chip (doc/integration.rst).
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
| `make floorplan-check` | outline, macros, pins, taps, chains and layers |
| `make picture` | `doc/placement.png` |
| `make cts`, `grt`, `route`, `gds` | clock tree and repair at SS and FF, global and detailed routing, fill, GDS |
| `make signoff` | the layout to GDS, `signoff run` on every check, then `make own-checks` and `make views` |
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
