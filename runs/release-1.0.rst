===========
release-1.0
===========

Run release-1.0 is ``make signoff`` from a fresh clone of commit 42fdc27, with
an empty build folder and an empty HOME, on 12 threads::

  git clone REPOSITORY main && cd main
  env -i PATH=$PATH HOME= PYTHON_EXE=$PYTHON_EXE PDK_ROOT=$PDK_ROOT make signoff NUM_CORES=12

It is the first routed run of the H-tree clock with gate clones per tile
(commits 7449f1d and 2c6f6b1, runs/tree.rst), the scan input buffers
(7449f1d) and the ingress beat 0 capture without ``hdr_in_valid`` in its
enable (5eb23f3). It took 143 minutes: synthesis to placement 12, the clock
tree with its repair 4, global routing 7 (0 overflow), detailed routing 29
(0 violations, peak 19.6 GB), fill, final report and GDS 7, the ECO 47 (its
detailed routing 28), the sign-off run 21 and the own checks 16. The target
ends with an error, because the clock report and the idle power check fail.

The hand-off views were written afterwards from the same ECO database by
``scripts/views.sh`` and read back by ``scripts/views_check.sh`` of commit
8858744, since commit 42fdc27 has no ``views`` target yet, and the pin table
in doc/pin_table.txt by ``scripts/pin_table.tcl``.

Results
=======

The sign-off run ends ``SIGNOFF OPEN ulcl (not signed off): 24 passed;
open: slack, clocks, electrical`` (runs/reports/release-1.0-signoff.txt).
Static IR drop passes on the ECO database (1.93% VDD, 2.09% VSS), and so does
``port_buffers`` now that every ``scan_in`` has a buffer. The own checks
give scan shift PASS (16 chains), design figures PASS, four-state PASS in
both orders, clock report FAIL and idle power FAIL.

.. list-table::
   :header-rows: 1

   * - Figure
     - clean-2 (88c355d)
     - release-1.0 (42fdc27)
   * - Setup at SS
     - -243.9 ps, 73 endpoints
     - -228.2 ps, 486 endpoints
   * - Hold at FF
     - -60.4 ps, 32 endpoints
     - -63.1 ps, 36 endpoints
   * - Slew over 0.32 ns at SS
     - 18 pins, 8 scan inputs without a buffer
     - 22 pins, every port buffered
   * - Port register skew at SS
     - 129.2 ps, 100 registers over 50 ps
     - 132.0 ps, 114 registers over
   * - Clock pins over 60 ps of slew at TT
     - 199, worst 236.1 ps
     - 11, worst 155.9 ps
   * - Skew at SS, all sinks and SRAM clock pins
     - 222.1 and 43.0 ps
     - 218.3 and 72.4 ps
   * - Latest sink at SS, core and control
     - 607.6 and 595.6 ps
     - 573.2 and 527.4 ps
   * - Mean insertion at SS, core
     - 438.1 ps
     - 421.6 ps
   * - Static IR drop, VDD and VSS
     - 4.52%, 4.69%
     - 1.93%, 2.09%
   * - Idle power over full load (TT, extracted)
     - 13.97%
     - 15.30% (12.591 of 82.286 mW)
   * - Hold buffers, share of logic cell area
     - 5.95%, 11,451 cells
     - 5.06%, 9,663 cells
   * - SLVT share of cells
     - 3.02%
     - 5.18%

Cause
=====

Every clock miss and most slack misses come from one tap of the H-tree.
All 582 sinks that arrive after 480 ps at SS hang on the tap of tile 10
(``clk_htree_01100``, the tile at x 212 to 318 um, y 141 to 212 um): 288
ungated flip-flops and the clones of the extract, egress, divider and result
gates there. Without them the latest sink is 461.0 ps. The tap's seven loads
all lie within 55 um of it, but the global router took its net about 60 um south
around the congested centre of the die and back, so the net carries 73.9 fF
against 48 fF on placement estimates, and the wire to the ungated buffer of
the tile alone takes 105 ps at SS with a slew of 315 ps at its end::

     7   74.8   23.7   30.3  303.0 ^ clk_htree_01100/Y (BUFx24_ASAP7_75t_SL)
               315.5  104.9  407.9 ^ clk_ungated_tile10/A (BUFx16f_ASAP7_75t_SL)
     7   49.2   47.5   44.8  452.7 ^ clk_ungated_tile10/Y (BUFx16f_ASAP7_75t_SL)
               132.2   40.9  493.5 ^ clk_ungated_tile10_l2_0/A (BUFx16f_ASAP7_75t_SL)

(the flow's database, extracted, SS). The tree was judged at the clock tree
stage on placement estimates, where the same path took 59 ps, so the trials
did not show it.

The late tile sets the other misses:

* The port registers over 50 ps (``u_ingress.occupancy``, ``held``,
  ``hdr_in_ready``, ``ctx_read_valid`` and ``u_stats.ctl_irq``) are on it.
* The worst setup path launches from ``u_table_port.tp_template_req`` on the
  late tile (551 ps) and is captured by ``u_egress.attr_read`` at 456 ps,
  through seven hold cells that the same skew called for
  (runs/reports/release-1.0-paths.txt).
* The worst hold paths at FF run from ``hdr_in_valid`` into
  ``u_ingress.occupancy``, clocked 132 ps after the mean.
* The clock pins over 60 ps of slew at TT are leaves of the extract clone of
  tile 10.

The new enable of ``u_ingress.beat0`` took the ``hdr_in_valid`` paths out of
the setup misses, but its ``recapture`` register now misses by 199.1 ps into
the same 512 selects. Hold repair put four ``HB2xp67`` cells (0.53 ns) on
its net, ahead of the fan-out, for a short path on the other branch of the
net::

     2    2.6856    0.0461    0.0766    0.4769 ^ u_ingress.recapture$_SDFF_PP0_/QN (SDFHx1_ASAP7_75t_L)
     2   16.5592    0.3833    0.2141    0.6910 ^ hold36969/Y (HB2xp67_ASAP7_75t_R)
     1    1.5725    0.0541    0.1485    0.8395 ^ hold33057/Y (HB2xp67_ASAP7_75t_R)
     1    7.2756    0.1707    0.1285    0.9680 ^ hold36970/Y (HB2xp67_ASAP7_75t_R)
     1    1.0037    0.0179    0.0447    1.0127 ^ place25570/Y (BUFx2_ASAP7_75t_L)
     1    4.9723    0.1184    0.0922    1.1049 ^ hold36971/Y (HB2xp67_ASAP7_75t_R)
    23   52.3986    0.0880    0.0386    1.1435 v _133915_/Y (INVx8_ASAP7_75t_L)

(timing/func/SS/setup.rpt of the sign-off run). Hold repair must keep off
that net, or the select must be duplicated ahead of the hold cells.

Idle power rose from 13.97% to 15.30%, over its limit. The tree has 36 gate
clones (``ICGx8DC``) and 957 buffers, all clocked while the block idles,
against 29 gates and fewer buffers in clean-2.

Hold cells by class, counted by scripts/hold_classes.tcl on the flow's
database and on the ECO's:

.. list-table::
   :header-rows: 1

   * - Class
     - Flow, after the tree
     - After the ECO
   * - From an input port
     - 202 cells, 14.7 um2
     - 329 cells, 24.0 um2
   * - Register to register
     - 2,464 cells, 179.6 um2
     - 3,282 cells, 239.3 um2
   * - Scan hop (SI pins only)
     - 2,043 cells, 148.9 um2
     - 5,700 cells, 415.5 um2
   * - Into an SRAM
     - 318 cells, 23.2 um2
     - 319 cells, 23.3 um2
   * - To an output port
     - 10 cells, 0.7 um2
     - 33 cells, 2.4 um2
   * - Total
     - 5,037 cells, 367.2 um2
     - 9,663 cells, 704.5 um2

The same count on the clock tree database of commit 7b1c6b0 (the tree of
clean-2 with the span limit, rebuilt on this machine) gave 7,204 cells
(525.2 um2), 259 of them on input paths.

Next
====

* Judge the tree at global route, with the router's parasitics, and route
  the clock nets first. A global route of this run's clock tree database (4_cts.odb)
  with the clock nets on M6 and M7 only brought the mean from 447.0 to 411.8 ps and the
  latest sink from 531.1 to 495.8 ps on global-route estimates, but left the
  tile-10 sinks late, so the tap of that tile must also be split or moved
  off the congested centre. The detour is already in the flow's global
  route guide (route.guide goes down to y = 115 um), which needed nine
  extra passes to remove overflow. A global route of the same clock tree
  database outside the flow, without the M6 adjustments over the hold and
  template macros, guided the same net straight to its loads. Whether the
  M5 straps at 5.4 um (commit fb70ebb) add to the crowding in the centre
  was not checked.
* Keep hold repair off the ``recapture`` net of the ingress, or duplicate
  the beat 0 select ahead of the hold cells.
* Idle power needs the clones fewer or smaller, or the ungated tile buffers
  gated.
* The core insertion target of 350 ps stays out of reach (plan, section
  Clock tree).

What was not checked
====================

The views were read back on this database, but not timed in a top-level
run. The SRAM views are typical only, so SRAM-related figures at SS and FF
are estimates. The global-route trial of the clock layers changed no
committed file.
