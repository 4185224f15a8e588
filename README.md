# ULCL slice

The ULCL slice is the uplink classifier and branching point of an edge UPF
chip. It takes GTP-U headers from session lookup on the west as a 128-byte
window in two 512-bit beats, finds each header's branch from the inner
destination address (an eight-level trie) and, for multihomed sessions, the
inner IPv6 source prefix, and sends the header east to egress encapsulation
with the outer header of that branch, its lengths and IPv4 checksum filled
in. It is one flat block, `ulcl`, on the ASAP7 PDK at a 1.0 GHz core clock,
with 23 SRAM macros and an AXI4-Lite control port at 500 MHz.

![Routed design, each unit in its own colour](runs/clean-2-routed.png)

The picture is the routed design of run clean-2 (commit 88c355d), drawn by
`make picture-final`, macros outlined: the trie row along the north edge
with the context table at its east end, the prefix banks in the south-west,
the four hold macros in one column on the east edge and the template pair
in the north-east corner. Cells are coloured by unit: ingress blue, extract
orange, trie levels green, source match cyan, result store purple, egress
red, rewrite pink, table port olive, control registers grey, repair, clock
and fill cells light grey. The congestion picture of the same run is
runs/clean-2-congestion.png.

## Targets

The targets are the specification's (the customer's requirements and the
ULCL slice design specification). Nothing is signed off. Run clean-2 is
`make signoff` from a clean checkout of commit 88c355d: it rebuilt every
stage to GDS with the designed clock tree, ran the ECO on the routed
database, the whole sign-off in both modes and the project's own checks
(SIGNOFF OPEN, 23 checks pass; runs/clean-2.rst,
runs/reports/clean-2-signoff.txt). Run clean-1 (commit a8f2b54, stock clock
tree, no ECO) is kept for comparison.
Run grid-1 is the flow's own database of commit 7d0b56f, with the span
limit on the clock tree's groups and the denser power grid, signed off
without the ECO (runs/grid-1.rst): its static IR drop is 1.98% on VDD and
1.97% on VSS, skew 169.5 ps, port register skew 95.6 ps and two clock pins
over 60 ps of slew. It has not yet run through the ECO, so `make signoff` at
the head of main has no whole run of record beyond these.

| Target | Specification | clean-1 (stock tree, a8f2b54) | clean-2 (designed tree and ECO, 88c355d) | Status |
|---|---|---|---|---|
| Header interval, workload | at most 2.0 cycles | 2.00 (signoff bench) | 2.00 | met |
| Beat 0 in to last beat out | at most 19 cycles | 18 (signoff bench) | 18 | met |
| Setup at SS, 1.0 GHz, 5% OCV, 30 ps | slack not negative | -212.2 ps, 887 endpoints (table port read path); output setup -59.0 ps | -243.9 ps, 73 endpoints (input paths into the ingress with hold cells); output setup -9.2 ps, 2 endpoints | missed |
| Hold, 10 ps | slack not negative | -79.7 ps at FF, 1,552 endpoints, scan hops, both modes | -60.4 ps at FF, 32 endpoints (inputs into late ingress registers), both modes | missed |
| Cells | about 48,000 (estimate) | 86,119 synthesized (signoff size, RTL of 04837c7) | same | over the estimate, see below |
| Outline | 3:2 at 53% | core 424.008 x 282.690 um, 53.0% at scan size, frozen at 35eb53c | same | met |
| Routing | no overflow, no DRC | global route 0 overflow, detailed route 0 violations, sign-off drc and lvs pass | same, ECO route 0 violations | met |
| SLVT share | at most 32% of cells | 2.81% (design-figures) | 3.02% | met |
| Hold buffers | under 10% of cell area | 3.91%, 7,546 cells (design-figures) | 5.95%, 11,451 cells | met |
| Signal layers | M1 to M7, M8 and M9 power | M2 to M7 signals, M8 and M9 straps (floorplan check, every CI run) | same | met |
| Core skew | 80 ps with macro latency | 179.7 ps at SS, SRAM clock pins 104.2 ps (clock-report, extracted) | 222.1 ps at SS, SRAM clock pins 43.0 ps (runs/reports/clean-2-clock.txt) | missed |
| Insertion delay | 350 ps core, 420 ps control | 692.6 ps core, 675.9 ps control at SS, latest sink (clock-report, extracted) | 607.6 ps core (mean 438.1), 595.6 ps control (mean 440.1) | missed |
| Idle power | at most 15% of full load | 15.10% (13.022 of 86.211 mW, TT, extracted; idle-power) | 13.97% (11.097 of 79.455 mW) | met |
| Static IR drop | at most 3% per rail | 5.62% VDD, 5.53% VSS (signoff ir) | 4.52%, 4.69%; grid-1 1.98%, 1.97% | met in grid-1 |
| Slew | at most 0.32 ns (the Liberty limit) | 264 pins over at SS, worst 0.714 ns (signoff electrical) | 18 pins, worst 0.459 ns; 8 scan inputs without a port buffer | missed |
| Port register skew | at most 50 ps (sign-off clocks) | 78.5 ps at SS | 129.2 ps (100 of 4,492 registers over) | missed |
| Clock slew at registers | at most 60 ps at TT (sign-off clocks) | 1 pin, 112.5 ps | 199 pins, worst 236.1 ps | missed |

The designed tree brought the mean insertion delay from 583.0 to 438.1 ps,
SRAM clock skew from 104.2 to 43.0 ps, and idle power under its target,
with half the hold buffers of the stock tree's ECO. Its skew and port
register skew are worse, because some leaves mix flip-flops far apart
(runs/clean-2.rst). Commit 7d0b56f limits the span of each leaf and middle
group, and commit fb70ebb makes the power grid denser over the logic and
between the stacked SRAMs (runs/ir-trial.rst).

The synthesized design is 86,119 cells at `SHIFT_REACH` 64, and no reach in
the accepted range of 48 to 96 comes near the 48,000 estimate (84,221 at 48,
86,206 at 96, runs synth-48 and synth-96). The storage (result store, output
queue, template attribute copy, table staging) dominates, and ASAP7 has no
flip-flop with an enable. The reach stays at 64, the smallest that loses no
valid header. The run record "Shift reach trial synthesis" in runs/ has the
figures.

## RTL freeze

The RTL was frozen at commit 35eb53c. From then on, an RTL change needs a
reason from a report, a review finding or a failing test. The frozen netlist
gives this outline at 3:2 and 53% starting utilization, counting the macros
and every flip-flop at its scan size, and the outline is fixed: the flow
takes it from `ULCL_FROZEN_CORE` in flow/config.mk and prints the outline
that the current netlist would give beside it.

| Outline | Width (um) | Height (um) | Area (um2) |
|---|---|---|---|
| Core | 424.008 | 282.690 | 119,862.8 |
| Die, 2.16 um margin | 428.328 | 287.010 | 122,934.4 |

The macros take 51,055.2 um2 and the standard cells 12,475.0 um2 at scan
size, so the core is (51,055.2 + 12,475.0) / 0.53 = 119,868.4 um2 before it
is snapped to sites and rows.

Changes after the freeze, each with its reason:

- Commit 04837c7 stores only bits 6 to 2 of the result store's `l_old` and
  of the output queue's displacement, both whole numbers of 4-byte words.
  Synthesis had dropped the constant low bits and renumbered the registers,
  and the sign-off `rtl` check paired them with the wrong RTL bits (38
  outputs and 242 registers differed on route-1's clock tree database). The
  check passes on route-3.

- Commit 5eb23f3 captures the ingress beat 0 register without
  `hdr_in_valid` and `hdr_in_last` in its enable. It follows the input while
  no beat 0 is held, and a beat 0 that arrives in the beat 1 position is
  copied over from beat 1 one edge later, before its header can complete.
  The reports called for it: after the clock tree of commit 2c6f6b1 and the
  flow's repair, every setup miss at SS but 29 was `hdr_in_valid` into the
  512 enable loads of `u_ingress.beat0` (450 endpoints, worst -49.9 ps on
  placement estimates), as in clean-1 and clean-2. Latency stays at 18
  cycles, and the whole bench passes; the `framing` run fails when the copy
  is removed.

Still called for by the reports:

- Register `hdr_out_ready` before its fan-out into the rewrite lane selects
  (setup, route-1 and route-2).

The leaf clock gates for the wide ingress and source match registers, which
route-3's idle power of 15.10% called for, are no longer needed: with the
designed clock tree idle power is 13.97% (clean-2).

## Closed and open

Closed: the specification and interface (doc/), the review table, the full
RTL with all 23 macros at size, the self-checking testbench and reference
model with 100% line and branch coverage, the constraints for `func` and
`shift`, and the flow from synthesis through the floorplan, pins, power grid,
scan stitching by placement into sixteen chains, the designed `core_clk` tree
(flow/clock_tree.tcl: a repeated trunk, a feed and a padded root for each
branch, one gate on any path, a gate for each macro, three balanced buffer
levels below each group gate and below the ungated tap), `ctl_clk_out`
balanced to the control registers, global and detailed routing without
overflow or violations, the ECO on the routed database, fill and GDS, all
rebuilt by `make signoff` from a clean checkout (clean-2). On clean-2, 23
sign-off checks pass, among them gatesim, equiv, rtl, structure, crossings,
placement, macros, grid, routing, power, drc, lvs, corners and parasitics,
and so do the scan shift simulation through all sixteen chains, the hold
buffer and SLVT figures, idle power and the four-state reset check in both
orders of reset release.

Open, with their figures in signoff/pending and runs/:

- Clock skew (222.1 ps), insertion delay (607.6 ps at the latest sink, 438.1
  ps mean), port register skew (129.2 ps against 50) and clock slew at the
  registers (199 pins over 60 ps at TT). About 800 sinks hang on leaves that
  mix distant flip-flops; commit 7d0b56f bounds the groups' span, and in
  grid-1 (no ECO) skew is 169.5 ps, port register skew 95.6 ps and two clock
  pins are over 60 ps. A mean insertion of 350 ps may not be
  reachable from the clock pin at the middle of the south edge to the trie
  row in the north-west, about 480 um of wire away, on M5 estimates.
- Hold: -60.4 ps at FF on inputs into the late ingress registers, and setup
  -243.9 ps on the inputs of the early ones, which the hold cells lengthen.
  Both follow the port register skew.
- Slew: 18 pins at SS; eight `scan_in` ports meet the first flip-flop of their
  chain without a buffer, since the scan stitch connects them directly.
- Static IR drop: 4.5% and 4.7% in clean-2; the grid of commit fb70ebb reads
  1.98% and 1.97% in grid-1, which has not run through the ECO, so
  signoff/pending no longer lists ir.
- Mutants 17 and 28 (clock gates held open) and 94 (bit 27 of a 32-bit
  counter) survive the bench. The bench may not reach inside the design, and
  every port of the design was seen equal, cycle by cycle, with 17 and 28 in
  place over all twelve bench runs and four more with other seeds (a port
  trace comparison outside the repository), so no bench test can catch them;
  their effect is on power, which the idle power check measures, and its bad
  input with the gates forced open fails it. Mutant 94 needs 2^27 headers,
  about 40 minutes of simulation for one run.

## Build and test

The test command, which CI runs, is

    make ci

It takes about 25 minutes (1,484 s) from an empty build folder on 4 cores
(clean clone of commit 7d0b56f, empty HOME). It runs `signoff run signoff/ulcl.toml --only
lock,design,bench,coverage,mutants`, the four-state reset check and its bad
input, the flow through global placement, the floorplan and scan check and
its bad inputs, the scan shift simulation through all sixteen chains and its
bad input, the implementation figures check and its bad inputs, and `signoff
run --early` on the placed database.

    make signoff NUM_CORES=14

rebuilds every stage from synthesis to GDS, runs the whole sign-off
(`signoff-run`: both modes, SS, TT and FF, DRC and LVS) and then the
project's own checks on the final database: the scan shift simulation
(`scan-shift-final`), the hold buffer, SLVT and utilization figures
(`design-figures`), the clock tree report (`clock-report`), idle power
against full load (`idle-power`), the four-state reset check (`fourstate`)
and the routed and congestion pictures (`picture-final`). Every step runs
even when an earlier one fails, and the target fails if any of them did.
The final database is the ECO's (`VARIANT=eco`, the default; `VARIANT=base`
takes the flow's own). The sign-off run is recorded (`--record`,
runs/signoff.csv). On 14 threads from a clean checkout (clean-2) the whole
target took 159 minutes: synthesis to placement 18, the clock tree with its
repair 6, global routing 7.5, detailed routing 30 with a peak of 19.9 GB,
fill, final report and GDS 8, the ECO 47, the sign-off run 23 and the own
checks 16. The
clock report reads the final report's extraction (CLOCK_SPEF). Other
targets: `make place-timing`, `make place-report`, `make picture`, `make
cts`, `make grt`.

    make eco NUM_CORES=14

is the ECO on the routed database (flow/eco.tcl, run step by step by
scripts/eco.sh), one OpenROAD session a step with one corner's Liberty and
the final report's extraction: `hold_func` and `hold_shift` repair hold at
FF with the flow's constraints (scan enable free) and the shift-mode
constraints, `setup` repairs slew, capacitance and setup at SS with the
functional constraints, each legalizing only its new and resized cells while
the others stay locked and unrouting the nets whose pins changed, and
`route` unroutes the nets of cells beside a changed cell, routes, fills and
writes the flow variant `eco`, whose final report and GDS the flow then
makes. A step is redone when the content of its inputs changed. In clean-2
the repair steps took about 12 minutes, detailed routing 28 and the final
report and GDS 6.

    make views
    make check-views

`make views` writes the hand-off views of the final database into
build/ulcl/views/ (scripts/views.sh), and manifest.txt there lists each file
with its size, checksum and sources. You get the GDS with fill, the abstract
LEF, a timing model of the functional mode at SS, TT and FF, the netlist
without the physical-only cells (fill, taps, decaps) and with them and their
supplies, the extraction under each corner's name, and the SDC of both modes
as the timer wrote it. The abstract has the pins as placed, VDD and VSS on
M9, and obstructions over the whole block on M1 to M8, since the block's own
straps run on M8. Each timing model is written in an OpenROAD session of its
own from the extraction and from model constraints that scripts/views.sh
derives from the functional ones at run time. They leave out
`set_driving_cell`, because `write_timing_model` would count that driver into
every arc. They also replace the generated clocks `ctl_clk` and `ctl_clk_out`
by `core_clk`, with the AXI4-Lite budgets kept as two-cycle paths (a setup
multicycle of 2 and a hold multicycle of 1), because the timer writes model
arcs only against clocks defined on input ports. This is a limit of the
tool's model writer. The models therefore give the AXI4-Lite setup, hold and
clock-to-output arcs against `core_clk`, and `ctl_clk_out` as an output with
an arc from `core_clk` (396 ps to its rising edge at SS and 5.76 fF). At the
top level you must define `ctl_clk_out` as a generated clock at the block
pin, divided by 2 from `core_clk` with edges 1, 2 and 5, and time the
AXI4-Lite paths over two `core_clk` cycles, as the integration notes show
(section Hand-off views). The SRAM views are typical only, so the SS and FF
models are estimates. The kit has one set of RC rules, which the final report extracts
with once, so the three SPEF files hold the same extraction. `make
check-views` reads each view back and fails on any view it cannot read: the
abstract against the database's pins (names, layers, sides and centres), the
models for the header and AXI4-Lite arcs against `core_clk` and for the arc
from `core_clk` to `ctl_clk_out`, both netlists linked without an
unresolved cell, both SDC files on the netlist, and each SPEF annotated on every driver that reaches a
load. A driver without a load has no wire to extract, so it is listed and
passed over. `make check-views-cases` shows each read-back failing on a bad
copy of its view, made at run time by tests/cases/views_*.awk. `make
pin-table` writes build/ulcl/pin_table.txt, every block pin with its edge,
layer and centre.

The scripts were run on the ECO's routed database (`VARIANT=eco`, with its
extraction and GDS) of commit 42fdc27. Writing the views took 5.9 minutes on 3 cores, the read-back 2.1 and the bad
copies 1.1. Every read-back passes there (`views_check: PASS (files lef
liberty netlist sdc spef)`), and each of the six bad copies is rejected. At
every corner the model has 1,867 arcs, and the read-back finds no arc missing
for the 61 AXI4-Lite inputs and 37 outputs that an arc reaches. No arc reaches
the responses (always OKAY), address bits 1 and 0 (unused) or bits 1 and 0 of
`hdr_out_delta` (tied low), so the check passes over those ports. The SPEF
leaves eight drivers without a load: the unused address bits 1 and 0 of
`s_axi_awaddr` and `s_axi_araddr`, three H-tree buffers (`clk_htree_00000`,
`clk_htree_00010`, `clk_htree_00100`) and one placement buffer
(`place21944`). The models were not tried in a top-level timing run.

| Liberty read-back | Before (`VARIANT=base`) | After (`VARIANT=eco`) |
|---|---|---|
| Header arcs | complete | complete |
| AXI4-Lite input setup and hold | none | every port against `core_clk` |
| AXI4-Lite clock to output | only from the `core_clk` reset register | every port against `core_clk` |
| `ctl_clk_out` | an arc to itself only | from `core_clk`, 396 ps rising at SS |
| Verdict at SS, TT and FF | FAIL | PASS |

Results go to `build/`, which is meant to be a link to a folder outside the
repository (for example under /var/cache) and starts empty on a new machine.

## Required tools

- `signoff`, the sign-off command of this machine. Only its SIGNOFF PASS is
  sign-off; the project writes no copy of its checks.
- OpenROAD-flow-scripts with its ASAP7 platform (in /opt/orfs/flow), OpenROAD
  and Yosys with read_slang.
- Verilator 5 and Icarus Verilog 13.
- KLayout's Python module (for the pictures).

## Layout

| Folder | Contents |
|---|---|
| rtl/ | SystemVerilog, one module per file; `ulcl` is the top |
| models/ | behavioural models of the three SRAM macros and the two clock gates |
| tb/ | testbench, reference model, four-state and scan shift benches |
| flow/ | ORFS settings, SDC for both modes, floorplan, pin, grid, scan, clock and routing hooks, the ECO on the routed database |
| scripts/ | the project's own checks and reports |
| signoff/ | sign-off configuration, locked limits and open items |
| doc/ | specification, interface, design review, integration notes |
| runs/ | table of runs and a record of each run that decided something |
| tests/cases/ | bad inputs that show each own check failing |
