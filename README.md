# ULCL slice

The ULCL slice is the uplink classifier and branching point of an edge UPF
chip. It takes GTP-U headers from session lookup on the west as a 128-byte
window in two 512-bit beats, finds each header's branch from the inner
destination address (an eight-level trie) and, for multihomed sessions, the
inner IPv6 source prefix, and sends the header east to egress encapsulation
with the outer header of that branch, its lengths and IPv4 checksum filled
in. It is one flat block, `ulcl`, on the ASAP7 PDK at a 1.0 GHz core clock,
with 23 SRAM macros and an AXI4-Lite control port at 500 MHz.

![Routed design, each unit in its own colour](runs/route-3-routed.png)

The picture is the routed design of run route-3 (commit 5b5f638), drawn by
`make picture-final`, macros outlined: the trie row along the north edge
with the context table at its east end, the prefix banks in the south-west,
the four hold macros in one column on the east edge and the template pair
in the north-east corner. Cells are coloured by unit: ingress blue, extract
orange, trie levels green, source match cyan, result store purple, egress
red, rewrite pink, table port olive, control registers grey, repair, clock
and fill cells light grey. The congestion picture of the same run is
runs/route-3-congestion.png. Run clean-1 (commit a8f2b54, from a clean
checkout) produced the same layout.

## Targets

The targets are the specification's (the customer's requirements and the
ULCL slice design specification). Nothing is signed off. Run clean-1 is
`make signoff` from a clean checkout of commit a8f2b54: it rebuilt every
stage to GDS and ran the whole sign-off in both modes and the project's own
checks (SIGNOFF OPEN, 24 checks pass; runs/clean-1.rst,
runs/reports/clean-1-signoff.txt). Its layout is route-3's, line for line,
so route-3's pictures and paths stand for it. Run eco-3 is the ECO on that
database (`make eco`, scripts of commit df334e5) with its own whole sign-off
(runs/eco.rst, runs/reports/eco-3-signoff.txt); `make signoff` still signs
off the flow's own database, since no clean checkout has yet run the ECO.

| Target | Specification | clean-1 (base, a8f2b54) | eco-3 (ECO variant, df334e5) | Status |
|---|---|---|---|---|
| Header interval, workload | at most 2.0 cycles | 2.00 (signoff bench) | 2.00 | met |
| Beat 0 in to last beat out | at most 19 cycles | 18 (signoff bench) | 18 | met |
| Setup at SS, 1.0 GHz, 5% OCV, 30 ps | slack not negative | -212.2 ps, 887 endpoints (table port read path); output setup -59.0 ps | -241.6 ps, 124 endpoints (input paths with hold cells); output setup -14.8 ps | missed |
| Hold, 10 ps | slack not negative | -79.7 ps at FF, 1,552 endpoints, scan hops, both modes | -10.3 ps (func, FF, 6 endpoints), -30.7 ps (shift, FF, AXI4-Lite address input, 7) | missed |
| Cells | about 48,000 (estimate) | 86,119 synthesized (signoff size, RTL of 04837c7) | same | over the estimate, see below |
| Outline | 3:2 at 53% | core 424.008 x 282.690 um, 53.0% at scan size, frozen at 35eb53c | same | met |
| Routing | no overflow, no DRC | global route 0 overflow, detailed route 0 violations, sign-off drc and lvs pass | ECO route 0 violations, drc and lvs pass | met |
| SLVT share | at most 32% of cells | 2.81% (design-figures) | 3.32% | met |
| Hold buffers | under 10% of cell area | 3.91%, 7,546 cells (design-figures) | 7.31%, 14,633 cells | met |
| Signal layers | M1 to M7, M8 and M9 power | M2 to M7 signals, M8 and M9 straps (floorplan check, every CI run) | same | met |
| Core skew | 80 ps with macro latency | 179.7 ps at SS, SRAM clock pins 104.2 ps (clock-report, extracted, runs/reports/clean-1-clock.txt) | 173.4 ps, SRAM 107.1 ps | missed |
| Insertion delay | 350 ps core, 420 ps control | 692.6 ps core, 675.9 ps control at SS (clock-report, extracted) | 685.3 ps, 675.4 ps | missed |
| Idle power | at most 15% of full load | 15.10% (13.022 of 86.211 mW, TT, extracted; idle-power) | 15.01% (13.043 of 86.898 mW) | missed |
| Static IR drop | at most 3% per rail | 5.62% VDD, 5.53% VSS (signoff ir) | 5.65%, 5.56% | missed |
| Slew | at most 0.32 ns (the Liberty limit) | 264 pins over at SS, worst 0.714 ns (signoff electrical) | 77 pins, worst 0.395 ns | missed |
| Port register skew | at most 50 ps (sign-off clocks) | 78.5 ps at SS | 80.1 ps | missed |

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

Still called for by the reports:

- Register `hdr_out_ready` before its fan-out into the rewrite lane selects
  (setup, route-1 and route-2).
- Gate the clocks of the wide ingress and source match registers while they
  idle, to bring idle power under 15% (route-3: 15.10%).

## Closed and open

Closed: the specification and interface (doc/), the review table, the full
RTL with all 23 macros at size, the self-checking testbench and reference
model with 100% line and branch coverage, the constraints for `func` and
`shift`, and the flow from synthesis through the floorplan, pins, power grid,
scan stitching by placement into sixteen chains, the clock tree with the
control clock balanced as a gate of `core_clk` and `ctl_clk_out` forwarded by
hand, global and detailed routing without overflow or violations, fill and
GDS, all rebuilt by `make signoff` from a clean checkout (clean-1). On
clean-1, 24 sign-off checks pass, among them gatesim, equiv, rtl,
structure, crossings, placement, macros, grid, routing, power, drc, lvs,
corners and parasitics, and so do the scan shift simulation through all
sixteen chains, the hold buffer and SLVT figures and the four-state reset
check in both orders of reset release. The ECO variant (eco-3) passes the
same 24 checks.

Open, with their figures in signoff/pending and runs/:

- Hold: -79.7 ps at FF on scan hops in the flow's own database, since the
  flow's hold repair after the tree gives up on a miss that exists only with
  both corners in one session. The ECO (eco-3) leaves -10.3 ps (func, 6
  endpoints) and -30.7 ps (shift, on the AXI4-Lite address input, which its
  shift session cannot time because OpenSTA passes no edge through an ICG
  with SE at 1).
- Setup: -212.2 ps at SS on the table port's read path in the flow's own
  database; the ECO repairs that path and leaves -241.6 ps on 124 input
  paths into the ingress, which hold repair lengthened against 80 ps of port
  register skew.
- Slew: 264 pins at SS in the flow's database, 77 after the ECO.
- Static IR drop of 5.6% at the hold column's west side.
- Clock skew (179.7 ps, extracted), insertion delay (692.6 ps core) and port
  register skew (78.5 ps against 50): the designed `core_clk` trunk of the
  specification is not built, and the stock tree misses every target.
- Idle power 15.10% of full load, just over the target.
- `make signoff` signs off the flow's own database (VARIANT=base); the ECO
  variant has its whole sign-off (eco-3) but has not yet run from a clean
  checkout.
- Mutants 17 and 28 (clock gates held open) and 94 (bit 27 of a 32-bit
  counter) survive the bench. The first two change only power, and the third
  needs 2^27 headers.

## Build and test

The test command, which CI runs, is

    make ci

It takes about 26 minutes (1,586 s) from an empty build folder on 4 cores
(clean clone of commit df334e5, empty HOME). It runs `signoff run signoff/ulcl.toml --only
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
The sign-off run is recorded (`--record`, runs/signoff.csv). On 14 threads
from a clean checkout (clean-1) the whole target took 105 minutes:
synthesis to placement 13, the clock tree with its repair 10.5, global
routing 5.5, detailed routing 38 with a peak of 38.4 GB, fill, final report
and GDS 5.5, the sign-off run 16 on 14 jobs and the own checks 16. The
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
makes. A step is redone when the content of its inputs changed. `make
signoff VARIANT=eco` signs that variant off. On route-3's database (eco-3)
the repair steps took about 10 minutes, detailed routing 45 (peak about 38
GB) and the final report and GDS 5.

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
| models/ | behavioural models of the three SRAM macros and the clock gate |
| tb/ | testbench, reference model, four-state and scan shift benches |
| flow/ | ORFS settings, SDC for both modes, floorplan, pin, grid, scan, clock and routing hooks, the ECO on the routed database |
| scripts/ | the project's own checks and reports |
| signoff/ | sign-off configuration, locked limits and open items |
| doc/ | specification, interface, design review, integration notes |
| runs/ | table of runs and a record of each run that decided something |
| tests/cases/ | bad inputs that show each own check failing |
