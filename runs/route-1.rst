=======
route-1
=======

Run route-1 took the frozen RTL (commit 35eb53c) from an empty build folder
through every stage to GDS on 14 threads, with the flow of commit 37dc213,
and then ran the whole sign-off on the result. It is the run that `make
signoff` repeats.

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

@@REST@@
