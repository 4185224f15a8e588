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
ULCL slice design specification). Nothing is signed off yet: the design has
been taken through placement only, so the clock tree, routing, power and IR
targets have no figure.

| Target | Specification | Measured | Run, commit | Status |
|---|---|---|---|---|
| Header interval, workload | at most 2.0 cycles | 2.00 | signoff bench, 6155d06 | met |
| Beat 0 in to last beat out | at most 19 cycles | 18 | signoff bench, 6155d06 | met |
| Setup at SS, 1.0 GHz, 5% OCV, 30 ps | slack not negative | -2.6 ps after placement repair (-22.8 before) | place-7, e31aec5 | placed only |
| Hold at FF, 10 ps | slack not negative | 0.0 ps with ideal clocks, 190 hold buffers | place-7, e31aec5 | placed only |
| Cells | about 48,000 (estimate) | 86,225 synthesized | synth-64, 05b1ff1 | over the estimate, see below |
| Outline | 3:2 at 53% | 423.6 x 282.4 um, 53.4% | place-7, e31aec5 | met |
| SLVT share | at most 32% of cells | 2.6% | place-7, e31aec5 | placed only |
| Signal layers | M1 to M7, M8 and M9 power | M2 to M7 signals, M8 and M9 straps | floorplan check, every CI run | met in the settings |
| Core skew | 80 ps with macro latency | not measured | stock tree only (cts-2, 35eb53c) | open |
| Insertion delay | 350 ps core, 420 ps control | not measured | no clock tree yet | open |
| Hold buffers | under 10% of cell area | not measured after the tree | no clock tree yet | open |
| Idle power | at most 15% of full load | not measured | no routed design | open |
| Static IR drop | at most 3% per rail | not measured | no routed design | open |

The synthesized design is 86,225 cells at `SHIFT_REACH` 64, and no reach in
the accepted range of 48 to 96 comes near the 48,000 estimate (84,221 at 48,
86,206 at 96, runs synth-48 and synth-96). The storage (result store, output
queue, template attribute copy, table staging) dominates, and ASAP7 has no
flip-flop with an enable. The reach stays at 64, the smallest that loses no
valid header. The run record "Shift reach trial synthesis" in runs/ has the figures.

## Closed and open

Closed: the specification and interface (doc/), the review table with every
finding of the plan reviews and of implementation, the full RTL with every
unit and all 23 macros at size, the self-checking testbench and reference
model (twelve runs, passing in `signoff run --only lock,design,bench`), the
constraints for the `func` and `shift` modes, the flow to placement with the
designed floorplan, pins, power grid, scan flop swap and sixteen scan chains
stitched by placement, and placed timing at SS within a few picoseconds of
the period.

Open, and listed in signoff/pending with their figures: the clock tree,
routing, GDS and the full sign-off run in both modes; the project's own
scripts for skew, insertion delay, hold buffer share and idle power;
coverage; RTL freeze. The stock clock tree (runs cts-1 and cts-2) builds
every branch, the control branch included since commit 35eb53c, but leaves
-280 ps of setup and -868 ps of hold at the crossings between ctl_clk,
the gated groups and the core_clk trunk, and on scan hops between them. The
designed trunk of the specification is the next step.

## Build and test

The test command, which CI runs, is

    make ci

It takes about 23 minutes from an empty build folder on 4 cores (commit
35eb53c). It runs `signoff run signoff/ulcl.toml --only lock,design,bench,mutants`, the
four-state reset check and its bad input, the flow through global placement,
the floorplan and scan check and its bad inputs, the scan shift simulation
through all sixteen chains and its bad input, and `signoff run --early` on
the placed database. Other targets: `make place-timing` (placement with the
flow's timing repair), `make place-report`, `make picture`.

Results go to `build/`, which is meant to be a link to a folder outside the
repository (for example under /var/cache) and starts empty on a new machine.

## Required tools

- `signoff`, the sign-off command of this machine. Only its SIGNOFF PASS is
  sign-off; the project writes no copy of its checks.
- OpenROAD-flow-scripts with its ASAP7 platform (in /opt/orfs/flow), OpenROAD
  and Yosys with read_slang.
- Verilator 5 and Icarus Verilog 13.
- KLayout's Python module (for `make picture`).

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
