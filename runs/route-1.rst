=======
route-1
=======

Run route-1 took the frozen RTL (commit 35eb53c) from an empty build folder
through every stage to GDS on 14 threads, with the flow of commit 37dc213,
and was meant to run the whole sign-off on the result, as `make signoff`
does. Synthesis to the clock tree ran from an empty build folder with commit
bb7c839, whose settings for those stages are the same at 37dc213, and global
routing onwards ran on a copy of that folder. Detailed routing had not
converged when the run was stopped, so the run has no GDS and no sign-off
report.

Global route
============

The first global route, with the settings of commit bb7c839 (every signal
layer derated by 15%, M6 by 5% over the hold and template block), fell from
7,360 tracks of overflow after pass 5 to 144 after pass 25, and then the
router's congestion recovery began again::

  [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: clknet_0_egress_clk
  [INFO GRT-0102] Start extra iteration 1/30

This recovery takes the tree's double-spacing rule off one clock net at a
time and restarts all 30 passes, so it can go on for hours. The second round
stopped at 575 tracks after pass 15 and 200 after pass 25, and the run was
stopped there. A trial that also removed the derating of M5 to M7 over every
macro did worse (4,374 tracks after pass 5, 2,587 after pass 15, 848 after
pass 20) and was stopped.

Three changes followed (commits 0244d71 and 37dc213). The hook before global
routing takes the non-default rule off the 42 clock nets that the tree gave
it, so that the recovery loop never starts. Overflow left after 30 passes
goes on to detailed routing, which has the real tracks, and the flow's later
incremental routes and antenna repairs accept it instead of stopping the
stage. The flow's repair on global-route parasitics is skipped: in a first
attempt with 40 passes it took about 70 ms a net, and was stopped after
20,000 of 103,000 nets in 40 minutes.

.. list-table::
   :header-rows: 1

   * - Congestion report, 40 passes (stopped in repair)
     - Tiles over capacity
     - Overflow (tracks)
   * - After pass 5
     - 5,499
     - 7,390
   * - After pass 10
     - 1,230
     - 1,376
   * - After pass 20
     - 576
     - 695
   * - After pass 30
     - 102
     - 106
   * - After pass 35
     - 75
     - 75
   * - After pass 40 (final)
     - n/a
     - 9

The run that went on to detailed routing stopped after 30 passes. Its own
summary::

  Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
  M2             2214579        455712           20.58%             1 /  0 / 21
  M4             2146757        401812           18.72%             2 /  0 / 31
  M6             2597048        702290           27.04%             2 /  0 / 76
  Total         14950034       3156998           21.12%             5 /  0 / 128
  [INFO GRT-0303] Global routing runtime = 00:44:49

The block uses 21% of the routing resources on average. The 128 tracks of
overflow are all horizontal and local, on the west edge of the hold macros H0
and H2 and over them, where M6 is the only horizontal layer above the macros
and the wires of the inner columns cross to the logic in the west. The last
ten of 40 passes took 40 minutes for under 100 tracks.

.. image:: route-1-congestion.png

Detailed route
==============

Detailed routing started from the global route with 128 tracks of overflow,
on 14 threads and about 25 GB of memory. The violations fell by about a fifth
in each iteration after the fourth, and each iteration took 5 to 6 minutes::

  [INFO DRT-0199]   Number of violations = 53229.
  [INFO DRT-0199]   Number of violations = 15709.
  [INFO DRT-0199]   Number of violations = 13577.
  ...
  [INFO DRT-0199]   Number of violations = 1166.
  [INFO DRT-0199]   Number of violations = 864.
  [INFO DRT-0199]   Number of violations = 710.
  [INFO DRT-0199]   Number of violations = 576.
  [INFO DRT-0199]   Number of violations = 451.

The run was stopped in the tenth iteration, 90 minutes into detailed routing.
At that rate another 20 or so iterations would have been needed, so no
routed database, fill, GDS or sign-off came of it.

Timing after the tree
=====================

Read one corner at a time with the functional SDC and estimated parasitics,
after the flow's repair (runs/reports/route-1-cts-paths.txt):

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Setup WNS and TNS at SS
     - -75.5 ps, -19.8 ns
   * - Worst setup path
     - ``hdr_out_ready`` (500 ps budget from the mean clock arrival of
       585 ps) through its fan-out into the rewrite lane selects, whose
       clock arrives at 456 ps
   * - Hold WNS and TNS at FF
     - -47.7 ps, -1.16 ns
   * - Worst hold path
     - a scan hop from the result store (clock at 284 ps at FF) into
       extract (clock at 425 ps), with three hold buffers

Both misses come from the spread of the clock arrivals between the gated
groups and the ungated trunk, about 130 ps at SS against the 80 ps target.
The flow's hold repair stopped at -141.5 ps on a scan input, because with
both corners loaded the divided clock gets mixed latencies, and it inserted
8,763 hold buffers.

Checks on the clock tree database
=================================

The implementation figures check and part of the sign-off ran on the clock
tree database while detailed routing went on. They stand for the final
netlist only as estimates, since routing adds only fill and any antenna
diodes.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - Hold buffers (design_figures)
     - 8,763 cells, 638.8 um2, 4.49% of logic cell area (under 10%)
   * - SLVT (design_figures)
     - 3,004 of 100,080 logic cells, 3.00% (at most 32%)
   * - Utilization (design_figures)
     - 55.0% of the core with macros and every cell, 20.7% of the free
       area for logic
   * - signoff size
     - pass, 86,040 synthesized cells
   * - signoff gatesim, equiv, crossings
     - pass
   * - signoff structure
     - 6 constant output bits and 4 unread input bits, all as the interface
       states (the two low bits of ``hdr_out_delta``, the AXI responses and
       the two low address bits), now listed with their reasons
   * - signoff rtl
     - fail: 128 flops of the result store (``l_old``, bits 1 and 0 of each
       of 64 entries, always 0) have no partner in the RTL, where they are
       constant, and 38 outputs and 242 registers then differ over random
       cycles. ``header_delta[5]`` of egress was merged with another bit.

Next
====

The hold block is the routing problem. Its four inner macros' pins face
channels whose wires must cross the western column on M6 to reach the logic
in the west, and both global and detailed routing spend most of their time
there. The next floorplan should put the hold write logic beside the pins,
or turn the inner columns so that fewer wires cross the block, and be judged
at global route before detailed routing starts. The rtl check calls for
storing only bits 6 to 2 of ``l_old``, the first change after the freeze.
