=================================================
Clock wires through the ECO route (trial wires-1)
=================================================

Run release-1.6b failed sign-off because its ECO and fix routes changed the
routed clock tree (runs/release-1.6b.rst): the ECO route rerouted the wide
net ``clk_band_east_net``, the repair steps unrouted 852 clock nets beside
changed cells, and new nets lay 64 nm beside wide segments where the LEF's
spacing table asks 72 nm. Commit 5918d5f answers all three in the route step
of ``flow/eco.tcl`` with ``flow/clock_wires.tcl``:

* clock nets are no longer listed for rerouting as neighbours of changed
  cells, and ``flow/eco_unblock.tcl`` leaves the wide nets out;
* every clock net that keeps its wires is encoded again with wire type
  ``FIXED`` before the detailed route. The router's rip-up skips a net it
  reads as fixed;
* each segment of the wide rule gets a rectangle of its drawn size for the
  route. The router reads a routed net's segments at the layer's default
  width (32 nm), not at the rule's (96 nm), so without the rectangles it saw
  edges 32 nm inside the real ones;
* after the route each held net is compared with its wire before the route,
  every router DRC marker that names a wide net is listed
  (``drt::check_drc`` in a box round each wide net), and the wide nets are
  encoded again without the rectangles.

Checks seen to fail on a bad input
==================================

``ulcl_wide_spacing`` on the final database of run release-1.6b (fix
variant), with the rectangles added, single thread, 154 s, listed exactly
the three markers of that run's sign-off routing check::

  Metal Spacing: clk_column_2_net and net18542 at (256.4160, 178.7200) - (256.5240, 178.7840) on Layer M6
  Metal Spacing: clk_column_2_net and net18542 at (256.9560, 178.7200) - (259.6480, 178.7840) on Layer M6
  Metal Spacing: clk_trunk_root_net and net26234 at (242.1240, 111.9680) - (242.2400, 112.0320) on Layer M6

The same check without the rectangles, on the same database, found none of
the three, which is how the routes laid them.

``ulcl_check_clock_wires``, run after the rectangles were taken off again
(so every wide wire differed from what was held), reported all seven wide
nets as changed.

``scripts/clock_wires_compare.tcl`` (``make clock-wires``) compares the
clock nets' wires of two databases by name. Between release-1.6b's routed
base (``base/6_final.odb``) and its ECO route's ``eco/6_1_fill.odb`` it
reported 155 of 969 clock nets identical, all seven wide nets and 807 other
clock nets different, and exited with FAIL.

ECO route with the wires held
=============================

The route step of commit 5918d5f was run on release-1.6b's database after
its ECO setup step (``eco/6_0_eco_setup.odb``, built from
release-1.6b's base by the steps clock, hold_func, hold_shift and setup of
bc94552), 8 threads, while other runs used the rest of the machine. The
neighbour lists of those steps were taken with their clock nets removed, as
the new repair steps write them (52,670 names against 53,658). The
step's own lines::

  ULCL ECO route: 52670 nets listed beside changed cells, 50581 of them unrouted here
  ULCL ECO route: 57377 signal nets without wires
  ULCL clock wires: 961 clock nets with wires held as FIXED for detailed routing, 7 wide nets with 48 rectangles of their drawn segments
  ULCL clock wires: 0 of 961 held clock nets changed in detailed routing
  ULCL clock wires: 0 DRC markers name a wide clock net
  ULCL clock wires: 7 wide nets restored without the rectangles

Detailed routing converged as release-1.6b's had (violations after each
pass 43,488, 4,004, 1,996, 54, 9, 8, 8, 0, against 45,171, 4,019, 2,092, 80,
18, 4, 4, 0), in 35 minutes on 8 threads, with no DRT-1231.
``scripts/clock_wires_compare.tcl`` between the routed base and this
route's ``6_1_fill.odb``: 961 of 969 clock nets identical, the seven wide
nets among them, and 8 different, the nets that the ECO's steps had changed
and unrouted (``clk_tap_tile7c2_net`` and seven leaf nets of two macro
gates). ``ulcl_wide_spacing`` on that database with the rectangles added
again found no marker that names a wide net.

Not run in this trial: the final report's extraction, the clock report and
sign-off on this database. The release run release-1.6c carries the change
through sign-off.
