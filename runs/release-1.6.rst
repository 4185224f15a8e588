===========
release-1.6
===========

Run release-1.6 is ``make signoff`` from a fresh clone of commit eb58955,
with an empty build folder and an empty HOME, on 14 threads, in one
invocation::

  git clone REPOSITORY ulcl && cd ulcl
  env -i PATH=$PATH HOME= PYTHON_EXE=$PYTHON_EXE PDK_ROOT=$PDK_ROOT make signoff NUM_CORES=14

No stage was resumed or kept: synthesis, the flow to GDS with the clock tree
built for latency (flow/clock_tree_latency.tcl, the default since 9f02f51),
the ECO, the fix round, the whole sign-off in both modes at SS, TT and FF,
the views and the own checks all ran in that one invocation, and sign-off's
``lock`` check compared the project's copy of the locked limits and passed.
Runs release-1.6a to release-1.6d were earlier attempts of the same tree that
did not sign off (their records in runs/).

What eb58955 changed
====================

The fix round (flow/eco.tcl, steps ``fix hold_func hold_shift fix_route``):

- ``repair_timing -setup`` in the fix step resizes only. In release-1.6c a
  pin swap left two nets without wires, which the session read by their pins
  alone: +13.0 ps there, -2.3 ps at sign-off.
- The fix step lists every net whose driver has under 100 ps of setup slack
  at SS (``ULCL_ECO_SETUP_GUARD``), and the hold steps that follow it at FF
  leave those nets alone (``dont_touch``), so a hold buffer goes on a later
  net of its path. In release-1.6d, without that guard, a hold buffer on the
  output of ``u_ingress.hdr_valid_s1`` cost the counter path 69 ps at SS.
- The hold steps repair what the fix step's slew repeaters take off an input
  path (release-1.6c: -1.9 ps at FF on ``scan_in[10]``).

Trial guard-1 (runs/fix-guard.rst) ran the same fix round on release-1.6c's
ECO database before this run and signed off; this run's ECO and fix round
gave the same figures, step by step.

Stage times
===========

From the logs' times (start 03:34): synthesis 2 minutes, floorplan 2,
placement 11, the clock tree with its repair 6, global routing 9 (0
overflow), detailed routing 37 (0 violations, peak 19.6 GB), fill, final
report and GDS 7; the ECO steps 7 (8 clock pads, hold at FF in both modes,
setup and slew at SS), the ECO route 28 in one attempt (0 violations, 0 of
961 held clock nets changed, 0 router markers naming a wide net), its final
report and GDS 7; the fix step and the hold steps 5, the fix route 36 in two
attempts (the first stopped with DRT-1231 at
``u_result_store.inner_len[45][10]$_DFFE_PP_/SE``, as in release-1.6d and
trial guard-1; scripts/eco.sh listed 612 nets around it, and the second
ended with 0 violations, 0 held clock nets changed, 0 markers beside a wide
net), its final report and GDS 6; the sign-off run 19 minutes (06:16 to
06:35); the own checks with the views 22 (to 06:57). The whole target took
203 minutes (``real 202m38.774s``) and ended without an error.

Fix round
=========

From the logs of variant ``fix``:

- ``fix``: the ECO's database read -55.0 ps of setup at SS; 57 cells on 12
  register paths to SLVT in place (worst -7.3 ps after, on
  ``u_stats.headers_in[31]``, whose path has no RVT or LVT cell left); one
  clock leaf split (``clk_ungated_tile11c2_1_l1_1_net``, 58.4 ps); 28 slew
  repeaters; ``repair_design`` resized one cell; ``repair_timing`` upsized 8
  cells on the counter path and read it at +7.4 ps, under its 10 ps margin
  (RSZ-0062). The guard listed 6,976 of 97,075 timed nets.
- ``hold_func``: 170 endpoints under 15 ps at FF, worst -14.0 ps, 160 hold
  buffers. ``u_egress.header_branch[1]`` stayed at -14.0 ps in the session
  (RSZ-0064): its three nets are guarded, and the fix step had left them
  without wires, so the session read them by their pins alone. Sign-off reads
  it at +51.3 ps.
- ``hold_shift``: 3 endpoints under 15 ps, worst +10.1 ps, all guarded and
  left.

Sign-off
========

``SIGNOFF PASS ulcl: 28 passed; not applicable: frozen, antenna, rebuilt,
levels, faults, record`` (runs/reports/release-1.6-signoff.txt; worst paths
in runs/reports/release-1.6-paths.txt). ``record`` is not applicable because
the run writes runs/signoff.csv (``--record``). From its items:

.. list-table::
   :header-rows: 1

   * - Figure
     - release-1.3 (573c34c)
     - release-1.6 (eb58955)
   * - Setup at SS, worst
     - +14.3 ps, ``u_rewrite.g_port_lane[23].select[3]`` to
       ``hdr_out_data[372]``
     - +7.7 ps, ``u_ingress.hdr_valid_s1`` to ``u_stats.headers_in[31]``;
       +21.0 ps to an output (``hdr_out_data[377]``), +24.7 ps from an input
       (``hdr_in_data[2]``)
   * - Setup at TT / FF
     - not listed
     - +122.9 / +166.7 ps (``hdr_out_meta[5]``)
   * - Hold, ``func``, SS / TT / FF
     - +14.9 / +12.7 / +6.8 ps
     - +28.3 / +22.4 / +12.0 ps
   * - Hold, ``shift``, SS / TT / FF
     - +14.4 / +12.5 / +6.8 ps
     - +28.7 / +22.4 / +12.0 ps
   * - Slew over 0.32 ns, SS / TT / FF
     - 0 / 0 / 0 (worst 0.298 / 0.290 / 0.306 ns)
     - 0 / 0 / 0 (worst 0.306 / 0.290 / 0.295 ns)
   * - Clock slew at TT, worst register pin
     - 41.1 ps
     - 34.8 ps, 0 of 16,103 over 60 ps
   * - Port register skew at SS, ``core_clk`` and ``ctl_clk``
     - 25.9 and 18.7 ps
     - 30.2 and 23.8 ps
   * - Clock skew (sign-off's ``clocks``)
     - not listed
     - 65.3 ps
   * - Clock arrival at SS that the port register skew counts from,
       ``core_clk`` and ``ctl_clk``
     - not listed
     - 268.6 and 278.3 ps
   * - Static IR drop, VDD and VSS
     - 1.95%, 2.15%
     - 1.88%, 1.86%
   * - Full-load power (sign-off, TT)
     - 170.1 mW
     - 168.2 mW (115.7 mW in the SRAMs, 12.3 mW clock)
   * - DRC, LVS
     - pass
     - pass (0 markers in the judged rules)
   * - Routing
     - 0 violations
     - 0 violations, 0 opens, 1,343,058 um of wire (26,747 um on M7)
   * - Cell area
     - 13,843 um2
     - 13,709 um2

Own checks
==========

From the same invocation (make.log lines as printed):

.. list-table::
   :header-rows: 1

   * - Check
     - Result
     - release-1.3
   * - views, check-views
     - ``views_check: PASS (files lef liberty netlist sdc spef)``; 1,867
       arcs in each model, ``ctl_clk_out`` 270 ps from ``core_clk`` at SS
       with 5.76 fF
     - PASS (364 ps)
   * - scan-shift-final
     - ``scan_shift: PASS, 16103 flops in 16 chains of 661 to 1030``
     - PASS
   * - design-figures
     - ``design_figures: PASS``; SLVT 3,331 cells, 3.52% of 94,661 logic
       cells (3.51% by area); hold buffers 7,473, 544.8 um2, 3.97% of logic
       cell area
     - PASS (3.80%, 4.46%)
   * - clock-report
     - ``clock_report: PASS``: core 335.4 ps at the latest sink at SS
       (mean 289.6, earliest 263.1), skew 72.3 ps, SRAM clock pins 36.3 ps,
       control 320.8 ps, ``ctl_clk_out`` at its pin 278.4 ps
       (runs/reports/release-1.6-clock.txt)
     - FAIL on core insertion (419.9 ps)
   * - idle-power
     - ``idle_power: PASS, ratio 0.1357 within 0.15`` (10.680 of
       78.723 mW at TT)
     - PASS (14.19%)
   * - fourstate
     - ``fourstate: PASS, both release orders``
     - PASS
   * - picture-final
     - runs/release-1.6-routed.png, runs/release-1.6-congestion.png
     - drawn

signoff/pending is emptied after the run: its one row, the project's own
insertion-delay row of release 1.3, has nothing failing under it now. The
row had a key of the project's own, which sign-off does not read, so the
sign-off of eb58955 is the same with it or without it.
