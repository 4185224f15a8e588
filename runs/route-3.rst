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
database four times, on 6 to 14 threads. The first attempt stopped on a
deprecated option of detailed_route, and the second was stopped in
detailed routing to free memory for the sign-off run (the router held 36 GB
beside it). In a fast-corner session with the final report's
parasitics, hold repair cleared every miss::

  ULCL ECO: before, worst hold -79.7 ps, worst setup 70.2 ps
  [INFO RSZ-0046] Found 2439 endpoints with hold violations.
      final |       0 |      75 |            0 |    +0.3% |   0.559 |   0.000 | u_rewrite.queue_beat0[0][1188]$_DFFE_PP_/SI

The area grew by 0.3%, and detailed placement moved 5,489 cells to make room.
Detailed routing then stopped both times on a pin that had lost its access
point:

.. list-table::
   :header-rows: 1

   * - Nets rerouted
     - Detailed route
     - Stop
   * - 8,482, those with new, lost or moved pins (commit 4510a3e with the
       option removed)
     - 8,045 violations after iteration 0, 447 after iteration 1
     - ``[ERROR DRT-1231] Pin u_ingress.beat0\[103\]$_DFFE_PP_/D does not
       have access point``, a net that was not rerouted
   * - 40,353, also those of every cell within 1 um of a new or moved cell
       (commit e225317)
     - 42,104 after iteration 0, 2,945 after iteration 1
     - ``[ERROR DRT-1231] Pin u_result_store.meta\[51\]\[15\]$_DFFE_PP_/SE
       does not have access point``

The second stop is on a pin whose net was rerouted, so destroying more wires
does not cure it: the cells that detailed placement moved leave some pins
without an access point that the router accepts. The next attempt should
keep the placement of existing cells (place the hold buffers in free sites
only, or legalize with a small displacement limit) and then reroute. Until
it completes, `make signoff` signs off the flow's own final database, and
the hold misses stand.

Next
====

Setup and slew need repair on the routed or global-route parasitics, which
the flow can afford again now that global routing takes minutes, and the
table port read path may also be restructured. The hold ECO needs a
legalization that keeps existing cells in place. The drop calls for a denser
grid at the hold column's west side.
