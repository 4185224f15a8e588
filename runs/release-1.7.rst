===========
release-1.7
===========

Run release-1.7 is ``make signoff NUM_CORES=14`` of commit 5c2e809 in the
clone of run release-1.7a (a fresh clone of 0fc51e5 with an empty build
folder, run with an empty HOME, stopped in the fix round's route;
runs/release-1.7a.rst). The clone was brought to 5c2e809 with ``git pull``,
which changed flow/eco.tcl and the records, and the same command was run
again::

  env -i PATH=$PATH HOME= PYTHON_EXE=$PYTHON_EXE PDK_ROOT=$PDK_ROOT make signoff NUM_CORES=14

The flow's stages from synthesis to the routed database were current and
kept (only the base variant's GDS was streamed again, from the same
database). scripts/eco.sh found the ECO's digest changed, since it covers
flow/eco.tcl, and ran every ECO step again; they gave release-1.7a's
figures line by line. The fix round, the whole sign-off in both modes at
SS, TT and FF, the views and the own checks then ran.

What 5c2e809 changed
====================

The fix step gives the launching register of every register path still
under 10 ps after its threshold swap the SDFHx4 in SLVT
(``ulcl_launch_upsize``). Release-1.7a read -109.0 ps at SS on the east
outputs of its ECO database, all launched by ``u_rewrite.read_select[0]``,
an SDFHx1 in LVT with 248.6 ps of output slew; the platform's dont-use list
keeps ``repair_timing`` off every scan flip-flop.

Fix round
=========

From the log of variant ``fix``::

  ULCL ECO fix (slow corner, func): before, worst hold 24.7 ps, worst setup -109.0 ps, 347771 instances
  ULCL ECO fix: 160 cells on 40 register paths swapped to SLVT in place (3 input paths under 20.0 ps left alone), worst setup -81.6 ps
  ULCL ECO fix: hdr_out_meta[23] at -81.6 ps: launching register u_rewrite.read_select\[0\]$_SDFFE_PP1P_ from SDFHx1_ASAP7_75t_L to SDFHx4_ASAP7_75t_SL, now 30.7 ps
  ULCL ECO fix: u_table_port.read_attr[14]$_SDFFE_PP0P_/D at 2.5 ps: launching register u_table_port.read_word\[10\]$_DFFE_PP_ from SDFHx1_ASAP7_75t_L to SDFHx4_ASAP7_75t_SL, now 3.8 ps
  ULCL ECO fix: 2 launching registers upsized, worst setup 3.8 ps
  ULCL ECO fix: 7634 of 97641 timed nets under 100 ps of setup slack at SS (0 untimed), listed for the hold steps
  ULCL ECO fix (slow corner, func): after (changed nets without parasitics), worst hold 24.7 ps, worst setup 4.6 ps, 118671 instances
  ULCL ECO hold_func (fast corner, func, scan_en free): before, worst hold -7.4 ps, worst setup 100.6 ps, 118671 instances
  ULCL ECO hold_func (fast corner, func, scan_en free): after (changed nets without parasitics), worst hold 7.8 ps, worst setup 100.6 ps, 118872 instances
  ULCL ECO hold_shift (fast corner, shift): before, worst hold 7.0 ps, worst setup 9100.7 ps, 118872 instances
  ULCL ECO hold_shift (fast corner, shift): after (changed nets without parasitics), worst hold 7.8 ps, worst setup 9100.7 ps, 118893 instances
  eco: fix_route attempt 1 stopped at pins without access: u_rewrite.queue_beat0\[0\]\[773\]$_DFFE_PP_/SE
  eco: fix_route attempt 2 stopped at pins without access: u_extract.inner_len_s4\[9\]$_DFF_P_/SE
  ULCL clock wires: 0 of 1030 held clock nets changed in detailed routing

The slew repair, ``repair_design`` and sizing followed the upsizing; sizing
stopped at +4.6 ps, under its 10 ps margin (RSZ-0062). The hold steps
inserted 201 and 21 hold buffers and left endpoints under their 15 ps
margin whose nets the guard holds (RSZ-0064), the worst at +7.8 ps in the
session. The fix route needed three attempts, each after scripts/eco.sh had
listed the nets round the pin without access (DRT-1231), and ended with 0
violations. From the results' times: the ECO with its final report and
GDS 52 minutes (17:19 to 18:11), the fix step and hold steps 6, the fix
route 61 in three attempts, the final report and GDS 9, to 19:27.

Sign-off
========

``SIGNOFF PASS ulcl: 28 passed; not applicable: frozen, antenna, rebuilt,
levels, faults, record`` (runs/reports/release-1.7-signoff.txt; worst paths
in runs/reports/release-1.7-paths.txt). ``record`` is not applicable because
the run writes runs/signoff.csv (``--record``). From its items:

.. list-table::
   :header-rows: 1

   * - Figure
     - release-1.6 (eb58955)
     - release-1.7 (5c2e809)
   * - Setup at SS, worst
     - +7.7 ps, ``u_ingress.hdr_valid_s1`` to ``u_stats.headers_in[31]``
     - +3.1 ps, ``u_table_port.read_word[41]`` to
       ``u_table_port.read_attr[14]`` (the template sum); +26.6 ps to an
       output (``hdr_out_data[378]``), +37.4 ps from an input
       (``hdr_out_ready``), +31.6 ps on the counter path
   * - Setup at TT / FF
     - +122.9 / +166.7 ps
     - +119.2 / +167.9 ps (``hdr_out_meta[23]``)
   * - Hold, ``func``, SS / TT / FF
     - +28.3 / +22.4 / +12.0 ps
     - +23.5 / +17.7 / +11.0 ps
   * - Hold, ``shift``, SS / TT / FF
     - +28.7 / +22.4 / +12.0 ps
     - +23.2 / +17.7 / +11.0 ps
   * - ``scan_en`` hold in ``shift``, FF / SS
     - not timed (case analysis in both modes)
     - +38.4 ps (``u_reset_ctrl.core_rst_seen/SE``) / +95.4 ps, over
       16,241 endpoints
   * - Slew over 0.32 ns, SS / TT / FF
     - 0 / 0 / 0 (worst 0.306 / 0.290 / 0.295 ns)
     - 0 / 0 / 0 (worst 0.298 / 0.291 / 0.301 ns)
   * - Clock slew at TT, worst register pin
     - 34.8 ps
     - 49.2 ps, 0 of 16,105 over 60 ps
   * - Port register skew at SS, ``core_clk`` and ``ctl_clk``
     - 30.2 and 23.8 ps
     - 33.5 and 32.0 ps (``shift``: 35.5 ps over all 16,105 registers,
       which ``scan_en`` now reaches)
   * - Clock skew (sign-off's ``clocks``)
     - 65.3 ps
     - 63.5 ps
   * - Static IR drop, VDD and VSS
     - 1.88%, 1.86%
     - 1.73%, 1.86%
   * - Full-load power (sign-off, TT)
     - 168.2 mW (115.7 mW in the SRAMs)
     - 167.8 mW (115.8 mW in the SRAMs, 12.4 mW clock)
   * - Routing
     - 0 violations, 1,343,058 um of wire
     - 0 violations, 0 opens, 1,334,416 um of wire (23,535 um on M7)
   * - Cell area
     - 13,709 um2
     - 13,796 um2

Own checks
==========

From the same invocation (make.log lines as printed):

.. list-table::
   :header-rows: 1

   * - Check
     - Result
     - release-1.6
   * - views, check-views
     - ``views_check: PASS (files lef liberty netlist sdc spef)``; 1,867
       arcs in each model, ``ctl_clk_out`` 266 ps from ``core_clk`` at SS
       with 5.76 fF
     - PASS (270 ps)
   * - scan-shift-final
     - ``scan_shift: PASS, 16105 flops in 16 chains of 661 to 1030``
     - PASS (16,103 flops)
   * - design-figures
     - ``design_figures: PASS``; SLVT 3,636 cells, 3.81% of 95,359 logic
       cells (3.85% by area); hold buffers 8,320, 606.5 um2, 4.40% of logic
       cell area
     - PASS (3.52%, 3.97%)
   * - clock-report
     - ``clock_report: PASS``: core 328.9 ps at the latest sink at SS
       (mean 289.8, earliest 259.5), skew 69.4 ps, SRAM clock pins 42.3 ps,
       control 324.7 ps, ``ctl_clk_out`` at its pin 274.1 ps
       (runs/reports/release-1.7-clock.txt)
     - PASS (335.4 ps, 72.3 ps)
   * - idle-power
     - ``idle_power: PASS, ratio 0.1319 within 0.15``, on standard cells:
       6.771 mW idle over 51.335 mW at full load at TT; the SRAM macros
       add 2.965 and 26.997 mW
     - 13.57% on the total with the macros (10.680 of 78.723 mW)
   * - fourstate
     - ``fourstate: PASS, both release orders``
     - PASS
   * - picture-final
     - runs/release-1.7-routed.png, runs/release-1.7-congestion.png
     - drawn

The whole target took 188 minutes from the resumed start (``real
187m48.587s``) and ended without an error: the ECO 52 minutes, the fix
round 76, the sign-off run 28 (19:27 to 19:54), the own checks with the
views 36.

Release 1.6's idle ratio was taken on the total with the SRAM macros. On
standard cells alone it was not measured. Subtracting this run's macro
figures from release 1.6's totals gives about 14.9%, an estimate only.

signoff/pending stays empty.
