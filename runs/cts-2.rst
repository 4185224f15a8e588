=====
cts-2
=====

Run cts-2 (commit 35eb53c) took the full flow from synthesis into the clock
tree stage after the fix of cts-1: ctl_clk_out now leaves through a clock
gate of its own, so the internal ctl_clk net carries no port buffer. The
tree builder now built the control branch::

  Clock net "ctl_clk" has 661 sinks.

and the slacks after the tree fell from nanoseconds to hundreds of
picoseconds. The stage was stopped during hold repair.

.. list-table::
   :header-rows: 1

   * - Figure, slow corner setup and worst hold
     - cts-1
     - cts-2
   * - Setup WNS after the tree, before repair
     - -4,542 ps (8,054 endpoints)
     - -491 ps (5,969 endpoints)
   * - Setup WNS after repair
     - -4,282 ps
     - -280 ps (2,749 endpoints, 950 cells resized, 155 buffers)
   * - Hold WNS before hold repair
     - -4,915 ps (19,676 endpoints)
     - -868 ps (18,813 endpoints)

The worst setup paths before repair cross from ctl_clk to core_clk (the
control staging register into the table port's copy), and the worst hold
endpoints are scan inputs of ctl_clk flops stitched behind core_clk flops.
Both point at the clock structure: the stock tree balances each clock on
its own, so the control branch and the gated group branches arrive far from
the core_clk trunk, and every crossing and every scan hop between them
carries that skew. Hold repair added 20,274 buffers (+2.3% area) in 18,410
iterations without moving the worst hold endpoint, and was stopped.

Next: the designed trunk of the specification, with the control branch and
the group gates balanced against the ungated trunk and the per-macro
arrivals measured; chains that do not mix ctl_clk and core_clk flops, or
lockup latches where they do; then timing repair.
