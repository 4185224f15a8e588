====
Runs
====

Every run of the flow that decided something is listed here, newest last.
Setup slack is at the slow corner (SS, 5% OCV, 30 ps uncertainty) and hold
slack is the worst of the slow and fast corners, both from OpenSTA on the
flow's SDC, with placement parasitics before the clock tree and ideal clocks.
Where a run went on to the flow's timing repair after detailed placement
(make place-timing), the repaired figures follow the arrow.
From cts-3 on, figures marked "one corner" are read with only that corner's
Liberty loaded and the functional SDC, since a session with both corners gives
the generated clocks mixed latencies. Overflow and DRC counts are given once a
run reaches global and detailed routing. Area is the design area (macros and standard cells) at global placement.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - Setup WNS (ps)
     - Setup TNS (ns)
     - Hold WNS (ps)
     - Overflow
     - DRC
     - Area (um2)
     - Record
   * - place-1
     - 729aef3
     - detailed placement
     - -208
     - -63.6
     - -13.7
     - n/a
     - n/a
     - 63,710 with macros
     - `place-1 and place-2 <place-pins.rst>`_
   * - place-2
     - b4171c9
     - detailed placement
     - -224
     - -8.5
     - -13.3
     - n/a
     - n/a
     - 63,710 with macros
     - `place-1 and place-2 <place-pins.rst>`_
   * - place-3
     - 0f7dddf
     - detailed placement
     - -70.5
     - -1.83
     - -12.3
     - n/a
     - n/a
     - 63,771
     - `place-3 to place-5 <place-issue.rst>`_
   * - place-4
     - c224f38
     - placement timing repair
     - -108.2 -> +0.0
     - -3.75 -> 0.0
     - -12.3 -> +0.0
     - n/a
     - n/a
     - 63,952
     - `place-3 to place-5 <place-issue.rst>`_
   * - place-5
     - 05b1ff1
     - placement timing repair
     - -82.8 -> -2.3
     - -1.85 -> -0.006
     - -12 -> 0.0
     - n/a
     - n/a
     - 64,207
     - `place-3 to place-5 <place-issue.rst>`_
   * - synth-48, synth-64, synth-96
     - 05b1ff1
     - synthesis
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 61,470 / 61,616 / 61,598 (cells with macros)
     - `shift reach <synth-reach.rst>`_
   * - place-6
     - ce1f376
     - global placement, failed (GPL-0307)
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - `west column region <place-region.rst>`_
   * - place-7
     - e31aec5
     - placement timing repair
     - -22.8 -> -2.6
     - -0.134 -> -0.005
     - -10.6 -> 0.0
     - n/a
     - n/a
     - 64,059
     - `place-7 <place-7.rst>`_
   * - cts-1
     - e31aec5
     - clock tree, stopped in hold repair
     - -4542 (after the tree)
     - -2531
     - -4915
     - n/a
     - n/a
     - n/a
     - `cts-1 <cts-1.rst>`_
   * - cts-2
     - 35eb53c
     - clock tree, stopped in hold repair
     - -491 -> -280 (after the tree)
     - -79.9 -> -43.1
     - -868
     - n/a
     - n/a
     - n/a
     - `cts-2 <cts-2.rst>`_
   * - cts-3a to cts-3d
     - 35eb53c
     - clock tree, stopped before repair
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - `cts-3 <cts-3.rst>`_
   * - cts-3
     - 5ee88b7
     - clock tree with repair
     - -76.3 (one corner)
     - -7.5
     - -39.5 (FF, one corner)
     - n/a
     - n/a
     - n/a
     - `cts-3 <cts-3.rst>`_
   * - grt-1
     - 5ee88b7
     - global route, stopped in the extra passes
     - n/a
     - n/a
     - n/a
     - 16,211 after pass 10
     - n/a
     - n/a
     - `grt-1 <grt-1.rst>`_
   * - grt-2
     - 1d86285, f93a29f
     - global route, stopped when the router restarted its passes
     - -75.5 (one corner, after the tree)
     - n/a
     - -47.7 (FF, one corner)
     - 306 after pass 25
     - n/a
     - n/a
     - `grt-2 <grt-2.rst>`_
   * - grt-3
     - 5660de8
     - global route, stopped at pass 9
     - as grt-2
     - n/a
     - as grt-2
     - 17,447 after pass 5
     - n/a
     - n/a
     - `grt-2 <grt-2.rst>`_
   * - route-1
     - 37dc213
     - detailed route, stopped at iteration 10 with 451 violations
     - -75.5 (one corner, after the tree)
     - -19.8
     - -47.7 (FF, one corner)
     - 128 after pass 30 (9 after pass 40 in a first attempt)
     - 451 (not converged)
     - 14,234 logic cells and 51,055 macros
     - `route-1 <route-1.rst>`_
   * - route-2
     - 04837c7 (RTL), 5008d5c (flow)
     - global route; detailed routing started as a check and stopped
     - -85.6 (one corner, after the tree)
     - -4.89
     - -200.9 (FF, one corner, AXI4-Lite outputs)
     - 0
     - n/a
     - as route-3
     - `route-2 <route-2.rst>`_
   * - route-3
     - 04837c7 (RTL), 5b5f638 (flow)
     - GDS and whole sign-off
     - -212.2 (sign-off, SS, extracted)
     - -45.0
     - -79.7 (sign-off, FF, extracted)
     - 0
     - 0 after detailed routing; sign-off drc passes
     - 14,060 logic cells and 51,055 macros
     - `route-3 <route-3.rst>`_
   * - route-3, ECO variant
     - 773d998
     - hold ECO routed to 0 violations, final report and GDS; sign-off of
       slack and electrical only
     - -212.9 (sign-off, SS, extracted)
     - -37.9
     - -35.3 (sign-off, FF, shift mode); -6.9 in the functional mode
     - n/a (incremental)
     - 0 after detailed routing; sign-off drc not run
     - 0.3% more than route-3
     - `route-3 <route-3.rst>`_
   * - clean-1
     - a8f2b54
     - `make signoff` from a clean checkout: GDS, whole sign-off, own checks
     - -212.2 (sign-off, SS, extracted)
     - -45.0
     - -79.7 (sign-off, FF, extracted)
     - 0
     - 0 after detailed routing; sign-off drc passes
     - as route-3 (same layout)
     - `clean-1 <clean-1.rst>`_
   * - eco-2
     - a8f2b54 base; an earlier, uncommitted version of the ECO scripts
       of df334e5, described in its record
     - ECO routed to 0 violations, final report, GDS, whole sign-off;
       failed trial
     - -489.2 (sign-off, SS, extracted)
     - -512.1
     - -80.0 (sign-off, FF, extracted)
     - n/a (incremental)
     - 0 after detailed routing; sign-off drc passes
     - 14,597 logic cells and 51,055 macros
     - `eco-2 and eco-3 <eco.rst>`_
   * - eco-3
     - df334e5 (ECO scripts) on clean-1's layout
     - ECO routed to 0 violations, final report, GDS, whole sign-off and
       own checks
     - -241.6 (sign-off, SS, extracted)
     - -4.34
     - -30.7 (sign-off, FF, shift mode); -10.3 in the functional mode
     - n/a (incremental)
     - 0 after detailed routing; sign-off drc passes
     - 14,597 logic cells and 51,055 macros
     - `eco-2 and eco-3 <eco.rst>`_
   * - clean-2
     - 88c355d
     - `make signoff` from a clean checkout with the designed clock tree and
       the ECO: GDS, whole sign-off, own checks
     - -243.9 (sign-off, SS, extracted)
     - -2.84
     - -60.4 (sign-off, FF, extracted)
     - 0
     - 0 after detailed routing and after the ECO route; sign-off drc passes
     - 14,032.9 logic cells and 51,055 macros
     - `clean-2 <clean-2.rst>`_
   * - ir-trial
     - grids rebuilt on eco-3's database, no committed change
     - sign-off ir and grid only, five grids
     - n/a
     - n/a
     - n/a
     - n/a
     - not run
     - as eco-3
     - `ir-trial <ir-trial.rst>`_
   * - grid-1
     - 7d0b56f
     - `make final` from a clean checkout, whole sign-off of the flow's
       database (no ECO)
     - -159.2 (sign-off, SS, extracted)
     - -20.8
     - -87.5 (sign-off, SS); -79.9 at FF
     - 0
     - 0 after detailed routing; sign-off drc passes
     - 13,742 logic cells and 51,055 macros
     - `grid-1 <grid-1.rst>`_
   * - tree-1 to tree-11
     - 7b1c6b0 placement; trees of 7449f1d and 2c6f6b1
     - clock tree stage only, no repair, placement estimates
     - not timed
     - not timed
     - not timed
     - n/a
     - n/a
     - as the placement
     - `tree <tree.rst>`_
   * - release-1.0
     - 42fdc27
     - `make signoff` from a clean checkout: GDS, ECO, whole sign-off, own
       checks; views written and read back afterwards
     - -228.2 (sign-off, SS, extracted)
     - -27.4
     - -63.1 at FF; -9.4 at SS
     - 0
     - 0 after detailed routing and after the ECO route; sign-off drc passes
     - 13,919 logic cells and 51,055 macros
     - `release-1.0 <release-1.0.rst>`_
   * - tree-12 to tree-20
     - placements of 42fdc27 and 1477810; trees of 7b1c6b0 to ef9b63f
     - clock tree and global route only, global-route estimates
     - not timed
     - not timed
     - not timed
     - 0
     - n/a
     - as the placement
     - `tree <tree.rst>`_
   * - release-1.1
     - ef9b63f, ECO route at fbb53d9
     - `make signoff` from a clean checkout, resumed at the ECO route: GDS,
       ECO, whole sign-off, views, own checks
     - -9.5 (sign-off, SS, extracted)
     - -0.0095
     - +8.0 at FF, met everywhere
     - 0
     - 0 after detailed routing and after the ECO route; sign-off drc passes
     - 13,839 logic cells and 51,055 macros
     - `release-1.1 <release-1.1.rst>`_
   * - fix-1
     - 62853ce
     - fix round on release-1.1's ECO database (`make -o eco -o final
       fix`), whole sign-off, own checks
     - +0.4 (sign-off, SS, extracted)
     - 0
     - +6.3 at FF, met everywhere
     - 0
     - 0 after the fix route (one retry after DRT-1231); sign-off drc passes
     - 13,839 logic cells and 51,055 macros
     - `release-1.2 <release-1.2.rst>`_
   * - fix-2
     - 60c58bd
     - as fix-1, with slew repeaters; sign-off and own checks side by side
     - -0.3 (sign-off, SS, extracted)
     - -0.0003
     - +5.2 at FF, met everywhere
     - 0
     - 0 after the fix route (one retry after DRT-1231); sign-off drc passes
     - 13,842 logic cells and 51,055 macros
     - `release-1.2 <release-1.2.rst>`_
   * - fix-3
     - af7b5a9
     - as fix-2 with a setup margin of 30 ps; stopped after the final report,
       no sign-off
     - -1.5 (OpenSTA probe, SS, flow's extraction)
     - -0.0015
     - not read
     - 0
     - 0 after the fix route (nets around the two DRT-1231 pins listed ahead)
     - not read
     - `release-1.2 <release-1.2.rst>`_
   * - release-1.3
     - 573c34c (fix step of 8b71892)
     - `make signoff` from a clean checkout in one invocation: GDS, ECO, fix
       round with the SLVT swap in place, whole sign-off (SIGNOFF PASS),
       views, own checks
     - +14.3 (sign-off, SS, extracted)
     - 0
     - +6.8 at FF, met everywhere
     - 0
     - 0 after detailed routing, the ECO route and the fix route (each route
       after the flow's in its second attempt, DRT-1231); sign-off drc passes
     - 13,843 logic cells and 51,055 macros
     - `release-1.3 <release-1.3.rst>`_
   * - release-1.4
     - 3fe8150 (branch release-1.4, not on main)
     - `make signoff` from a clean checkout in one invocation, with a buffer
       beside each ``scan_out`` pin and a port slew limit: SIGNOFF FAIL
       (slack, electrical), own checks run
     - -49.4 (sign-off, SS, extracted)
     - -0.222
     - +0.5 at FF, met everywhere
     - 0
     - 0 after detailed routing, the ECO route and the fix route (each route
       after the flow's in its second attempt, DRT-1231); sign-off drc passes
     - 13,853 logic cells and 51,055 macros
     - `release-1.4 <release-1.4.rst>`_
   * - fix-nc
     - 3fe8150 with the fix step's repair_timing given -skip_gate_cloning -skip_buffering (not committed)
     - fix round only, on release-1.4's ECO database, then sign-off: SIGNOFF
       FAIL (slack, electrical)
     - -1.1 (sign-off, SS, one output path)
     - -0.001
     - +0.6 at FF, met everywhere
     - 0
     - 0 after the fix route, in one attempt; sign-off drc passes
     - not read
     - `release-1.4 <release-1.4.rst>`_, section Trial fix-nc
   * - tree-21 to tree-33
     - placements of 3fe8150 (tree-21) and e9d2b67; trees of
       flow/clock_tree_latency.tcl as it was built up, tree-26 at 237d2b6,
       tree-32 as committed with the record of release-1.5, tree-33 not kept
     - clock tree and global route only, global-route estimates (tree-27 to
       tree-32 with the post-tree repair: setup at SS -74.9 to -116.6 ps at
       global route, -79.7 ps for tree-32, against -95.1 ps for release
       1.3's tree)
     - not timed
     - not timed
     - not timed
     - 0 (tree-22 to tree-26; not reported for tree-21)
     - n/a
     - as the placement
     - `tree-latency <tree-latency.rst>`_
   * - release-1.5
     - ebf96e3 (branch release-1.5, the flow building tree-26)
     - stopped in the ECO route; a sign-off run by hand on the flow's routed
       database: SIGNOFF FAIL (slack, electrical)
     - -503.0 (routed database before the ECO, gate enables); -73.7 after
       the ECO's setup step, changed nets by their pins
     - -18.1 (routed database)
     - -10.9 (sign-off, routed database); +15.0 after the ECO's hold steps in the session
     - 0
     - 0 after detailed routing; the ECO route stopped twice with DRT-1231
     - not read
     - `release-1.5 <release-1.5.rst>`_

   * - clock-1
     - 9f02f51 (step ``clock`` of flow/eco.tcl on release-1.5's routed
       base database)
     - the ECO's clock step alone: 14 pads, core sinks' spread 81.2 ps
       before and 72.5 ps after at SS (pads' nets by their pins)
     - not timed
     - not timed
     - not timed
     - n/a
     - n/a
     - as release-1.5
     - `tree-latency <tree-latency.rst>`_, section ECO clock step
   * - release-1.6a
     - 9f02f51 (latency tree and ECO clock step as the default), clean
       clone, 14 threads
     - sign-off: SIGNOFF FAIL (grid, ir, routing, slack); stopped in the
       views
     - +6.3 (sign-off, func, SS)
     - 0 (sign-off)
     - -3.7 (sign-off, func, FF, ``scan_in[10]``); +0.4 at SS
     - 0
     - 0 after each route; sign-off routing: 31 spacing gaps beside the
       wide clock nets
     - not read
     - `release-1.6a <release-1.6a.rst>`_
   * - release-1.6b
     - bc94552, the clone of release-1.6a resumed from placement, 14
       threads
     - sign-off: SIGNOFF FAIL (routing, slack)
     - +13.9 (sign-off, func, SS)
     - 0 (sign-off)
     - -14.4 (sign-off, func, FF, 37 endpoints on input paths); +6.0 at SS
     - 0
     - 0 after each route (fix route in its third attempt); sign-off
       routing: 3 spacing gaps beside the wide clock nets
     - not read
     - `release-1.6b <release-1.6b.rst>`_
   * - wires-1
     - 5918d5f route step on release-1.6b's ECO database, 8 threads
     - ECO route only: 0 of 961 held clock nets changed, 0 markers beside
       the wide nets
     - not read
     - not read
     - not read
     - not read
     - 0 (route converged as release-1.6b's)
     - not read
     - `eco-wires <eco-wires.rst>`_
   * - release-1.6c
     - 5918d5f (clock wires held through the ECO and fix routes), clean
       clone, 14 threads
     - sign-off: SIGNOFF FAIL (slack); stopped in the views
     - -2.3 (sign-off, func, SS, ``u_stats.headers_in[31]``)
     - 0 (sign-off)
     - -1.9 (sign-off, func, FF, ``scan_in[10]``, 1 endpoint); +19.2 at SS,
       +7.7 at TT
     - 0
     - 0 after each route, each in one attempt; sign-off routing and drc
       pass
     - not read
     - `release-1.6c <release-1.6c.rst>`_
   * - release-1.6d
     - e76dd9c (fix step sizes only, hold repair after it), the clone of
       release-1.6c with the stages before the ECO kept, 14 threads
     - sign-off: FAIL slack (routing, drc and own checks not read)
     - -51.5 (sign-off, func, SS, ``u_stats.headers_in[31]``, 10
       endpoints, after a hold buffer on the path)
     - 0.23 (sign-off)
     - met at every corner in both modes
     - 0
     - 0 after each route (fix route in its second attempt)
     - not read
     - `release-1.6d <release-1.6d.rst>`_
   * - guard-1
     - eb58955 fix round (sizing alone, hold steps with the setup guard) by
       hand on release-1.6c's ECO database, 14 threads; sign-off on 8
     - sign-off: SIGNOFF PASS (29 passed)
     - +7.7 (sign-off, func, SS, ``u_stats.headers_in[31]``)
     - 0 (sign-off)
     - +12.0 (sign-off, func, FF); +28.3 at SS, +22.4 at TT
     - 0
     - 0 after the fix route (second attempt, after DRT-1231); sign-off
       routing and drc pass
     - not read
     - `fix-guard <fix-guard.rst>`_
   * - release-1.6
     - eb58955 (fix round: sizing alone, hold steps with the setup guard),
       clean clone, 14 threads
     - sign-off: SIGNOFF PASS (28 passed); every own check passes (clock report: core insertion 335.4 ps, skew 72.3 ps)
     - +7.7 (sign-off, func, SS, ``u_stats.headers_in[31]``)
     - 0 (sign-off)
     - +12.0 (sign-off, func and shift, FF); +22.4 at TT, +28.3 at SS
     - 0
     - 0 after each route (ECO route in one attempt, fix route in its
       second, after DRT-1231); sign-off routing, drc and lvs pass
     - not read
     - `release-1.6 <release-1.6.rst>`_
   * - release-1.7a
     - 0fc51e5 (GTP-U E flag, table commands at a reset, the table port's
       word gate, ``scan_en`` timed in ``shift``), clean clone, 14 threads
     - fix round's route, second attempt after DRT-1231; stopped there
     - -109.0 (ECO's final database, SS, ``hdr_out_delta[4]``); -30.0 in
       the fix step's session
     - not read
     - +14.9 in the fix round's hold steps (FF, both modes)
     - 0
     - 0 after detailed routing and after the ECO route (one attempt)
     - not read
     - `release-1.7a <release-1.7a.rst>`_
   * - release-1.7
     - 5c2e809 (fix step: SDFHx4 in SLVT for the launching register of a
       path still failing), the clone of release-1.7a with the stages
       before the ECO kept, 14 threads
     - sign-off: SIGNOFF PASS (28 passed); every own check passes (clock
       report: core insertion 328.9 ps, skew 69.4 ps; idle 13.19% on
       standard cells)
     - +3.1 (sign-off, func, SS, ``u_table_port.read_attr[14]``)
     - 0 (sign-off)
     - +11.0 (sign-off, func and shift, FF); +17.7 at TT, +23.2 at SS;
       ``scan_en`` +38.4 at FF
     - 0
     - 0 after each route (ECO route in one attempt, fix route in its
       third, after DRT-1231 twice); sign-off routing, drc and lvs pass
     - not read
     - `release-1.7 <release-1.7.rst>`_
