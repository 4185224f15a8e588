=====
grt-2
=====

Run grt-2 took the floorplan with 26 um channels in the hold and template
block (commit 1d86285, soft blockages from f93a29f) from synthesis through the
clock tree into global routing.

Clock tree
==========

The tree and its repair behaved as in cts-3. The forwarding step removed
16 delay buffers::

  ULCL clock forward: 16 delay buffers removed, ctl_clk_out at 572.6 ps, ctl_clk flops at 559.3 ps on average

Read one corner at a time with the functional SDC after the flow's repair:

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Setup WNS at SS
     - -75.5 ps, 720 endpoints
   * - Worst setup path
     - ``hdr_out_ready`` (500 ps budget) through its fan-out tree into the
       rewrite lane selects
   * - Hold WNS at FF
     - -47.7 ps, 62 endpoints, all scan inputs in extract, source match,
       table port and egress

Global route
============

The overflow fell with each pass, and was far below that of grt-1, but it
stayed over the western hold macros (x 275 to 300 um):

.. list-table::
   :header-rows: 1

   * - Congestion report
     - Tiles over capacity
     - Overflow (tracks)
   * - After pass 5
     - 8,825
     - 12,369
   * - After pass 10
     - 4,885
     - 5,471
   * - After pass 15
     - 2,782
     - 3,058
   * - After pass 20
     - 1,450
     - 1,736
   * - After pass 25
     - 305
     - 306

After pass 29 the router took the non-default rule off a clock net and began
its passes again, from 9,973 tracks of overflow::

  [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: clknet_0_ctl_clk

The run was stopped there, 80 minutes into global routing.

Cause and fix
=============

The inner columns' wires still cross the western hold macros on M6, the only
horizontal layer above the macros' obstruction, where the platform derates
every layer by about a quarter for pin access. No pin sits over a macro, so a
hook before global routing sets M6's derating to 5% over the block
(``set_global_routing_region_adjustment``).

Run grt-3 started from this run's clock tree database with that hook alone.
The router gave M6 back (its reduction fell from 32.5% to 27.8%), but the
overflow after pass 5 was 17,447 tracks, more than in grt-2, and still at
x 275 to 300 um, so the run was stopped at pass 9. The congestion is not on M6
over the macros alone. Run route-1 derates every signal layer by 15% instead
of 25% as well, so that the router reaches a legal solution in few passes and
leaves the rest to detailed routing on the real tracks.
