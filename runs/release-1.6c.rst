============
release-1.6c
============

Run release-1.6c is ``make signoff NUM_CORES=14`` of commit 5918d5f from a
clean clone, with an empty build folder and an empty HOME. The commit holds
the clock tree's wires through the ECO and fix routes (flow/clock_wires.tcl,
run record Clock wires through the ECO route). Every stage ran in this one
invocation, from synthesis to sign-off. It ended ``SIGNOFF FAIL ulcl (not
signed off): 27 passed; failed: slack; not applicable: frozen, antenna,
rebuilt, levels, faults, record``: setup missed by 2.3 ps at SS on one
endpoint and hold by 1.9 ps at FF on one endpoint. It is not a release. The
``make signoff`` was stopped in the own checks (views at FF), once sign-off had
failed, so that the closing round could start in the same clone (run
release-1.6d); the clock report below was run by hand on the fix round's
final database.

Stages
======

From the logs' times (start 21:29): synthesis 2 minutes, floorplan 1,
placement 14, the tree with its repair 6, global routing 8, detailed
routing 29 (0 violations; 23 min 30 s in the router, peak 19.3 GB), fill,
final report and GDS 6, the ECO steps 6, the ECO route 25 in one attempt
(0 violations, no DRT-1231), its final report and GDS 6, the ``fix`` step
2, the fix route 14 in one attempt (0 violations), its final report and GDS
6, and sign-off 16 (969 s). Sign-off ended at 23:48, 2 h 19 min after the
start.

Tree and ECO
============

The routed base database is the same as run release-1.6b's: on it the ECO's
clock step read the core sinks from 253.5 to 334.6 ps at SS (spread 81.1 ps)
and put 8 pads ahead of 8 clock gates (spread 71.7 ps with the pads' nets by
their pins). The hold step in func read -10.9 ps (3,290 endpoints, 3,222 hold
buffers), the shift step added 3, and the setup step ended at +20.1 ps in its
session. The route steps' own lines::

  ULCL clock wires: 961 clock nets with wires held as FIXED for detailed routing, 7 wide nets with 48 rectangles of their drawn segments
  ULCL clock wires: 0 of 961 held clock nets changed in detailed routing
  ULCL clock wires: 0 DRC markers name a wide clock net
  ULCL clock wires: 7 wide nets restored without the rectangles

and in the fix route::

  ULCL clock wires: 975 clock nets with wires held as FIXED for detailed routing, 7 wide nets with 48 rectangles of their drawn segments
  ULCL clock wires: 0 of 975 held clock nets changed in detailed routing
  ULCL clock wires: 0 DRC markers name a wide clock net

``scripts/clock_wires_compare.tcl`` between the routed base and the fix
round's final database: 959 of 969 clock nets identical, the seven wide nets
among them; the 10 others are the nets of the 8 ECO pads and of the clock
leaf that the fix step split.

The fix step swapped 57 cells on 12 register paths to SLVT in place. The
counter path to ``u_stats.headers_in[31]`` read -55.0 ps on the ECO's final
database and -7.3 ps after its swaps ("no RVT or LVT cell left on its
path"); repair_timing swapped the pins of one cell and the session read
+13.0 ps, with the changed nets by their pins alone. It split one clock leaf
(``clk_ungated_tile11c2_1_l1_1_net``, 58.4 ps) and put slew repeaters on 28
nets, one of them ``wire35042`` on the net from ``scan_in_buffer_10`` to
``u_ingress.beat1[21]/SI``.

Sign-off
========

27 checks passed, among them ``routing`` (the three spacing gaps of run
release-1.6b are gone), ``drc``, ``grid``, ``ir`` (1.88%), ``clocks`` (port
registers within 30.3 ps of the mean, clock slew 34.9 ps, skew 65.5 ps) and
``lock``. The failure, as printed (runs/reports/release-1.6c-signoff.txt)::

  FAIL  slack        33 of 36 items passed, 306 s
          fail setup/func/SS: -0.002284 ns (at least 0), u_ingress.hdr_valid_s1$_SDFF_PP0_/QN to u_stats.headers_in[31]$_SDFFE_PP0P_/D; 1 of 35491 endpoints miss, by 0.002284 ns in all
          fail hold/func/FF: -0.001934 ns (at least 0), scan_in[10] to u_ingress.beat1[21]$_DFF_P_/SI; 1 of 35491 endpoints miss, by 0.001934 ns in all
          fail hold/shift/FF: -0.001565 ns (at least 0), scan_in[10] to u_ingress.beat1[21]$_DFF_P_/SI; 1 of 35491 endpoints miss, by 0.001565 ns in all

Hold passed at SS (+19.2 ps) and TT (+7.7 ps) in func. The worst paths are
in runs/reports/release-1.6c-paths.txt.

Both misses come from the fix round. OpenSTA with the fast Liberty, the
source constraints read after the extraction, on the ECO step's input
database (``eco/6_0_eco_clock.odb``, extraction less the unrouted nets) put
the hold path at +39.4 ps: the net from ``scan_in_buffer_10`` to the SI pin
took 68.7 ps. On the fix round's final database the same session read
-1.93 ps, as sign-off did: the repeater ``wire35042`` took that net to 35.3
ps, and nothing repaired hold after the fix step. The setup path was judged
by the fix step with the nets of the swapped cell by their pins alone
(+13.0 ps), and read -2.3 ps once they were routed.

Clock report
============

The project's clock report on the fix round's final database with its
extraction (runs/reports/release-1.6c-clock.txt) passes every clock target:

============================  =====  =====  =====
Figure (ps)                   SS     TT     FF
============================  =====  =====  =====
core_clk latest sink          335.6  270.5  237.7
core_clk mean                 289.6  232.1  202.4
core_clk earliest sink        263.0  208.3  177.3
core_clk skew                 72.6   62.1   60.5
ctl_clk latest sink           320.9  259.5  227.6
ctl_clk_out at its pin        278.4  215.5  181.3
============================  =====  =====  =====

Against the routed base database (334.6 ps latest, 81.1 ps spread at SS),
the ECO moved the latest core sink by 1.0 ps and its pads took the spread
to 72.6 ps. In run release-1.6b the same ECO with the tree's wires rerouted
gave 355.3 ps and 89.5 ps.

What follows
============

Commit e9dfe96 added a closing round (variant ``close``): the fix step again
on the fix round's final database and extraction, then hold repair at FF in
both modes, then a route. A ``make signoff`` of e9dfe96 in this clone (the
base stages current, everything from the ECO on run again, with the same
results up to the fix round's final database) was stopped in the closing
round's route. Its sessions had read sign-off's two misses exactly (-2.3 ps
setup, -1.9 ps hold at FF), its hold step repaired 140 endpoints with 138
buffers to 15.0 ps, but its fix step swapped the pins A and B of
``_113651_`` (an OR3x1 on the counter path) back to where they were before
release-1.6c's fix step and read +15.6 ps. The swap leaves the two nets
without wires, which the session reads by their pins alone, so the move is
credited with the wire delay of ``net25853`` (35.8 fF from a BUFx5); on
release-1.6c's routed database the swap in the other direction had been
worth about 5 ps (-7.3 ps before it, -2.3 ps at sign-off after it). Commit
e76dd9c drops the closing round, has the fix step's ``repair_timing``
resize only (``-skip_pin_swap -skip_gate_cloning -skip_buffering
-skip_buffer_removal``), and puts the hold steps in the fix round after the
fix step. Run release-1.6d runs it.
