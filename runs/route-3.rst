=======
route-3
=======

Run route-3 is the first run that reached a routed database, GDS and a whole
sign-off run in both modes. It took route-2's placement (RTL of commit
04837c7, floorplan of commit 5008d5c, whose settings for synthesis to
placement are those of 5b5f638) and ran the clock tree, global and detailed
routing, fill, the final report and GDS with the flow of commit 5b5f638 on
14 threads. Then `signoff run signoff/ulcl.toml --record` ran on the result,
with the project's own checks beside it (the parts of `make signoff` after
`final`).

Clock tree
==========

The forwarded clock is now balanced::

  ULCL clock forward: 22 delay buffers removed, ctl_clk_out at 593.2 ps, ctl_clk flops at 586.5 ps on average

The flow's hold repair after the tree still gave up early. With the slow and
fast corners in one session the divided control clock gets mixed
latencies, and the repair read a miss that a fast-corner session does not
see::

  final |      83 |     365 |            0 |    +0.8% | -169.764 | -5138.786 | u_ctl_regs.write_address[4]$_DFFE_PP_/D
  [WARNING RSZ-0064] Unable to repair all hold checks within margin.

Read one corner at a time (functional SDC, estimated parasitics), setup at
SS was -68.8 ps (TNS -8.65 ns) and hold at FF -34.5 ps (TNS -0.42 ns) on scan
hops into the ingress; ``u_ctl_regs.write_address[4]`` read -5.0 ps there.
The AXI4-Lite outputs met hold by 181 ps.

Routing
=======

Global routing ended with no overflow (3 min 36 s, 15.2% of the resources).
Detailed routing converged in five iterations, 45 min 34 s for the whole
step including pin access, with a peak of 39.5 GB::

  [INFO DRT-0199]   Number of violations = 35131.
  [INFO DRT-0199]   Number of violations = 5241.
  [INFO DRT-0199]   Number of violations = 3713.
  [INFO DRT-0199]   Number of violations = 110.
  [INFO DRT-0199]   Number of violations = 0.

The antenna check after routing found 0 net and 0 pin violations. The final
report with extraction took 5 min 44 s, and the GDS about 5 minutes.

.. image:: route-3-routed.png

The routed design, drawn by `make picture-final`: cells coloured by unit as
in the placed picture, the routing not drawn. The congestion picture below
is drawn from the global route's report after pass 10 (28 tiles with one
track over), since the router writes no report for a final pass without
overflow.

.. image:: route-3-congestion.png

Sign-off
========

The whole sign-off ran in 2,049 s on 8 jobs: both modes, SS, TT and FF,
extracted parasitics, DRC on 250 of the die's 1,247 windows, and LVS of the
metal and vias to the cells' pins (runs/reports/route-3-signoff.txt, worst
paths in runs/reports/route-3-paths.txt). Every check that had been waiting
for a routed database now passes except four:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - slack
     - setup at SS -212.2 ps, ``u_table_port.level[0]`` to
       ``u_table_port.read_word[0]``, 887 of 35,390 endpoints (45.0 ns in
       all); output setup at SS -59.0 ps on ``hdr_out_meta[22]``, 16
       endpoints; hold -51.4 ps at SS, -71.5 ps at TT and -79.7 ps at FF on
       a scan hop into ``u_extract.key_s4[38]``, 222, 703 and 1,552
       endpoints in the functional mode
   * - electrical
     - slew over 0.32 ns on 264 pins at SS (worst 0.714 ns), 117 at TT, 116
       at FF; one pin over its capacitance limit (``hold30752/Y``, 28.2 fF
       against 23.04)
   * - ir
     - static drop 5.62% on VDD and 5.53% on VSS (at most 3%), at a clock
       buffer west of the hold column (382.2, 152.6)
   * - clocks
     - skew at the ports 78.5 ps at SS (at most 50), 312 of 4,492 port
       registers over; one clock pin with 112.5 ps of slew at TT
   * - passed
     - lock, size, design, bench, coverage, mutants, gatesim, equiv, rtl,
       structure, crossings, placement, macros, grid, routing, antenna,
       power, drc, lvs, corners, parasitics, sdc, constrained, exceptions,
       goals
   * - failed only on open items
     - the open items of those checks, listed while no routed database
       existed, are now removed from signoff/pending

The setup miss is the table port's read path: the level register fans out
through two weak buffers (28 fF each) to the read selects of every trie
level across the trie row, and the path has 1.09 ns of logic and wire. The
flow skips repair on global-route parasitics, which took two hours in
route-1 but would take minutes now that global routing does, and no repair
ran after the tree on the routed wires.

Own checks
==========

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - scan-shift-final
     - pass, 16,102 flops in 16 chains of 661 to 1,030
   * - design-figures
     - pass: hold buffers 7,546 cells, 550.1 um2, 3.91% of logic cell area;
       SLVT 2,773 cells, 2.81%; logic 20.4% of the free core area, 89.4%
       of the core with macros and every cell including fill
   * - clock-report (SS, estimated parasitics)
     - fail: core insertion 668.5 ps (target 350), skew 146.1 ps (target
       80), SRAM skew 47.4 ps, control insertion 653.6 ps (target 420);
       per-macro arrivals in runs/reports/route-3-clock.txt
   * - idle-power (TT, extracted parasitics)
     - fail: idle 13.022 mW over full load 86.211 mW, 15.10% (at most 15%)
   * - fourstate
     - pass in both orders of reset release
   * - picture-final
     - pass, the two pictures above

Hold ECO
========

The ECO stage (`make eco`, flow/eco_hold.tcl) ran on route-3's final
database six times, on 6 to 14 threads. The first attempt stopped on a
deprecated option of detailed_route, the second was stopped in detailed
routing to free memory for the sign-off run (the router held 36 GB beside
it), and the fifth stopped on a placement status that OpenDB does not take.
In a fast-corner session with the final report's parasitics, hold repair
cleared every miss::

  ULCL ECO: before, worst hold -79.7 ps, worst setup 70.2 ps
  [INFO RSZ-0046] Found 2439 endpoints with hold violations.
      final |       0 |      75 |            0 |    +0.3% |   0.559 |   0.000 | u_rewrite.queue_beat0[0][1188]$_DFFE_PP_/SI

The area grew by 0.3%. The attempts differ in how the new cells were
legalized and which nets were rerouted:

.. list-table::
   :header-rows: 1

   * - Legalization, nets rerouted
     - Detailed route
     - Result
   * - every cell free (5,489 moved); 8,482 nets with new, lost or moved
       pins (commit 4510a3e with the option removed)
     - 8,045 violations after iteration 0, 447 after iteration 1
     - stopped: ``[ERROR DRT-1231] Pin u_ingress.beat0\[103\]$_DFFE_PP_/D
       does not have access point``, a net that was not rerouted
   * - every cell free (5,489 moved); 40,353 nets, also those of every cell
       within 1 um of a new or moved cell (commit e225317)
     - 42,104 after iteration 0, 2,945 after iteration 1
     - stopped: ``[ERROR DRT-1231] Pin
       u_result_store.meta\[51\]\[15\]$_DFFE_PP_/SE does not have access
       point``, a net that was rerouted
   * - placed cells locked, only the 3,018 new cells legalized; 39,973 nets
       (commit 773d998)
     - 41,263, 2,891, 2 and 0 violations in four iterations
     - routed; final report and GDS of the variant ``eco``

The second stop showed that the moves of detailed placement, not the kept
wires, left pins without an access point, so the last attempt keeps every
placed cell where it is. Its "after" line reads hold on global-route
estimates and is not a figure of record.

Only the slack and electrical checks of the sign-off have run on the ECO's
variant (`signoff run ... -D variant=eco --only slack,electrical`, 276 s):

.. list-table::
   :header-rows: 1

   * - Figure
     - Base (route-3)
     - ECO variant
   * - hold, func, FF
     - -79.7 ps, 1,552 endpoints
     - -6.9 ps, 1 endpoint (a scan hop into ``u_extract.inner_v6_s4``)
   * - hold, func, SS and TT
     - -51.4 ps (222), -71.5 ps (703)
     - met
   * - hold, shift, FF and TT
     - -79.7 ps (1,552), -71.5 ps (704)
     - -35.3 ps (2) and -8.3 ps (1), ``s_axi_awvalid`` to
       ``u_ctl_regs.write_address[4]``
   * - setup, func, SS
     - -212.2 ps, 887 endpoints
     - -212.9 ps, 859 endpoints
   * - slew over 0.32 ns at SS
     - 264 pins
     - 227 pins

The remaining hold misses are the AXI4-Lite address input in shift mode,
which the fast-corner session of the ECO reads against the functional SDC
only, and one scan hop at 6.9 ps. The other checks have not run on the
variant, so `make signoff` still signs off the flow's own database
(VARIANT=base), and the whole sign-off of the variant is the next step.

Next
====

Setup and slew need repair on the routed or global-route parasitics, which
the flow can afford again now that global routing takes minutes, and the
table port read path may also be restructured. The hold ECO's variant needs
the whole sign-off, and the ECO session should also read the shift-mode
constraints. The drop calls for a denser grid at the hold column's west
side.
