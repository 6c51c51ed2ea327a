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

The picture shows the placed block (435 by 218 um): the data macros in column
order along the south edge with their bank logic in the channels, the link
and state macros at the center, and the port registers under the 2,201 north
pins.

## Status

The RTL, testbench, reference model, Murphi models, constraints and the layout
flow through placement are in place, every testbench run passes, and the
workload meets the line rate in every phase. The block is not signed off:
routing does not close yet, and the whole sign-off run is still to come. Figures are
from commit 7bb0565 (the RTL that CI builds), from the CI steps run on a clean
checkout. The clock tree and routing figures are from run route-06, on the
RTL of commit 36154cd, which differs from the current RTL only in the
read-ahead slots that were reverted since.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Sustained rate, both ways at once | at least 800 Gb/s | 803.4 Gb/s (75 B 803.4, 81/129 B 829.6, 1,518 B 1,037.6, mix 1,009.7, one queue 807.7); 805.5 in the sign-off run | bench `test=workload`, runs/workload-rate.rst |
| Dequeue latency | at most 8 cycles | 6 cycles | bench `test=latency` |
| Testbench runs | all pass | 10 of 10 | `make function` |
| Mutants | 26 of 30, and 14 of 20 in control logic | 27 of 30, 17 of 20 | `make function` |
| Coverage | 90% of lines and of branches | 99.1% of lines, 98.8% of branches | `make function` |
| Placed setup slack at SS, 5% OCV, 28 ps, scan and clock gates | at least -47 ps | +16.0 ps (TNS 0) | `make place`, runs/place-12.rst |
| Placed hold slack (ideal clocks) | at least 0 | +8.3 ps | `make place` |
| Cells | about 50,000 | 97,168 after synthesis (READ_AHEAD_CELLS 3) | runs/sizing.rst |
| Utilization | 48% on the final layout | 44.0% placed (outline not yet frozen) | `make floorplan-check` |
| Scan | 16 chains within 10 flops | 16 chains of 1,153 to 1,154 flops, one lockup latch | `make floorplan-check` |
| Equivalence of the placed netlist with the RTL | equivalent | equivalent | `make equivalence` |
| Constraints and taps | pass | sdc, constrained, exceptions and taps pass | `make early` |
| Clock insertion at SS | at most 350 ps | 395 ps on global routes (estimate) | `make grt`, runs/route-06.rst |
| Clock skew | at most 80 ps | 78 ps on global routes (estimate) | `make grt`, runs/route-06.rst |
| Port registers off their mean | within 47 ps | 23 ps (estimate) | `make grt`, runs/route-06.rst |
| Hold buffers | under 10% of cell area | 6.0% | `make grt`, runs/route-06.rst |
| SLVT share | at most 28% of cells | 18% | `make grt`, runs/route-06.rst |
| Setup on global routes at SS | at least 0 | -17 ps (TNS -19.5 ps) | `make grt`, runs/route-06.rst |
| Detailed routing | no violation | stops with 1,677 violations | `make route`, runs/route-06.rst |
| IR drop, DRC, LVS, whole sign-off | per the specification | not run yet (no routed layout) | |

## Open items

- The cell count is 97,168 against the planned 50,000 (runs/sizing.rst). A
  change that saves about 4,760 cells with the same behaviour was reverted
  because the equivalence check could not decide it (runs/area-slots.rst).
- The 75-byte workload phase clears the line rate by only 3.4 Gb/s.
- Three drawn mutants survive within the bar: a drop-mode bit that we
  believe cannot change behaviour (not proved), an early free behind a
  refused read (a test needs a full half bank, a new cell every beat and
  reads refused for several cycles at once), and an allocator search bit that
  only changes which free cell is chosen.
- The clock tree and routing stages run (`make cts`, `grt`, `route`, `gds`),
  but detailed routing stops with about 1,700 violations beside the east link
  macros and along the top of the data macro row, insertion is 395 ps against
  350, and the planned trunks for the port registers and the data macros are
  not built yet (runs/route-01.rst to route-06.rst). No GDS, whole sign-off
  run or insertion-delay report exists yet.
- The crossbar, read-ahead buffer and aligner are not yet placed by column.

## Use

The test command is `.ci/run`, which runs `make ci`: the sign-off command's
lock, design, testbench, coverage and mutant checks, synthesis, the flow through placement, the
equivalence check of the placed netlist, the early sign-off on the placed DEF
and the floorplan check (with its expected failure on a bad floorplan). It
takes about 25 minutes on 8 cores.

| Target | What it does |
|---|---|
| `make function` | `signoff run --only lock,design,bench,coverage,mutants` on the RTL |
| `make synth` | synthesis into `build/synth` |
| `make place` | floorplan, grid, scan, placement and repair into `build/flow` |
| `make equivalence` | placed, scan-stitched netlist against the RTL |
| `make early` | `signoff run --early` on the placed DEF |
| `make floorplan-check` | outline, macros, pins, taps, chains and layers |
| `make picture` | `doc/placement.png` |
| `make cts`, `grt`, `route`, `gds` | clock tree and repair at SS and FF, global and detailed routing, fill, GDS (not closed yet) |
| `make model` | the Murphi models (needs Debian's rumur; outside CI) |

The project needs the sign-off command `signoff` (the project's sign-off:
only SIGNOFF PASS is signed off), OpenROAD-flow-scripts with the ASAP7
platform, OpenROAD, Verilator and the team's synthesis, layout, simulation
and equivalence tools, which `tools/README.rst` lists with their versions and
the steps they run. `build/` holds every result and is never committed.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | the RTL, one module per file |
| `tb/` | testbench, reference model, macro models |
| `constraints/` | SDC of the func and shift modes |
| `flow/` | flow settings and the floorplan, pin, grid, tap and scan scripts |
| `tools/` | everything that names the team's tools |
| `scripts/` | the floorplan check |
| `model/` | Murphi models |
| `signoff/` | locked limits, configuration, pending items |
| `runs/` | run table and records |
| `doc/` | specification, interface, review, integration notes |
| `tests/cases/` | inputs of the project's own checks |
