# ULCL slice

The ULCL slice is the uplink classifier and branching point of an edge UPF
chip. It takes GTP-U headers from session lookup on the west as a 128-byte
window in two 512-bit beats, finds each header's branch from the inner
destination address (an eight-level trie) and, for multihomed sessions, the
inner IPv6 source prefix, and sends the header east to egress encapsulation
with the outer header of that branch, its lengths and IPv4 checksum filled
in. It is one flat block, `ulcl`, on the ASAP7 PDK at a 1.0 GHz core clock,
with 23 SRAM macros and an AXI4-Lite control port at 500 MHz.

![Placed design, each unit in its own colour](doc/ulcl_placed.png)

The picture is the placed design of run place-7 (commit e31aec5), drawn by
`make picture`, macros outlined: the trie row along the north edge with the
context table at its east end, the prefix banks in the south-west, the hold
and template macros in the south-east. Cells are coloured by unit: ingress
blue, extract orange, trie levels green, source match cyan, result store
purple, egress red, rewrite pink, table port olive, control registers grey,
repair and clock buffers light grey.

## Targets

The targets are the specification's (the customer's requirements and the
ULCL slice design specification). Nothing is signed off. The first full pass,
run route-1, reached detailed routing but did not converge there, so there is
no routed database, GDS or whole sign-off run yet, and the figures below come
from the clock tree database of that run unless another run is named.

| Target | Specification | Measured | Run, commit | Status |
|---|---|---|---|---|
| Header interval, workload | at most 2.0 cycles | 2.00 | signoff bench in CI, f9c1447 | met |
| Beat 0 in to last beat out | at most 19 cycles | 18 | signoff bench in CI, f9c1447 | met |
| Setup at SS, 1.0 GHz, 5% OCV, 30 ps | slack not negative | -75.5 ps after the tree, one corner, estimated parasitics | route-1, 37dc213 | missed |
| Hold at FF, 10 ps | slack not negative | -47.7 ps after the tree, one corner, estimated parasitics | route-1, 37dc213 | missed |
| Cells | about 48,000 (estimate) | 86,040 synthesized | route-1, RTL of 35eb53c | over the estimate, see below |
| Outline | 3:2 at 53% | core 424.008 x 282.690 um, 53.0% at scan size | frozen, 35eb53c | met |
| SLVT share | at most 32% of cells | 3.00% | route-1, 37dc213 | met after the tree |
| Hold buffers | under 10% of cell area | 4.49% (8,763 cells) | route-1, 37dc213 | met after the tree |
| Signal layers | M1 to M7, M8 and M9 power | M2 to M7 signals, M8 and M9 straps | floorplan check, every CI run | met in the settings |
| Core skew | 80 ps with macro latency | about 130 ps at SS, estimated parasitics | cts-3d, 35eb53c | missed |
| Insertion delay | 350 ps core, 420 ps control | about 516 ps core mean at SS | cts-3d, 35eb53c | missed |
| Idle power | at most 15% of full load | 15.6% (13.9 of 89.1 mW, TT, estimated parasitics) | cts-3a, 35eb53c | missed |
| Static IR drop | at most 3% per rail | not measured | no routed design | open |

The synthesized design is 86,040 cells at `SHIFT_REACH` 64, and no reach in
the accepted range of 48 to 96 comes near the 48,000 estimate (84,221 at 48,
86,206 at 96, runs synth-48 and synth-96). The storage (result store, output
queue, template attribute copy, table staging) dominates, and ASAP7 has no
flip-flop with an enable. The reach stays at 64, the smallest that loses no
valid header. The run record "Shift reach trial synthesis" in runs/ has the
figures.

## RTL freeze

The RTL is frozen at commit 35eb53c. From then on, an RTL change needs a
reason from a report, a review finding or a failing test. The frozen netlist
gives this outline at 3:2 and 53% starting utilization, counting the macros
and every flip-flop at its scan size, and the outline is fixed.

| Outline | Width (um) | Height (um) | Area (um2) |
|---|---|---|---|
| Core | 424.008 | 282.690 | 119,862.8 |
| Die, 2.16 um margin | 428.328 | 287.010 | 122,934.4 |

The macros take 51,055.2 um2 and the standard cells 12,475.0 um2 at scan
size, so the core is (51,055.2 + 12,475.0) / 0.53 = 119,868.4 um2 before it
is snapped to sites and rows. The floorplan step of every run prints these
figures.

The reports so far call for these RTL changes after the freeze, each with
its report as the reason:

- Store only bits 6 to 2 of the result store's `l_old`. Bits 1 and 0 are
  always 0, synthesis keeps them as 128 flops, and the sign-off `rtl` check
  fails on them (route-1).
- Register `hdr_out_ready` before its fan-out into the rewrite lane selects,
  the worst setup path at SS (route-1).
- Gate the clocks of the wide ingress and source match registers while they
  idle, to bring idle power under 15% (cts-3a).

## Closed and open

Closed: the specification and interface (doc/), the review table, the full
RTL with all 23 macros at size, the self-checking testbench and reference
model with 100% line and branch coverage, the constraints for `func` and
`shift`, and the flow from synthesis through the floorplan, pins, power grid,
scan stitching by placement into sixteen chains, the clock tree with the
control clock balanced as a gate of `core_clk` and `ctl_clk_out` forwarded by
hand, and global routing with its overflow recorded.

Open, with their figures in signoff/pending and runs/:

- Detailed routing of the hold and template block does not converge in
  time (route-1 stopped at 451 violations after 10 iterations), so there is
  no GDS, fill or whole sign-off run yet. The global route leaves 128 tracks
  of overflow over the western hold macros for detailed routing.
- Setup (-75.5 ps at SS) and hold (-47.7 ps at FF) after the tree, both from
  about 130 ps of spread between the gated groups and the ungated trunk.
  The designed `core_clk` trunk of the specification is not built, and the
  stock tree gives the skew and insertion misses.
- The sign-off `rtl` check fails on the redundant `l_old` bits (above).
- Idle power is 15.6% of full load, just over the target.
- Mutants 17 and 28 (clock gates held open) and 94 (bit 27 of a 32-bit
  counter) survive the bench. The first two change only power, and the third
  needs 2^27 headers.

## Build and test

The test command, which CI runs, is

    make ci

It takes about 23 minutes from an empty build folder on 4 cores (commit
f9c1447). It runs `signoff run signoff/ulcl.toml --only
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
Synthesis to the clock tree takes about 30 minutes and global routing 45
(route-1); detailed routing took over 90 minutes without converging. Other
targets: `make place-timing`, `make place-report`, `make picture`, `make
cts`, `make grt`.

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
| flow/ | ORFS settings, SDC for both modes, floorplan, pin, region, grid and scan hooks |
| scripts/ | the project's own checks and reports |
| signoff/ | sign-off configuration, locked limits and open items |
| doc/ | specification, interface, design review, integration notes |
| runs/ | table of runs and a record of each run that decided something |
| tests/cases/ | bad inputs that show each own check failing |
