=======
route-2
=======

Run route-2 took the RTL of commit 04837c7 (the first changes after the
freeze, for the sign-off rtl check) from an empty build folder with the
floorplan of commit 5008d5c: the four hold macros in one column on the east
edge and the template pair above it, in place of the block of three columns
by two rows of route-1. Synthesis to global routing ran on 12 threads.

Diagnosis from route-1
======================

In route-1 the inner columns' pins faced the back of their western
neighbour. Counted on route-1's clock tree database, 533, 501, 472 and 491
pin connections of H1, H3, B0 and B1 went more than 30 um west, about 2,000
wires that crossed the western column on M6, the only horizontal layer above
the macros' obstruction. The global route left its 128 tracks of overflow
there, and detailed routing spent its iterations there.

The fix puts every hold pin towards the logic in the west, where both the
hold write data and the rewrite logic that reads the 1,024 hold bits are,
and only the output wires cross the column, on M6 over four macro heights.
The west strip shrank from 40 to 20 um, which moves the trie and prefix rows
20 um west and leaves room east of the context macro for the template pair.

Figures before and after
========================

.. list-table::
   :header-rows: 1

   * - Figure
     - route-1 (block of 3 x 2)
     - route-2 (hold column)
   * - Global placement, routability estimate: overflow, tiles over
     - 927, 9,704 (2.57%)
     - 91, 2,285 (0.60%)
   * - Global placement, weighted congestion at its best iteration
     - 1.2166
     - 1.0315
   * - Global placement time (12 threads)
     - about 6 minutes, 8 routability iterations
     - 10 min 49 s, 28 routability iterations
   * - Global route overflow
     - 128 tracks after 30 passes
     - 0 in the first pass
   * - Global route time
     - 49 min 13 s (repeated with the same result in this session)
     - 3 min 23 s
   * - Global route wire length
     - 2,072,875 um
     - 1,543,603 um
   * - Routing resources used
     - 21.1%
     - 15.2%

The router's own summary for route-2::

  Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
  M2             2214399        414446           18.72%             0 /  0 /  0
  M3             2743040        652963           23.80%             0 /  0 /  0
  M4             2145513        338662           15.78%             0 /  0 /  0
  M5             2782587        371466           13.35%             0 /  0 /  0
  M6             3068489        530909           17.30%             0 /  0 /  0
  M7             2465426         37904            1.54%             0 /  0 /  0
  Total         15419454       2346350           15.22%             0 /  0 /  0
  [INFO GRT-0303] Global routing runtime = 00:03:23

Clock tree and the forwarded clock
==================================

The flow's step that takes the tree's padding off the forwarded control
clock removed nothing::

  ULCL clock forward: 0 delay buffers removed, ctl_clk_out at 1107.6 ps, ctl_clk flops at 586.5 ps on average

A long-wire buffer from the tree's repair (``max_length27706``) drove the
forwarding gate, and the search for the tree's delay buffers stopped at it.
``ctl_clk_out`` then left about 520 ps after the control flops were clocked,
so the AXI4-Lite outputs missed hold at FF by 201 ps (one corner, estimated
parasitics), and the flow's hold repair gave up on them after 698 buffers::

  final |      23 |     698 |            0 |    +0.8% | -637.869 | -27268.400 | s_axi_rvalid
  [WARNING RSZ-0064] Unable to repair all hold checks within margin.

That left the scan hops of the ingress unrepaired as well (-34.5 ps at FF).
Setup at SS was -85.6 ps (TNS -4.89 ns), again from ``hdr_out_ready``
through a hold buffer (123 ps) and two long-wire buffers into the rewrite
lane selects.

Commit 5b5f638 walks the single-fanout buffer chain in front of the
forwarding gate. Read on route-2's clock tree database it removes 22 delay
buffers and puts ``ctl_clk_out`` at 593.2 ps against 586.5 ps for the
control flops. Run route-3 repeats the clock tree from route-2's placement
with that fix. Route-2 itself went on to detailed routing as a check of the
floorplan.
