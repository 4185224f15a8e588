# ULCL slice

The ULCL slice is the uplink classifier and branching point of an edge UPF
chip. It takes GTP-U headers from session lookup on the west as a 128-byte
window in two 512-bit beats, finds each header's branch from the inner
destination address (an eight-level trie) and, for multihomed sessions, the
inner IPv6 source prefix, and sends the header east to egress encapsulation
with the outer header of that branch, its lengths and IPv4 checksum filled
in. It is one flat block, `ulcl`, on the ASAP7 PDK at a 1.0 GHz core clock,
with 23 SRAM macros and an AXI4-Lite control port at 500 MHz.

![Routed design of run fix-2, each unit in its own colour](runs/fix-2-routed.png)

The picture is the routed design of run fix-2 (release 1.2), drawn by
`make picture-final`, macros outlined: the trie row along the north edge
with the context table at its east end, the prefix banks in the south-west,
the four hold macros in one column on the east edge and the template pair in
the north-east corner. Cells are coloured by unit: ingress blue, extract
orange, trie levels green, source match cyan, result store purple, egress
red, rewrite pink, table port olive, control registers grey, repair, clock
and fill cells light grey. The congestion picture of the same run is
runs/fix-2-congestion.png.

## Release 1.2

Release 1.2 is commit ea97dcc and its records. It adds the fix round (`make fix`, variant `fix`): after the ECO
and its final report, a second repair round at SS on the ECO's database with
that report's extraction, in which every net has its wires. Run fix-2
(runs/release-1.2.rst) is the fix round of commit 60c58bd on the ECO
database of run release-1.1, with the whole sign-off and the own checks on
its result, in a clone of 60c58bd whose flow and ECO results are
release-1.1's. Every figure below comes from fix-2 unless its row names
another. The flow and ECO stages under it come from `make signoff` from a
clean checkout of ef9b63f, resumed at fbb53d9 for the ECO route
(release-1.1). **The design is not signed off.** fix-2 ends `SIGNOFF FAIL
ulcl (not signed off): 26 passed; failed: slack`: setup at SS misses by
0.3 ps on one endpoint; slew, clock slew, port skew, hold, IR drop, DRC and
LVS pass. A fix round with a setup margin of 30 ps (af7b5a9, run fix-3)
read -1.5 ps on that path with the flow's extraction, and the margin is back
at 10 ps (ea97dcc), so the release commit's fix round is fix-2's. The own
clock report fails on core insertion delay alone, which
stays listed with its cause. A `make signoff` from a clean checkout of the
release commit has not been run: it takes about four hours here.

## Targets

The targets are the specification's (the customer's requirements and the
ULCL slice design specification).

| Target | Specification | Measured | Run, commit | Status |
|---|---|---|---|---|
| Header interval, workload | at most 2.0 cycles | 2.00 (sign-off bench) | release-1.1, ef9b63f | met |
| Beat 0 in to last beat out | at most 19 cycles | 18 (sign-off bench) | release-1.1, ef9b63f | met |
| Setup at SS, 1.0 GHz, 5% OCV, 30 ps | slack not negative | -0.3 ps on 1 endpoint (`u_ingress.hdr_valid_s1` into `u_stats.headers_in[31]`, a 32-bit counter's carry chain); +0.4 ps in fix-1 (62853ce) | fix-2, 60c58bd | missed |
| Hold, 10 ps, both modes | slack not negative | +5.2 ps at FF, +12.7 ps at TT, +14.9 ps at SS | fix-2, 60c58bd | met |
| Cells | about 48,000 (estimate) | 84,416 synthesized, 95,806 placed, 95,827 final | release-1.1, ef9b63f; fix-2, 60c58bd | over the estimate, see below |
| Outline | 3:2 at 53% | core 424.008 x 282.690 um, die 428.328 x 287.010 um (122,934.4 um2), frozen at 35eb53c | release-1.1, ef9b63f | met |
| Routing | no overflow, no DRC | global route 0 overflow, detailed route 0 violations, ECO route 0, fix route 0, sign-off drc and lvs pass | release-1.1, ef9b63f / fbb53d9; fix-2, 60c58bd | met |
| SLVT share | at most 32% of cells | 3.75% | fix-2, 60c58bd | met |
| Hold buffers | under 10% of cell area | 4.46%, 8,475 cells | fix-2, 60c58bd | met |
| Signal layers | M1 to M7, M8 and M9 power | M2 to M7 signals, M8 and M9 straps | release-1.1, ef9b63f | met |
| Core skew | 80 ps with macro latency | 64.0 ps at SS, SRAM clock pins 38.4 ps (the SRAM views give no internal latency, so zero is counted) | fix-2, 60c58bd | met |
| Insertion delay | 350 ps core, 420 ps control | 420.1 ps core (mean 386.0), 407.1 ps control at SS | fix-2, 60c58bd | core missed, out of reach (plan, section Clock tree); control met |
| Idle power | at most 15% of full load | 14.18% (11.442 of 80.682 mW, TT, extracted) in fix-1 (62853ce) | fix-1, 62853ce | met |
| Static IR drop | at most 3% per rail | 1.94% VDD, 2.13% VSS | fix-2, 60c58bd | met |
| Slew | at most 0.32 ns (the Liberty limit), a buffer at each port | 0 pins over at SS, TT and FF (worst 0.298, 0.292 and 0.308 ns); every port buffered | fix-2, 60c58bd | met |
| Port register skew | at most 50 ps (sign-off clocks) | 26.1 ps | fix-2, 60c58bd | met |
| Clock slew at registers | at most 60 ps at TT (sign-off clocks) | 0 of 16,103 pins over, worst 42.9 ps | fix-2, 60c58bd | met |
| Full-load power | (reported) | 170.1 mW at TT (sign-off power, workload run) | fix-2, 60c58bd | reported |

Release 1.0 (commit 42fdc27, runs/release-1.0.rst) missed skew by 138 ps,
because one tap net of its H-tree crossed a trie macro and was routed round
the trie row. Release 1.1 builds the clock tree by region of tile and macro
channel, runs the H-tree's horizontal splits in the band between the prefix
banks and the trie row, and routes the tree nets on M6 and M7 (run record
Clock tree redesign, trials tree-12 to tree-20). Skew fell from 218.3 to
64.0 ps, the port register skew from 132.0 to 26.1 ps, setup from -228.2 to
-9.5 ps, and hold is met. The gated hold staging register (0fa58d4) took
idle power from 15.30% to 14.17%.

The synthesized design is 84,575 cells at `SHIFT_REACH` 64, and no reach in
the accepted range of 48 to 96 comes near the 48,000 estimate (84,221 at 48,
86,206 at 96, runs synth-48 and synth-96, before commit 04837c7). The
storage (result store, output queue, template attribute copy, table
staging) dominates, and ASAP7 has no flip-flop with an enable. The reach
stays at 64, the smallest that loses no valid header. The run record "Shift
reach trial synthesis" in runs/ has the figures.

The design is flat, so the script for flat timing across a hierarchy does
not apply.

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

- Commit 0fa58d4 gives the hold buffer's write staging register
  (`u_ingress.hold_wdata` and `hold_waddr`, 1,030 flip-flops) a clock gate of
  its own, `u_hold_stage_gate`, open only in the cycle of `hdr_valid_s1`.
  The idle power report of release-1.0 called for it: 15.30% of the
  workload's power against at most 15%, with 4.39 mW of the 12.59 mW in
  flip-flop clock pins and 3.65 mW in the leaf buffers of the ungated
  branches, and this register was a third of the 3,120 ungated flip-flops.
  It is written into the macros only in the cycle that `hold_write` marks,
  so the data are the same. Bench, coverage, mutants (survivors unchanged)
  and the four-state check pass.

## Signed off, closed and open

Nothing is signed off: only SIGNOFF PASS is sign-off, and fix-2 ends
SIGNOFF FAIL on one setup path.

Closed: the specification and interface (doc/), the review table, the full
RTL with all 23 macros at size, the self-checking testbench and reference
model with 100% line and branch coverage, the constraints for `func` and
`shift`, and the flow from synthesis through the floorplan, pins, power grid,
scan stitching by placement into sixteen chains with a buffer at every scan
input, the designed `core_clk` tree (flow/clock_tree.tcl), global and
detailed routing without overflow or violations, the ECO on the routed
database and the fix round on its extraction, fill, GDS and the hand-off
views, all rebuilt by `make signoff`. In fix-2, 26 sign-off checks pass,
among them gatesim, equiv, rtl, structure, crossings, placement, macros,
grid, routing, power, ir, drc, lvs, corners, parasitics, electrical (slew)
and clocks (clock slew 42.9 ps at worst, port registers within 26.1 ps);
hold is met in both modes at every corner. The scan shift simulation
through all sixteen chains, the hold buffer and SLVT figures, the views with
their read-backs, the clock skew (64.0 ps) and, in fix-1, idle power
(14.18%) and the four-state reset check in both orders pass.

Open, with their figures in signoff/pending and runs/release-1.2.rst:

- Setup at SS, -0.3 ps on one endpoint in fix-2 (+0.4 ps in fix-1), the
  carry chain of the `u_stats.headers_in` counter from
  `u_ingress.hdr_valid_s1`. The fix step read +10.4 ps there after its
  repair with a 10 ps margin, since it reads the nets of the cells that
  repair changes by their pins alone, and they are then routed anew. A
  30 ps margin (fix-3) read -1.5 ps. Not yet tried: keeping the wires of
  cells whose Vt alone changes, or estimated parasitics for the unrouted
  nets in the session.
- Core insertion delay, 420.1 ps against 350 ps. Ten stages from the
  south-edge pin to a flip-flop cost 20 to 60 ps each at SS, so the target
  is out of reach for this pin and outline; this tree is the fourth designed
  attempt. Control insertion (407.1 ps) meets 420 ps.
- No release figure comes from one `make signoff` from a clean checkout:
  the flow and ECO stages are release-1.1's (resumed once at fbb53d9), and
  the fix rounds ran on them with the ECO targets kept (`make -o eco -o
  final`). A clean run of the whole chain takes about four hours here.
- The fix route stops once on DRT-1231 at `_147862_/SI` and `_147958_/SI`
  on this database, and the retry costs one more route of about 17 minutes.
- With the flow's extraction and the SDC's output load, `scan_out[3]`,
  `scan_out[1]` and `scan_out[0]` read 0.414, 0.378 and 0.320 ns of slew at
  SS (a probe with OpenSTA, outside the project's scripts); sign-off's slew
  check does not count output ports, and the scan outputs are not
  buffered to that load.
- The timing models give the AXI4-Lite arcs against `core_clk`, because the
  timer's model writer writes arcs only against clocks on input ports. The
  top must define `ctl_clk_out` as a generated clock at the block pin
  (ULCL slice integration notes, section Hand-off views).
- The pin order is offered to the chip top and not yet accepted.
- doc/pin_table.txt and the release figures of doc/integration.rst are
  still those of release-1.0 (the pin table of fix-2's database, made by
  `make pin-table`, has the same rows).
- Mutants 17 and 28 (clock gates held open) and 94 (bit 27 of a 32-bit
  counter) survive the bench. The bench may not reach inside the design, and
  every port of the design was seen equal, cycle by cycle, with 17 and 28 in
  place over all twelve bench runs and four more with other seeds (a port
  trace comparison outside the repository), so no bench test can catch them.
  Their effect is on power, which the idle power check measures, and its bad
  input with the gates forced open fails it. Mutant 94 needs 2^27 headers,
  about 40 minutes of simulation for one run.

## Build and test

The test command, which CI runs, is

    make ci

It takes about 21 minutes (1,271 s) from an empty build folder on 4 cores
(clean clone of commit ed92ec2, empty HOME, machine otherwise idle); at
62853ce it passed in 1,900 s at low priority beside a routing run, and at
7f2426b in 1,395 s beside nothing else. It runs `signoff run signoff/ulcl.toml --only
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
the routed and congestion pictures (`picture-final`), and writes and reads
back the hand-off views (`views`, `check-views`). Every step runs
even when an earlier one fails, and the target fails if any of them did.
The final database is the fix round's on the ECO's database (`VARIANT=fix`,
the default; `VARIANT=eco` takes the ECO's database before the fix round,
`VARIANT=base` the flow's own). The sign-off run is recorded (`--record`,
runs/signoff.csv). On 12 threads from a clean checkout of release 1.0 the
target took 143 minutes: synthesis to placement 12, the clock tree with its
repair 4, global routing 7, detailed routing 29 with a peak of 19.6 GB,
fill, final report and GDS 7, the ECO 47, the sign-off run 21 and the own
checks 16 (the views were not part of that commit's target, and took about
8 minutes more). The clock report reads the final report's extraction (CLOCK_SPEF). Other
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
makes. A step is redone when the content of its inputs changed. In
release-1.0 the repair steps took about 13 minutes, detailed routing 28 and
the final report and GDS 6. When the ECO's detailed route stops on a pin
without an access point (DRT-1231), scripts/eco.sh lists the nets of every
cell within 3 um of that pin (flow/eco_unblock.tcl) and routes again, up to
four attempts.

    make fix NUM_CORES=14

is the fix round on the ECO's final database, with the extraction of the
ECO's final report, in which every net has its wires (variant `fix`, steps
`fix` and `fix_route` of flow/eco.tcl). The ECO's own repair steps see the
nets that an earlier step changed without parasitics, which left release-1.1
with a setup miss that the setup step read as +19.3 ps and with slew misses
on nets that the ECO route took round. The `fix` step, at SS with the
functional constraints, splits each clock leaf whose farthest register
clock pin reads over 55 ps of slew (a copy of the leaf buffer takes the far
group of its flip-flops, so no stage is added), then runs `repair_design`
and `repair_timing -setup`; `fix_route` routes the changed nets and their
neighbours, and the flow's final report and GDS steps follow.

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

| Liberty read-back | Commit 4f356bf, flow's database | Commit f593583, ECO database |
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
