===========
release-1.3
===========

Run release-1.3 is ``make signoff`` from a fresh clone of commit 573c34c,
with an empty build folder and an empty HOME, on 12 threads, in one
invocation::

  git clone REPOSITORY release && cd release
  env -i PATH=$PATH HOME= PYTHON_EXE=$PYTHON_EXE PDK_ROOT=$PDK_ROOT make signoff NUM_CORES=12

It is the first run of the whole chain, synthesis to GDS, the ECO, the fix
round, sign-off, views and the own checks, from one clean checkout with no
stage resumed or kept (releases 1.1 and 1.2 were resumed once and built on
kept stages). Sign-off's ``lock`` check ran and passed; in the release runs
before it, it read as not applicable.

Commit 8b71892 adds to the fix round's ``fix`` step a swap of threshold
voltage in place, before any repair (flow/eco.tcl, ``ulcl_vt_swap``): for
every endpoint under 20 ps of setup slack whose path starts at a register,
each RVT or LVT cell of the data path, hold buffers apart, takes its SLVT
twin, whose LEF outline and pins are the same. Cells whose master changes
only in threshold now keep their location lock and their nets keep their
wires and extraction. Input paths are left alone, since their hold at FF
rests on the same cells. Commit 573c34c takes the setup row off the pending
list before the run, since a row with nothing failing under it fails
sign-off.

Why
===

In fix-1 and fix-2 (runs/release-1.2.rst) ``repair_timing`` sized the
counter path ``u_ingress.hdr_valid_s1`` to ``u_stats.headers_in[31]`` to
+0.4 and +10.4 ps in the session, and sign-off read +0.4 and -0.3 ps: the
resized cells' nets were unrouted, read in the session by their pins alone
and routed anew. A swap in place that keeps every wire is read in the
session on the same extraction that sign-off reads after the route.

Stage times
===========

Start to end of each stage, from the logs' and results' times: synthesis
2 minutes, floorplan 2, placement 10, the clock tree with its repair 4,
global routing 9 (0 overflow), detailed routing 34 (0 violations, peak
19.9 GB), fill, final report and GDS 7, the ECO repair steps 8 (3,456 hold
buffers at FF in ``func``, 8 in ``shift``, 88 setup and slew buffers and
one more to split a load at SS, as in release-1.1), the ECO route 69 in two
attempts (the first stopped after 32 minutes with DRT-1231 at
``u_table_port.read_word[99]$_DFFE_PP_/D``, the pin of release-1.1's first
attempt; the script listed the 363 nets within 3 um of it, and the second
attempt unrouted 55,093 nets and ended with 0 violations), the ECO's final
report and GDS 7, the ``fix`` step 2, the fix route 29 in two attempts (the
first stopped after 10 minutes with DRT-1231 at
``u_rewrite.template_staged[281]$_DFF_P_/SE``; 459 nets listed, 1,233 nets
unrouted in the second, 0 violations), the fix round's final report and GDS
7, the sign-off run 23 and the own checks 29. The whole target took
242 minutes (``real 241m30.786s``); the target ends
with an error only because the clock report fails on core insertion delay.

Results
=======

The fix round's ``fix`` step read the ECO's database at -10.2 ps of setup
at SS (``u_stats.headers_in[31]``; release-1.1's read -9.5 ps on the same
path) and 29.5 ps of hold at SS. The swap in place (flow/eco.tcl log
lines)::

  u_stats.headers_in[31]$_SDFFE_PP0P_/D at -10.2 ps: 2 cells to SLVT in place, now 27.5 ps
  u_egress.header_delta[7]$_DFF_P_/D at 4.6 ps: 15 cells to SLVT in place, now 91.3 ps
  u_stats.drop_framing[31]$_SDFFE_PP0P_/D at 10.3 ps: 2 cells to SLVT in place, now 49.8 ps
  u_table_port.read_attr[21]$_SDFFE_PP0P_/D at 11.4 ps: 5 cells to SLVT in place, now 14.7 ps
  u_table_port.read_attr[15]$_SDFFE_PP0P_/D at 15.0 ps: 7 cells to SLVT in place, now 28.5 ps
  u_table_port.read_attr[9]$_SDFFE_PP0P_/D at 18.7 ps: 5 cells to SLVT in place, now 29.3 ps
  u_rewrite.queue_beat0[0][87]$_DFFE_PP_/D at 16.0 ps: 5 cells to SLVT in place, now 38.5 ps
  u_egress.header_meta[7]$_DFF_P_/D at 18.8 ps: 9 cells to SLVT in place, now 101.4 ps
  u_table_port.read_attr[21]$_SDFFE_PP0P_/D at 16.1 ps: 6 cells to SLVT in place, now 20.3 ps
  56 cells on 9 register paths swapped to SLVT in place (3 input paths under 20.0 ps left alone), worst setup 10.4 ps

The step then split one clock leaf (``clk_ungated_tile15c0_l1_4``, 9 of its
32 flip-flops, 62.3 ps at SS before), put slew repeaters in 26 nets,
``repair_design`` resized one cell and inserted one buffer, and
``repair_timing`` found no setup violation over its 10 ps margin. 29 cells
were new, resized or moved, and 778 nets beside them were listed for the
route. The session read 10.4 ps of setup and 24.8 ps of hold at SS after
the step, with the changed nets by their pins alone.

Sign-off: ``SIGNOFF PASS ulcl: 28 passed; not applicable: frozen, antenna,
rebuilt, levels, faults, record`` (runs/reports/release-1.3-signoff.txt;
worst paths in runs/reports/release-1.3-paths.txt). From its items:

.. list-table::
   :header-rows: 1

   * - Figure
     - fix-2 (60c58bd, release 1.2)
     - release-1.3 (573c34c)
   * - Setup at SS, worst
     - -0.3 ps, ``u_stats.headers_in[31]``
     - +14.3 ps, ``u_rewrite.g_port_lane[23].select[3]`` to
       ``hdr_out_data[372]``; +20.2 ps between registers
       (``u_table_port.read_word[10]`` to ``read_attr[21]``)
   * - ``u_ingress.hdr_valid_s1`` to ``u_stats.headers_in[31]`` at SS
     - -0.3 ps
     - +27.1 ps (timing/func/SS/sta.tsv)
   * - Hold, ``func``, SS / TT / FF
     - +14.9 / +12.7 / +5.2 ps
     - +14.9 / +12.7 / +6.8 ps
   * - Hold, ``shift``, SS / TT / FF
     - met
     - +14.4 / +12.5 / +6.8 ps
   * - Slew over 0.32 ns, SS / TT / FF
     - 0 / 0 / 0 (worst 0.298 / 0.292 / 0.308 ns)
     - 0 / 0 / 0 (worst 0.298 / 0.290 / 0.306 ns)
   * - Clock slew at TT, worst register pin
     - 42.9 ps
     - 41.1 ps, 0 of 16,103 over 60 ps
   * - Port register skew at SS, ``core_clk`` and ``ctl_clk``
     - 26.1 ps
     - 25.9 and 18.7 ps
   * - Static IR drop, VDD and VSS
     - 1.94%, 2.13%
     - 1.95%, 2.15%
   * - Full-load power (sign-off, TT)
     - 170.1 mW
     - 170.1 mW
   * - DRC, LVS
     - pass
     - pass (0 markers in the judged rules)
   * - Cell area, wire length
     - 13,842 um2
     - 13,843 um2, 1,340,607 um

Own checks
==========

From the same invocation (make.log lines as printed):

.. list-table::
   :header-rows: 1

   * - Check
     - Result
     - fix-2 (release 1.2)
   * - views, check-views
     - ``views_check: PASS (files lef liberty netlist sdc spef)``
     - PASS
   * - scan-shift-final
     - ``scan_shift: PASS, 16103 flops in 16 chains of 661 to 1030``
     - PASS
   * - design-figures
     - ``design_figures: PASS``; SLVT 3,644 cells, 3.80% of 95,828 logic
       cells (3.75% in fix-2; the swap made 56 cells SLVT); hold buffers 8,475,
       617.8 um2, 4.46% of logic cell area
     - PASS
   * - clock-report
     - ``clock_report: FAIL core_clk.insertion``: core 419.9 ps at the
       latest sink at SS (mean 385.7), skew 63.9 ps, SRAM clock pins
       37.4 ps, control 407.8 ps (runs/reports/release-1.3-clock.txt)
     - FAIL on the same figure (420.1 ps)
   * - idle-power
     - ``idle_power: PASS, ratio 0.1419 within 0.15`` (11.446 of
       80.656 mW at TT)
     - PASS (14.19%)
   * - fourstate
     - ``fourstate: PASS, both release orders``
     - PASS
   * - picture-final
     - runs/release-1.3-routed.png, runs/release-1.3-congestion.png
     - drawn

Hold cells by class, counted afterwards by scripts/hold_classes.tcl on the
flow's final database (variant ``base``) and on the fix round's, with
release-1.0's ECO figures beside them:

.. list-table::
   :header-rows: 1

   * - Class
     - Flow, after the tree
     - Final (fix round)
     - release-1.0, after the ECO
   * - From an input port
     - 237 cells, 17.3 um2
     - 241 cells, 17.6 um2
     - 329 cells, 24.0 um2
   * - Register to register
     - 2,501 cells, 182.3 um2
     - 2,805 cells, 204.5 um2
     - 3,282 cells, 239.3 um2
   * - Scan hop (SI pins only)
     - 1,484 cells, 108.2 um2
     - 4,693 cells, 342.1 um2
     - 5,700 cells, 415.5 um2
   * - Into an SRAM
     - 724 cells, 52.8 um2
     - 724 cells, 52.8 um2
     - 319 cells, 23.3 um2
   * - To an output port
     - 12 cells, 0.9 um2
     - 12 cells, 0.9 um2
     - 33 cells, 2.4 um2
   * - Total
     - 4,958 cells, 361.4 um2
     - 8,475 cells, 617.8 um2
     - 9,663 cells, 704.5 um2

The ECO adds 4 cells on input paths; most of what it adds are scan hops
(3,209 cells), which sign-off times in ``func`` with ``scan_en`` free.

``make pin-table`` was run afterwards on the same final database (with
``-o fix -o eco -o final``, so that nothing was remade): its 1,288 rows are
those of doc/pin_table.txt, whose header now names this run.

With the flow's extraction and the SDC's output load, a probe with OpenSTA
(``report_slews``, outside the project's scripts) read ``scan_out[3]``,
``scan_out[1]`` and ``scan_out[0]`` at 0.414, 0.378 and 0.320 ns of slew
at SS on this database, as on fix-2's. Sign-off's slew check does not count
output ports.

Not done in this run: nothing was rerun at another thread count, so how far
the figures repeat at other counts is not known; at 12 threads the ECO's
repair steps reproduced release-1.1's counts (3,456, 8 and 89 buffers) and
its first ECO route stopped at the same pin.
