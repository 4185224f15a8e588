# ULCL slice

The ULCL slice is the uplink classifier and branching point of an edge UPF
chip. It takes GTP-U headers from session lookup on the west as a 128-byte
window in two 512-bit beats, finds each header's branch from the inner
destination address (an eight-level trie) and, for multihomed sessions, the
inner IPv6 source prefix, and sends the header east to egress encapsulation
with the outer header of that branch, its lengths and IPv4 checksum filled
in. It is one flat block, `ulcl`, on the ASAP7 PDK at a 1.0 GHz core clock,
with 23 SRAM macros and an AXI4-Lite control port at 500 MHz.

![Routed design of run release-1.7, each unit in its own colour](runs/release-1.7-routed.png)

The picture is the routed design of run release-1.7 (release 1.7), drawn by
`make picture-final`, macros outlined: the trie row along the north edge
with the context table at its east end, the prefix banks in the south-west,
the four hold macros in one column on the east edge and the template pair in
the north-east corner. Cells are coloured by unit: ingress blue, extract
orange, trie levels green, source match cyan, result store purple, egress
red, rewrite pink, table port olive, control registers grey, repair, clock
and fill cells light grey. The congestion picture of the same run is
runs/release-1.7-congestion.png (176 tiles with an overflow of 1 each in the
last global route pass that reported any, pass 5; the final global route has
none).

## Release 1.7

Release 1.7 is commit 5c2e809 and its records. **The design signs off, and
every target in the table below is met** (the cell count stays over the
specification's estimate, which is not a limit). Setup at SS is met by
3.1 ps, hold by 11.0 ps at FF in both modes, and `scan_en` is now timed in
`shift` (+38.4 ps of hold at FF). Every own check of the same run passes:
the clock report (core insertion 328.9 ps at SS against 350 ps, skew
69.4 ps, control insertion 324.7 ps), scan shift through all sixteen chains,
design figures (SLVT 3.81% of cells, hold buffers 4.40% of cell area), idle
power on standard cells (13.19%: 6.771 of 51.335 mW), four-state in both reset orders, and the
views with their read-backs.

Run release-1.7 is `make signoff NUM_CORES=14` of commit 5c2e809 in the
clone of run release-1.7a, a clean checkout of 0fc51e5 with an empty build
folder and an empty HOME that was stopped in the fix round
(runs/release-1.7a.rst). 5c2e809 changes only the fix step (flow/eco.tcl),
so the flow's stages up to the routed database were current and kept, and
the ECO (whose inputs include flow/eco.tcl), the fix round, the whole
sign-off and every own check ran again (runs/release-1.7.rst,
runs/reports/release-1.7-signoff.txt). It ends `SIGNOFF PASS ulcl: 28
passed; not applicable: frozen, antenna, rebuilt, levels, faults, record`,
sign-off compared the project's copy of the locked limits (`lock` passes),
and `make signoff` ended without an error. It is not a run from a clean
checkout: the base stages come from release-1.7a's clean run of 0fc51e5,
whose design inputs are those of 5c2e809.

Against release 1.6, release 1.7 changes:

- **GTP-U**: byte 11 is a next extension type only when E is set (ULCL slice
  interface, section Outer header; 3GPP TS 29.281, clause 5.1). Release 1.6
  dropped a G-PDU with S or PN, E = 0 and a non-zero byte 11 for PARSE.
- **Table commands at a reset**: a TABLE_COMMAND write that takes effect at
  R, R+1 or C+1 completes, as the interface's reset tables state. Release
  1.6 lost it. The bench's `families`, `core_reset` and `ctl_reset` runs
  test both changes and fail on release 1.6's RTL.
- **scan_en** is timed in the `shift` mode against its 400 ps input budget
  with a 0 ps minimum (release 1.6 held it by case analysis in both modes,
  so no sign-off mode timed it), and the ECO's `hold_shift` step repairs it.
- **Idle power** is judged on standard cells, the SRAM macros left out of
  both runs, and the table port's command word (546 flip-flops) has a clock
  gate of its own.
- **The fix step** gives the launching register of a register path still
  under 10 ps of setup slack after its threshold swap the SDFHx4 in SLVT.
  In run release-1.7a the east outputs read -109.0 ps at SS on the ECO's
  database, all from one SDFHx1 register, which no repair step may resize.

Release 1.6 (commit eb58955, run release-1.6) was the signed-off release
before it and stays buildable from its own commit. Release 1.3 (573c34c)
holds release 1.3's H-tree; on main `CLOCK_TREE=htree` builds that tree,
but main's ECO and fix round differ from 573c34c's and that combination has
not been run.

## Clock tree for latency

`flow/clock_tree_latency.tcl` reaches a node buffer in the middle of every
tile along the trunk, the band and the tile column, buffered by wire length,
with the trunk, band and spines three times as wide, taps only where a tile
has more than six branch roots, one leaf level under each gate clone and
pads for balance (ULCL slice design specification, section Clock tree, with
its latency budget; design review rows DR-30 to DR-37). The ECO's `clock`
step then pads, on the routed extraction at SS, every clock gate whose
earliest sink comes more than 70 ps before the latest core sink, and the ECO
and fix routes hold the tree's wires (flow/clock_wires.tcl). In run
release-1.7 the core insertion delay is 328.9 ps at the latest sink at SS
against 350 ps, with 69.4 ps of skew against 80 ps and a control insertion
of 324.7 ps against 420 ps. Release 1.3's H-tree (flow/clock_tree.tcl,
`CLOCK_TREE=htree`) missed the insertion at 419.9 ps. The trials at global
route (tree-21 to tree-33, runs/tree-latency.rst, `make tree-trial`) and the
runs that led to this tree's first signed-off release (release-1.5 and
release-1.6a to release-1.6) have their records in runs/.

## Targets

The targets are the specification's (the customer's requirements and the
ULCL slice design specification).

| Target | Specification | Measured | Run, commit | Status |
|---|---|---|---|---|
| Header interval, workload | at most 2.0 cycles | 2.00 (sign-off bench) | release-1.7, 5c2e809 | met |
| Beat 0 in to last beat out | at most 19 cycles | 18 (sign-off bench) | release-1.7, 5c2e809 | met |
| Setup at SS, 1.0 GHz, 5% OCV, 30 ps | slack not negative | +3.1 ps (`u_table_port.read_word[41]` to `u_table_port.read_attr[14]`), +26.6 ps to an output (`hdr_out_data[378]`), +37.4 ps from an input (`hdr_out_ready`), +31.6 ps on the counter path to `u_stats.headers_in[31]` | release-1.7, 5c2e809 | met |
| Hold, 10 ps, both modes | slack not negative | +11.0 ps at FF, +17.7 ps at TT, +23.5 ps at SS in `func`; +11.0, +17.7 and +23.2 ps in `shift`, where `scan_en` is timed (+38.4 ps at FF) | release-1.7, 5c2e809 | met |
| Cells | about 48,000 (estimate) | 84,191 synthesized (sign-off's count), 95,359 logic cells in the final database (design figures) | release-1.7, 5c2e809 | over the estimate, see below |
| Outline | 3:2 at 53% | core 424.008 x 282.690 um, die 428.328 x 287.010 um (122,934.4 um2), frozen at 35eb53c | release-1.7, 5c2e809 | met |
| Routing | no overflow, no DRC | global route 0 overflow, detailed route 0 violations, ECO route 0 (one attempt) and fix route 0 (third attempt, after DRT-1231 twice), sign-off routing, drc and lvs pass | release-1.7, 5c2e809 | met |
| SLVT share | at most 32% of cells | 3.81% by count (3,636 cells), 3.85% by area | release-1.7, 5c2e809 | met |
| Hold buffers | under 10% of cell area | 4.40% (606.5 um2), 8,320 cells | release-1.7, 5c2e809 | met |
| Signal layers | M1 to M7, M8 and M9 power | M2 to M7 signals (23,535 um on M7), M8 and M9 straps | release-1.7, 5c2e809 | met |
| Core skew | 80 ps with macro latency | 69.4 ps at SS, SRAM clock pins 42.3 ps (the SRAM views give no internal latency, so zero is counted); sign-off's clock skew 63.5 ps | release-1.7, 5c2e809 | met |
| Insertion delay | 350 ps core, 420 ps control | 328.9 ps core at the latest sink, 324.7 ps control at SS (`make clock-report`); release 1.3 had 419.9 ps core | release-1.7, 5c2e809 | met |
| Idle power | at most 15% of full load | 13.19% on standard cells (6.771 of 51.335 mW, TT, extracted; the SRAM macros add 2.965 and 26.997 mW) | release-1.7, 5c2e809 | met |
| Static IR drop | at most 3% per rail | 1.73% VDD, 1.86% VSS | release-1.7, 5c2e809 | met |
| Slew | at most 0.32 ns (the Liberty limit), a buffer at each port | 0 pins over at SS, TT and FF in both modes (worst 0.298, 0.291 and 0.301 ns); every port buffered | release-1.7, 5c2e809 | met |
| Port register skew | at most 50 ps (sign-off clocks) | 33.5 ps `core_clk`, 32.0 ps `ctl_clk` at SS | release-1.7, 5c2e809 | met |
| Clock slew at registers | at most 60 ps at TT (sign-off clocks) | 0 of 16,105 pins over, worst 49.2 ps | release-1.7, 5c2e809 | met |
| Full-load power | (reported) | 167.8 mW at TT (sign-off power, workload run; 115.8 mW of it in the SRAMs, an estimate from their views) | release-1.7, 5c2e809 | reported |

The synthesized design is 84,191 cells at `SHIFT_REACH` 64 (run
release-1.7, sign-off's count), and no reach in the accepted range of 48 to 96 comes near the
48,000 estimate (84,221 at 48, 86,206 at 96, runs synth-48 and synth-96,
before commit 04837c7). The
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

| Outline | 3:2 at 53% | core 424.008 x 282.690 um, die 428.328 x 287.010 um (122,934.4 um2), frozen at 35eb53c | release-1.7, 5c2e809 | met |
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

- Commit 030ba18 mends two faults that the bench's new tests show. The
  extract unit took GTP-U byte 11 as a next extension type whenever S or PN
  was set, so a G-PDU with E = 0 and a non-zero byte 11 was dropped for
  PARSE (3GPP TS 29.281, clause 5.1: with E = 0 the field is not
  interpreted). And a TABLE_COMMAND write that took effect at R, R+1 or C+1
  was lost, against the interface's reset tables: the table port now still
  copies a request in the first cycle of the control reset, counts the copy
  as a running commit, and the table port's reset waits until `rst` has
  been high for an edge. The `families`, `core_reset` and `ctl_reset` runs
  fail on the RTL before this commit (commit 4e9807b gives the failing
  lines) and pass after it.

- Commit d5feacf puts the table port's command word (`tp_wdata` and
  `tp_template_attr`, 546 flip-flops) behind a clock gate of its own,
  `u_table_port.u_word_gate`, open only on the edges that load it. Idle
  power is judged on standard cells from this release on (`make
  idle-power` subtracts the SRAM macros in both runs), and the word was a
  quarter of the flip-flops left on the ungated clock. The function is the
  same; the bench, coverage, mutants (survivors unchanged) and the
  four-state check pass.

## Signed off, closed and open

Signed off: release 1.7 (commit 5c2e809), run release-1.7, `SIGNOFF PASS`
with every own check passing, from `make signoff` resumed after the base
stages of a clean checkout (section Release 1.7). The targets table above
gives its figures. Release 1.6 (eb58955) was the release before it.

Closed: the specification and interface (doc/), the review table, the full
RTL with all 23 macros at size, the self-checking testbench and reference
model with 100% line and branch coverage, the constraints for `func` and
`shift`, and the flow from synthesis through the floorplan, pins, power grid,
scan stitching by placement into sixteen chains with a buffer at every scan
input, the `core_clk` tree built for latency
(flow/clock_tree_latency.tcl), global and detailed routing without overflow
or violations, the ECO on the routed database and the fix round on its
extraction, fill, GDS and the hand-off views, all rebuilt by `make
signoff`. In release-1.7 all 28 sign-off checks that apply pass, among them
slack (setup and hold in both modes at SS, TT and FF, `scan_en` timed in
`shift`), gatesim, equiv, rtl, structure, crossings, placement, macros,
grid, routing, power, ir, drc, lvs, corners, parasitics, electrical (slew)
and clocks (clock slew 49.2 ps at worst, port registers within 33.5 ps).
The scan shift simulation through all sixteen chains, the hold buffer and
SLVT figures, the views with their read-backs, the clock report (insertion,
skew and SRAM skew), idle power on standard cells (13.19%: 6.771 of 51.335 mW) and the four-state
reset check in both orders pass in the same run.

Open (signoff/pending is empty; runs/release-1.7.rst has the figures):

- The fix route stopped twice on DRT-1231 in release-1.7, at
  `u_rewrite.queue_beat0[0][773]/SE` and then at
  `u_extract.inner_len_s4[9]/SE`; scripts/eco.sh lists the nets within 3 um
  of each pin and routes again, which made the fix route 61 minutes in
  three attempts. The ECO route took one attempt.
- The ECO's own repair steps read the nets that they change by their pins
  alone. In release-1.7a its setup step read +20.4 ps, and the routed
  database -109.0 ps at the east outputs, which the fix round then had to
  recover. The fix round's hold steps read the fix step's changed nets the
  same way, and left guarded endpoints at +7.8 ps in the session (sign-off:
  +11.0 ps at FF). Keeping the extraction of nets whose pins did not change
  would make these steps exact; it is not done.
- The worst setup path at SS, +3.1 ps, is the table port's template sum
  (`u_table_port.read_word[41]` to `u_table_port.read_attr[14]`), a
  one-cycle path on the command word's gated clock. Its logic cells are all
  SLVT. The fix step upsized the launching register of the path that was
  worst to that endpoint then (`read_word[10]`), and one endpoint is taken
  once, so `read_word[41]`, an SDFHx1 in LVT, now launches the worst path.
- Run release-1.7 kept the base stages of release-1.7a's clean run of
  0fc51e5; a `make signoff` of 5c2e809 from a clean checkout has not been
  run. 5c2e809 changes only flow/eco.tcl against 0fc51e5, and the ECO,
  which reads it, was run again.
- The table port's word gate (commit d5feacf) is a change of the clock
  plan after the design review; it is entered in the plan's gate table and
  in DR-3's fix, and was not given a review of its own.
- The extraction gives the tree's wide wires the resistance of default-width
  ones (the platform's RC rules); the clock figures count them so, and their
  capacitance at the default width too.
- `CLOCK_TREE=htree` (release 1.3's tree) has not been run with main's ECO
  and fix round.
- With the flow's extraction and the SDC's output load, `scan_out[3]`,
  `scan_out[1]` and `scan_out[0]` read 0.414, 0.378 and 0.320 ns of slew at
  SS on release-1.3's database, as on fix-2's (a probe with OpenSTA,
  `report_slews`, outside the project's scripts); sign-off's slew check does
  not count output ports, and the scan outputs are not buffered to that
  load. They carry data only while shifting at 100 MHz. Run release-1.4
  (commit 3fe8150, branch release-1.4) adds a buffer beside each
  `scan_out` pin and a 320 ps output slew limit, which took the scan
  outputs to 40 ps, but it ended `SIGNOFF FAIL`: the fix round's
  `repair_timing` cloned a gate on the `hdr_out_ready` fan-out and judged
  its new net without wire, and sign-off read -49.4 ps of setup and nine
  pins over the slew limit on that net (runs/release-1.4.rst). The change
  is not on main.
- The timing models give the AXI4-Lite arcs against `core_clk`, because the
  timer's model writer writes arcs only against clocks on input ports. The
  top must define `ctl_clk_out` as a generated clock at the block pin
  (ULCL slice integration notes, section Hand-off views).
- The pin order is offered to the chip top and not yet accepted.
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

It runs `signoff run signoff/ulcl.toml --only
lock,design,bench,coverage,mutants`, the four-state reset check and its bad
input, the flow through global placement, the floorplan and scan check and
its bad inputs, the scan shift simulation through all sixteen chains and its
bad input, the implementation figures check and its bad inputs, and `signoff
run --early` on the placed database. These steps run side by side under
`make -j 6` (`CI_JOBS`), each on `NUM_CORES` threads (4 by default), and each
step's output is printed whole when it ends. The flow's own stages stay in
sequence.

At 5c2e809 (release 1.7) `.ci/run` passed in 1,196 s in a clean clone
with an empty HOME, at a lower priority beside the ECO of run release-1.7,
and at 0fc51e5 in 1,184 s beside run release-1.7a. At 143e176 (release 1.6's
records) it passed in 803 s in the same way on an otherwise idle machine. At 1208933 it passed
in 893 s (15 minutes) in the same way, and at ffa6b82 in 926 s beside the
own checks of run release-1.4 and a routing trial on 8 threads. Run one step after another, as up to 6b05fb4, it took 1,271 to
1,395 s on an otherwise idle machine (ed92ec2, 7f2426b, 6b05fb4).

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
runs/signoff.csv). Run release-1.7, resumed after the base stages, took
188 minutes (`real 187m48.587s`): the ECO 52 minutes, the fix round 76 (its
route in three attempts), the sign-off run 28 and the own checks with the
views 36. On 14 threads from a clean checkout of release 1.6 the
target took 203 minutes (`real 202m38.774s`) (run release-1.6): synthesis to placement 15 minutes,
the clock tree with its repair 6, global routing 9, detailed routing 37 with
a peak of 19.6 GB, fill, final report and GDS 7, the ECO 43 (its route in one
attempt), the fix round 47 (its route in two attempts), the sign-off run 19
and the own checks with the views 22. The clock report reads the final
report's extraction (CLOCK_SPEF). Release 1.3's run on 12 threads took 242
minutes. Other
targets: `make place-timing`, `make place-report`, `make picture`, `make
cts`, `make grt`, and `make tree-trial TREE_TCL=...`, which builds a clock
tree script on the placed database and reads its sinks and setup at global
route (scripts/tree_trial.sh). `CLOCK_TREE` chooses the core clock tree:
`latency` (the default, flow/clock_tree_latency.tcl) or `htree` (release
1.3's, flow/clock_tree.tcl, and its ECO without the `clock` step).

    make eco NUM_CORES=14

is the ECO on the routed database (flow/eco.tcl, run step by step by
scripts/eco.sh), one OpenROAD session a step with one corner's Liberty and
the final report's extraction: with the latency tree, `clock` first pads
each clock gate whose earliest sink comes more than 70 ps before the latest
core sink at SS (a `BUFx4` per 33 ps, at most two); `hold_func` and `hold_shift` repair hold at
FF with the flow's constraints (scan enable free) and the shift-mode
constraints, `setup` repairs slew, capacitance and setup at SS with the
functional constraints, each legalizing only its new and resized cells while
the others stay locked and unrouting the nets whose pins changed, and
`route` unroutes the nets of cells beside a changed cell (clock nets
excepted), routes, fills and writes the flow variant `eco`, whose final
report and GDS the flow then makes. The route holds every clock net that
keeps its wires as `FIXED` and shows the router the wide nets' drawn width
(flow/clock_wires.tcl, since 5918d5f), then reports any held net that
changed and any router DRC marker that names a wide net
(build/ulcl/reports/asap7/ulcl/eco/6_0_eco_route_clock_wires.txt and
`_wide_spacing.txt`). `make clock-wires` compares the final database's
clock wires with the routed base's and fails if a wide net differs. A step is redone when the content of its inputs changed. In
release-1.0 the repair steps took about 13 minutes, detailed routing 28 and
the final report and GDS 6. When the ECO's detailed route stops on a pin
without an access point (DRT-1231), scripts/eco.sh lists the nets of every
cell within 3 um of that pin (flow/eco_unblock.tcl) and routes again, up to
four attempts.

    make fix NUM_CORES=14

is the fix round on the ECO's final database, with the extraction of the
ECO's final report, in which every net has its wires (variant `fix`, steps
`fix`, `hold_func`, `hold_shift` and `fix_route` of flow/eco.tcl). The ECO's
own repair steps see the nets that an earlier step changed without
parasitics, which left release-1.1 with a setup miss that the setup step
read as +19.3 ps and with slew misses on nets that the ECO route took round.
The `fix` step, at SS with the functional constraints, first swaps every
RVT and LVT cell on a register path under 20 ps of setup slack to its SLVT
twin in place (same outline and pins, so the nets keep their wires and
extraction; input paths and hold buffers are left alone), then gives the
launching register of every register path still under 10 ps the SDFHx4 in
SLVT (the platform's dont-use list keeps `repair_timing` off scan
flip-flops; release-1.7a: an SDFHx1 launched the east outputs at -109.0 ps),
then splits each
clock leaf whose farthest register clock pin reads over 55 ps of slew (a
copy of the leaf buffer takes the far group of its flip-flops, so no stage
is added), then runs `repair_design` and `repair_timing -setup` by sizing
alone: a pin swap, a new buffer, a clone or a removed buffer leaves nets
without wires, which the session reads by their pins alone and credits with
the wire's delay (release-1.6c: +13.0 ps in the session, -2.3 ps at
sign-off). It then lists every net whose driver has under 100 ps of setup
slack at SS (`ULCL_ECO_SETUP_GUARD`, the guard). `hold_func` and
`hold_shift` repair hold at FF as in the ECO, with the guarded nets marked
`dont_touch`: the fix step's slew repeaters can speed an input path
(release-1.6c: -1.9 ps at FF on `scan_in[10]`), and hold repair, which times
FF alone, would otherwise buffer the first net of a failing path, which can
be a setup-critical one (release-1.6d: a 69 ps hold buffer on the counter
path, -51.5 ps at SS). `fix_route` routes the changed nets and their
neighbours, and the flow's final report and GDS steps follow. In release-1.6
the fix step read the counter path at +7.4 ps and sign-off at +7.7 ps.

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
an arc from `core_clk` (266 ps to its rising edge at SS and 5.76 fF in run release-1.7). At the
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
