=====
cts-3
=====

Runs cts-3a to cts-3d rebuilt the clock tree on the placed database of cts-2
(commit 35eb53c) and stopped after the tree, so that its arrivals could be
read one corner at a time. Run cts-3 (commit 5ee88b7) then took the chosen
tree through the flow's repair, from a new global placement with the
ctl_clk flops in a chain of their own.

Cause
=====

Read with the slow corner alone, the stock tree of cts-3a clocks the ctl_clk
flops at 1,031 ps on average, against 518 ps for core_clk. The tree builder
takes the divider's gate for a leaf of core_clk, because the generated clock
ctl_clk starts a tree of its own there, and pads its input to the latency of
the core_clk flops::

  [INFO CTS-0036]  inserted 47 delay buffers

Eighteen of these stand in series ahead of ``u_clock_div.u_gate.u_icg``
(513 ps at FF up to the gate), and the control branch then adds its own
130 ps. The hold misses of cts-2 at the crossings and at the scan hops into
ctl_clk flops follow from that. ``-balance_levels`` (cts-3b) gave the same
tree.

Fix
===

The clock tree hook deletes the generated clocks ctl_clk and ctl_clk_out
before the tree is built, so the divider's gate is balanced like every other
gate of core_clk, and the post-tree hook reads the SDC again. The forwarding
gate still receives padding, since no flop hangs below it. A scripted step
removes it one buffer at a time, nearest the gate first, while ctl_clk_out
still leaves after the mean of the ctl_clk flops. The macro gates are moved
beside their macros' clock pins, clock wires are estimated on M5, and hold
repair may use the HB delay cells.

.. list-table::
   :header-rows: 1

   * - Figure at SS, ps (estimated parasitics)
     - cts-3a stock
     - cts-3c clocks hidden, BUFx24
     - cts-3d clocks hidden, BUFx12
   * - ctl_clk flops, mean
     - 1,031
     - 509
     - 502
   * - All sinks, minimum to maximum
     - 460 to 1,067
     - 460 to 602
     - 444 to 571
   * - All sinks, skew
     - 607
     - 142
     - 127

Run cts-3 used the BUFx12 tree of cts-3d. The forwarding step removed
17 delay buffers::

  ULCL clock forward: 17 delay buffers removed, ctl_clk_out at 510.2 ps, ctl_clk flops at 501.7 ps on average

The flow's repair, with both corners loaded and a hold margin of 20 ps,
ended at -77 ps of setup (eight endpoints, on ``scan_en`` into clock gate
test enables, which neither mode times at 1 ns) and inserted 917 hold
buffers. Read afterwards one corner at a time with the functional SDC:

.. list-table::
   :header-rows: 1

   * - Figure
     - cts-2
     - cts-3
   * - Setup WNS at SS
     - -280 ps after repair
     - -76 ps (TNS -7.5 ns)
   * - Hold WNS at FF
     - -868 ps before repair
     - -39.5 ps (45 endpoints)
   * - Hold WNS at SS
     - not read
     - +4.6 ps

The worst setup path at SS runs from the table port's read word into its
attribute register, and carries an HB4 delay cell (121 ps at SS) that hold
repair put on the launching flop's output for its scan hop. HB3 and HB4 are
left out of hold repair from the next run on.

Not done
========

Insertion delay is about 520 ps at SS on average, against the 350 ps target,
and the skew of 127 ps is over the 80 ps target. The ungated flops receive
nine delay buffers (220 ps at SS) ahead of their own tree, to match the
gated branches. The designed trunk of the specification, with the group
gates at the root, is not built.
