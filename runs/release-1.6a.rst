============
release-1.6a
============

Run release-1.6a is ``make signoff`` from a fresh clone of commit 9f02f51,
with an empty build folder and an empty HOME, on 14 threads, in one
invocation::

  git clone REPOSITORY ulcl && cd ulcl
  env -i PATH=$PATH HOME= PYTHON_EXE=$PYTHON_EXE PDK_ROOT=$PDK_ROOT make signoff NUM_CORES=14

Commit 9f02f51 makes the latency tree (``flow/clock_tree_latency.tcl`` as
trial tree-32, runs/tree-latency.rst) the flow's default and starts the ECO
with the step ``clock`` (trial clock-1 in the same record). The run was
stopped after sign-off, during the views, and is not a release. It ended
``SIGNOFF FAIL ulcl (not signed off): 23 passed; failed: grid, routing, ir,
slack; not applicable: lock, frozen, antenna, rebuilt, levels, faults,
record``. ``lock`` read as not applicable because the clone sat in a folder
without the locked limits beside it; a separate ``signoff lock`` in the same
clone, with them in place, gave ``LOCK PASS``.

Stages
======

From the run's log and the results' times: synthesis to placement 28
minutes, the tree with its repair 6, global routing 8 (0 overflow on every
layer), detailed routing 29 (0 violations, peak 19.8 GB), fill, final report
and GDS 7. The ECO steps took 5 minutes. The ECO route took about 75 minutes
in three attempts: the first stopped with DRT-1231 at
``u_result_store.meta[21][5]/SI``, the second at
``u_egress.attr_copy[1846]/SI``, and the third ended with 0 violations. The
ECO's final report and GDS took 7, the fix round 21 (its route in one
attempt, 0 violations), and the sign-off run 20 (1,174 s).

Tree
====

The tree step placed 838 tree cells with 71 pads and put 7 nets on the wide
rule, as trial tree-32 did. On the routed base database, before the ECO,
the step ``clock`` read the core sinks at SS (flow/eco.tcl log)::

  ULCL ECO clock: 15465 core_clk sinks from 254.7 to 332.3 ps at SS, spread 77.6 ps
  ULCL ECO clock: g_trie\[0\].u_level.u_table.u_gate.u_icg         1 sinks 254.7 to 254.7 ps, 1 pad(s)
  ULCL ECO clock: g_trie\[1\].u_level.u_table.u_gate.u_icg         1 sinks 256.7 to 256.7 ps, 1 pad(s)
  ULCL ECO clock: g_trie\[2\].u_level.u_table.u_gate.u_icg         1 sinks 255.5 to 255.5 ps, 1 pad(s)
  ULCL ECO clock: u_source_match.g_bank\[0\].u_prefix.u_gate.u_icg    1 sinks 260.7 to 260.7 ps, 1 pad(s)
  ULCL ECO clock: u_source_match.g_bank\[1\].u_prefix.u_gate.u_icg    1 sinks 261.6 to 261.6 ps, 1 pad(s)
  ULCL ECO clock: 5 pads ahead of 5 clock gates
  ULCL ECO clock: after the pads (their nets without parasitics), core_clk sinks from 262.6 to 332.3 ps at SS, spread 69.7 ps

The pads from 12 ps ahead took the routed spread from 81.2 ps (run
release-1.5, tree-26) to 77.6 ps, and the five ECO pads on the west SRAM
gates took it further. The project's clock report, run by hand on the fix
round's final database with its extraction at SS (``CLOCK_CORNERS=SS
CLOCK_JUDGE=0 scripts/clock_report.sh``), passed every target::

  pass    core_clk.insertion      330.5 ps, target 350.0 ps
  pass    core_clk.skew            67.9 ps, target 80.0 ps
  pass    core_clk.flop_skew       67.9 ps, target 80.0 ps
  pass    core_clk.sram_skew       40.1 ps, target 80.0 ps
  pass    ctl_clk.insertion       321.4 ps, target 420.0 ps

with a mean core arrival of 289.7 ps, earliest 262.7 ps, and
``ctl_clk_out`` at its pin at 279.8 ps. TT and FF were not read on this
database.

Sign-off
========

Sign-off's items that failed, as printed::

  FAIL  grid         6 of 7 items passed, 108 s
          fail pins: 10 supply pins are on no net of their kind (global_connect ties cells that were added late): clk_eco_pad_5/VDD, clk_eco_pad_5/VSS, clk_eco_pad_4/VDD, clk_eco_pad_4/VSS, clk_eco_pad_3/VDD and 5 more
  FAIL  slack        34 of 36 items passed, 307 s
          fail hold/func/FF: -0.003716 ns (at least 0), scan_in[10] to u_ingress.beat1[21]$_DFF_P_/SI; 1 of 35491 endpoints miss, by 0.003716 ns in all
          fail hold/shift/FF: -0.002928 ns (at least 0), scan_in[10] to u_ingress.beat1[21]$_DFF_P_/SI; 1 of 35491 endpoints miss, by 0.002928 ns in all
  ERROR ir           0 of 1 items passed, 367 s
          error run: the current of clk_eco_pad_5, clk_eco_pad_4, clk_eco_pad_3 and 2 more cannot be counted, since their supply pins are on no supply net
  FAIL  routing      5 of 7 items passed, 1174 s
          fail rules/Metal_Spacing/M6: 30 in build/ulcl/signoff/routing/violations.txt: _001561_ and clk_band_east_net at 296.820 112.320 um, _062199_ and clk_band_east_net at 361.140 112.320 um, clk_band_east_net and net18531 at 307.339 112.320 um and 27 more
          fail rules/Metal_Spacing/M7: 1 in build/ulcl/signoff/routing/violations.txt: clk_column_1_net and clk_node_1_3_net at 160.128 248.666 um
          note: nets with a non-default rule were held to the LEF's spacing, not to that rule's

Every other item that applies passed, among them ``clocks`` (13 of 13),
``electrical`` (13 of 13), ``drc`` (3 of 3, with three times the width: the
M6.W.3 markers of run release-1.5 are gone), ``lvs``, ``power``, ``equiv``,
``gatesim``, ``rtl``, ``bench`` and ``mutants``. Setup passed at SS, TT and
FF in both modes.

Causes and fixes
================

* grid and ir: the ECO's clock step marked its pads dont-touch before any
  ``global_connect``, which leaves dont-touch cells alone, so the five pads
  kept VDD and VSS on no net through the ECO route. Commit 0aba324 connects
  them first and stops the step if a pad's supply pin is still free.
* routing: the LEF's spacing tables on M6 and M7 ask 72 nm beside a wire
  over 33 nm wide, and the wide rule gave twice the minimum spacing, 64 nm.
  The router kept to the rule, and sign-off's routing check holds the nets
  to the LEF's table. Commit bc94552 takes three times the spacing, 96 nm.
* slack: the ECO's hold step in func read the flow's written
  ``6_final.sdc``, in which the port budgets count from the register that the
  flow found nearest the mean clock arrival at an earlier stage
  (``u_rewrite.g_port_lane[21].select[1]``, 189.5 ps at FF on the final
  database). Sign-off evaluates the constraints on the final database and
  counts from ``u_egress.attr_copy[803]``, 174.1 ps at FF, so every input
  port's hold was read 15.4 ps looser in the ECO than at sign-off. OpenSTA
  on the final database with the written constraints read +11.7 ps on the
  missing path, where sign-off read -3.7 ps. Commit bc94552 has every ECO
  session read the extraction first and then the source constraints
  (``flow/ulcl.sdc`` for hold in func), so that the reference register is
  found on the routed tree. The other ECO sessions read the source
  constraints before the extraction until then, so their reference register
  rested on arrivals without wire parasitics; that was not measured.

What was not run
================

The own checks after sign-off (views and their read-backs, scan shift,
design figures, clock report at TT and FF, idle power, four-state, pictures)
were stopped with the run, since the next run repeats them.
