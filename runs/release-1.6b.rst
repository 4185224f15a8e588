============
release-1.6b
============

Run release-1.6b is ``make signoff NUM_CORES=14`` of commit bc94552 in the
clone of run release-1.6a, with an empty HOME. The commit changes only the
tree script's wide rule (three times the spacing), the ECO script and
scripts/eco.sh, so synthesis, the floorplan and placement of release-1.6a
(commit 9f02f51, the same inputs) were kept, and every stage from the clock
tree on was removed by hand and ran again: the tree, global and detailed
routing, the final report, the ECO, the fix round, sign-off and the own
checks. It is therefore not a run from a clean checkout. It ended
``SIGNOFF FAIL ulcl (not signed off): 26 passed; failed: routing, slack;
not applicable: frozen, antenna, rebuilt, levels, faults, record``, and is
not a release. Release 1.3 (573c34c) stays the signed-off release.

Stages
======

From the results' times: the tree with its repair 5 minutes, global routing
7 (0 overflow on every layer), detailed routing 27 (0 violations, peak
20.2 GB), fill, final report and GDS 6, the ECO steps 4, the ECO route 25 in
one attempt (0 violations), its final report and GDS 6, the ``fix`` step 2,
the fix route 34 in three attempts (the first two stopped with DRT-1231 at
``u_rewrite.template_staged[110]/SE`` and ``[30]/SE``; 0 violations in the
third), its final report and GDS 5, and the sign-off run 19 (1,108 s).

Tree and ECO
============

The tree step again placed 838 tree cells with 71 pads and put 7 nets on the
wide rule. On the routed base database the ECO's clock step read::

  ULCL ECO clock: 15465 core_clk sinks from 253.5 to 334.6 ps at SS, spread 81.1 ps
  ULCL ECO clock: u_egress_gate.u_icg_tile7c2                    214 sinks 261.6 to 276.8 ps, 1 pad(s)
  ULCL ECO clock: g_trie\[0\].u_level.u_table.u_gate.u_icg         1 sinks 253.5 to 253.5 ps, 1 pad(s)
  ULCL ECO clock: g_trie\[1\].u_level.u_table.u_gate.u_icg         1 sinks 255.5 to 255.5 ps, 1 pad(s)
  ULCL ECO clock: g_trie\[2\].u_level.u_table.u_gate.u_icg         1 sinks 254.3 to 254.3 ps, 1 pad(s)
  ULCL ECO clock: u_source_match.g_bank\[0\].u_prefix.u_gate.u_icg    1 sinks 259.5 to 259.5 ps, 1 pad(s)
  ULCL ECO clock: u_source_match.g_bank\[1\].u_prefix.u_gate.u_icg    1 sinks 260.4 to 260.4 ps, 1 pad(s)
  ULCL ECO clock: u_source_match.g_bank\[2\].u_prefix.u_gate.u_icg    1 sinks 261.9 to 261.9 ps, 1 pad(s)
  ULCL ECO clock: u_source_match.g_bank\[3\].u_prefix.u_gate.u_icg    1 sinks 261.7 to 261.7 ps, 1 pad(s)
  ULCL ECO clock: 8 pads ahead of 8 clock gates, supplies connected
  ULCL ECO clock: after the pads (their nets without parasitics), core_clk sinks from 262.9 to 334.6 ps at SS, spread 71.7 ps

The hold step in func read -10.9 ps before repair (3,290 endpoints, 3,222
hold buffers) and left every endpoint at 15 ps or more in its session; the
shift step added 3 buffers and the setup step ended at +20.1 ps.

Sign-off
========

``lock`` (3 of 3), ``grid`` (7 of 7) and ``ir`` (1.88%) passed: the pads'
supplies are connected. ``drc`` passed with three times the spacing. The
failures, as printed::

  FAIL  slack        32 of 36 items passed, 302 s
          fail hold/func/TT: -0.005069 ns (at least 0), scan_in[10] to u_ingress.beat1[21]$_DFF_P_/SI; 1 of 35491 endpoints miss, by 0.005069 ns in all
          fail hold/func/FF: -0.014403 ns (at least 0), scan_in[10] to u_ingress.beat1[21]$_DFF_P_/SI; 37 of 35491 endpoints miss, by 0.1988 ns in all
          fail hold/shift/TT: -0.004281 ns (at least 0), scan_in[10] to u_ingress.beat1[21]$_DFF_P_/SI; 1 of 35491 endpoints miss, by 0.004281 ns in all
          fail hold/shift/FF: -0.013727 ns (at least 0), scan_in[10] to u_ingress.beat1[21]$_DFF_P_/SI; 37 of 35491 endpoints miss, by 0.1981 ns in all
  FAIL  routing      5 of 6 items passed, 1108 s
          fail rules/Metal_Spacing/M6: 3 in build/ulcl/signoff/routing/violations.txt: clk_column_2_net and net18542 at 256.470 178.752 um, clk_column_2_net and net18542 at 258.302 178.752 um, clk_trunk_root_net and net26234 at 242.182 112.000 um
          note: nets with a non-default rule were held to the LEF's spacing, not to that rule's

Setup passed at every corner in both modes (+13.9 ps at SS, on the counter
path ``u_ingress.hdr_valid_s1`` to ``u_stats.headers_in[31]``), hold at SS
by +6.0 ps. The clocks check passed with the port registers within 49.8 ps
of the mean (limit 50 ps) and clock slew at 41.6 ps. The project's clock
report, run by hand on the fix round's final database with its extraction
at SS, TT and FF, misses both clock targets at SS:

============================  =====  =====  =====
Figure (ps)                   SS     TT     FF
============================  =====  =====  =====
core_clk latest sink          355.3  290.8  257.9
core_clk mean                 308.4  249.9  219.8
core_clk earliest sink        265.7  210.5  179.5
core_clk skew                 89.5   80.3   78.4
ctl_clk latest sink           350.5  287.3  254.8
``ctl_clk_out`` at its pin    281.2  218.2  183.9
============================  =====  =====  =====

Cause
=====

The ECO's detailed route rerouted the wide clock nets. In the base
database's extraction ``clk_band_east_net`` had 1,782 ohm and 17.5 fF; in
the ECO's final extraction it has 3,720 ohm and 21.0 fF. The net was in no
step's list of nets to unroute (neither the nets without wires that each
step reads nor the neighbour lists), so the ECO's ``detailed_route`` itself
ripped it up and routed it again. The repair steps had also listed 852
clock nets as neighbours of their new cells, among them ``clk_column_2_net``
and ``clk_column_3_net`` (hold step in func), which the route step unrouted
and routed again. The sinks under the east band came later: the latest core
sink moved from
334.6 ps on the base database to 355.3 ps, and the spread from 71.7 ps
(estimated after the pads) to 89.5 ps. OpenSTA with the source constraints
(read after the extraction, as the ECO now reads them) put the capture clock
of ``u_ingress.beat1[21]`` at 210.6 ps at FF in the hold step's session and
at 238.8 ps on the final database, and the port reference register at
174.0 and 189.8 ps, so the input path lost the 15 ps margin that the hold
step had left it. The three spacing gaps lie between the wide nets and nets
that the ECO and the fix round routed beside them (``net18542`` took a slew
repeater in the ``fix`` step).

The tree therefore met its targets on the routed base database before the
ECO (334.6 ps, and a spread of 71.7 ps after the clock step's pads on its
estimates) and on release-1.6a's final database (330.5 and 67.9 ps), and
lost them in this run's ECO route. The next change keeps the designed
tree's wires through the ECO: no clock net in the neighbour lists, and a
check in the route steps that the seven wide nets keep the wires of the base
database, with the clock figures read again after each route.

Reports
=======

runs/reports/release-1.6b-signoff.txt holds sign-off's check lines and
runs/reports/release-1.6b-clock.txt the clock report at SS, TT and FF;
runs/reports/release-1.6a-clock.txt holds run release-1.6a's at SS.

What was not run
================

The fix for the ECO route is not written. The own checks of the same
invocation (views, scan shift, design figures, the clock report, idle
power, four-state, pictures) ran after sign-off; their results were not
read for this record, and none of it is a release.
