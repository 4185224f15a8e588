===========
release-1.2
===========

This record holds the three fix rounds (``make fix``, flow variant ``fix``)
run on the ECO database of run release-1.1: fix-1 (commit 62853ce, no slew
repeaters), fix-2 (commit 60c58bd, repeaters, setup margin 10 ps) and fix-3
(commit af7b5a9, setup margin 30 ps). Release 1.2's figures are fix-2's,
with the whole sign-off and the own checks on its result; fix-3 was stopped
after its final report, and commit ea97dcc sets the margin back to 10 ps,
so the fix round of the release commit is fix-2's (its flow/eco.tcl differs
from 60c58bd's by a comment).

How it was run
==============

A clean ``make signoff`` of 62853ce was started and stopped after two
minutes: it takes about four hours on this machine (release-1.1's stages,
plus the fix round), more than the time that was left. Both runs were
therefore made on the build folder of release-1.1, in which every stage up to
the ECO's final database is the result of ``make signoff`` from a clean
checkout of ef9b63f, resumed at fbb53d9 for the ECO route (runs/release-1.1.rst).
The ECO's own targets were kept from being remade (``make -o eco -o final``):
commit 62853ce changes flow/eco.tcl, whose digest the ECO steps carry, but
not what the steps hold_func, hold_shift, setup and route do (read in the
diff, not rerun). Only the fix round, the sign-off run and the own checks
ran at the new commits::

  make -o eco -o final fix NUM_CORES=14          (fix-1, in release-1.1's clone at 62853ce)
  make -o eco -o final fix NUM_CORES=10          (fix-2 and fix-3, clones of 60c58bd
                                                 and af7b5a9 whose base and eco results
                                                 are release-1.1's)
  make -k -o eco -o final -o fix NUM_CORES=12 CLOCK_ODB=... CLOCK_SPEF=... \
       final-db signoff-run views check-views scan-shift-final design-figures \
       clock-report idle-power fourstate picture-final

The recipe of ``make signoff`` is the last line with ``-o`` added; in fix-2
the sign-off run (``signoff-run``) and the own checks ran as
two ``make`` commands side by side. So
neither run is one ``make signoff`` from a clean checkout of the final
commit; that run has not been made.

Why a fix round
===============

The ECO's setup step reads every net that the hold steps changed without
parasitics. In release-1.1 it read +19.3 ps where sign-off read -9.5 ps
(``u_ingress.hdr_valid_s1`` into ``u_stats.headers_in[31]``), and the ECO
route, which reroutes 56,315 nets, took some nets round, leaving 13 pins over
0.32 ns of slew at SS. One clock leaf, ``clk_ungated_tile15c0_l1_4`` (a
BUFx12 driving 32 flip-flops of ``u_table_port.read_word``), had 9 register
clock pins over 60 ps at TT (65.7 ps) and read 69.2 ps at SS; the next worst
leaf read 48.1 ps at SS.

The fix round reads the ECO's final database with the extraction of the
ECO's final report, in which every net has its wires. Its ``fix`` step read
the same -9.5 ps as sign-off on the same path before any change. An
extraction made inside the fix session instead (OpenRCX with the flow's
rules) gave 1,000 and more STA-1651 warnings on reading (pins listed on nets
they are not on) and read +1.4 ps there, so the round runs in a flow
variant of its own after the ECO's final report.

fix-1 (62853ce)
===============

The ``fix`` step split the one leaf (9 of its 32 flip-flops to a copy of the
buffer at (364.7, 224.5) um), ``repair_design`` inserted 4 buffers for 30
nets and ``repair_timing`` swapped the Vt of 3 cells. In a trial of the
same step on a copy of this database, ``fix_route`` stopped in its second
iteration with DRT-1231 on ``_147862_/SI`` and ``_147958_/SI``. In fix-1 its
first attempt was therefore stopped by hand, the nets of the cells within
3 um of those pins were listed with the script's own command
(flow/eco_unblock.tcl, 605 nets), and ``make fix`` was run again; the route
ended with 0 violations (804 nets unrouted, 17 minutes). Final report and
GDS took 6 minutes.

Sign-off: ``SIGNOFF FAIL ulcl (not signed off): 24 passed; failed: slack,
clocks; open: electrical``. Slack and clocks failed only because their
pending rows no longer had a miss under them ("nothing fails under the
pending row"): setup at SS +0.4 ps, hold at FF +6.3 ps
(``u_table_port.read_word[347]`` into ``u_rewrite.template_staged[449]``,
one of the flip-flops that the split moved), clock slew at TT 42.9 ps at
worst with 0 of 16,103 pins over, port register skew 26.2 ps. Slew was
unchanged: the same 13 pins at SS, worst 0.3548 ns at ``_134606_/B``.
``repair_design`` judges a net by its Steiner estimate, and these nets were
routed round. Commit 60c58bd therefore puts a BUFx6f halfway between the
driver and the centre of the loads over 300 ps at SS, before
``repair_design`` (23 nets on this database).

fix-2 (60c58bd)
===============

The ``fix`` step split the same leaf, put repeaters (BUFx6f_ASAP7_75t_R) in
the 23 nets with loads over 300 ps at SS (43 pins over, ports included,
which are skipped), then ``repair_design`` inserted 3 buffers for 13 nets
and ``repair_timing`` swapped the Vt of 3 cells. ``fix_route`` unrouted 1,358
nets and stopped in its first attempt with DRT-1231 on the same two pins as
fix-1; the script's retry listed the 605 nets around them and the second
attempt ended with 0 violations. The whole fix round took 50 minutes.

Sign-off: electrical passes (no pin over 0.32 ns at any corner, in either
mode), and setup at SS misses by 0.3 ps (-0.000293 ns) on the same counter
path into ``u_stats.headers_in[31]``. The fix step had read +10.4 ps after
its repair with a margin of 10 ps: the nets of the cells it swaps are
rerouted and read by their pins alone in the session, so the margin is not
what sign-off sees. Commit af7b5a9 raised the fix step's setup margin to
30 ps (fix-3).

fix-2 results
=============

fix-2 ends ``SIGNOFF FAIL ulcl (not signed off): 26 passed; failed: slack``
(runs/reports/fix-2-signoff.txt; worst paths in runs/reports/fix-2-paths.txt,
clock report in runs/reports/fix-2-clock.txt, pictures
runs/fix-2-routed.png and runs/fix-2-congestion.png). The own checks all
pass but the clock report, which fails on core insertion delay alone: scan
shift (16 chains), design figures, four-state in both orders, views and
their read-backs, idle power.

.. list-table::
   :header-rows: 1

   * - Figure
     - release-1.1 (ef9b63f)
     - fix-1 (62853ce)
     - fix-2 (60c58bd)
   * - Setup at SS
     - -9.5 ps, 1 endpoint
     - +0.4 ps
     - -0.3 ps, 1 endpoint
   * - Hold, worst (FF)
     - +8.0 ps
     - +6.3 ps
     - +5.2 ps
   * - Slew over 0.32 ns, SS / TT / FF
     - 13 / 3 / 1 pins
     - 13 / 3 / 1 pins
     - 0 / 0 / 0 (worst 0.298 / 0.292 / 0.308 ns)
   * - Clock slew at TT, worst register pin
     - 65.7 ps, 9 over 60
     - 42.9 ps
     - 42.9 ps
   * - Port register skew (sign-off, SS)
     - 26.1 ps
     - 26.2 ps
     - 26.1 ps
   * - Skew at SS, all sinks and SRAM clock pins
     - 64.0 and 38.3 ps
     - 64.1 and 38.3 ps
     - 64.0 and 38.4 ps
   * - Latest sink at SS, core and control
     - 420.1 and 407.1 ps
     - 420.2 and 407.2 ps
     - 420.1 and 407.1 ps
   * - Static IR drop, VDD and VSS
     - 1.96%, 2.14%
     - 1.95%, 2.14%
     - 1.94%, 2.13%
   * - Idle power over full load
     - 14.17%
     - 14.18%
     - 14.19% (11.443 of 80.652 mW)
   * - Full-load power (sign-off)
     - 170.2 mW
     - 170.2 mW
     - 170.1 mW
   * - Logic cells, SLVT share, hold buffers
     - 95,806, 3.74%, 4.46%
     - 95,805, 3.75%, 4.46%
     - 95,827, 3.75%, 4.46%

The split moved the clock of 9 ``u_table_port.read_word`` flip-flops a few
picoseconds earlier, and hold at FF from them fell from +8.0 to +6.3 ps
(fix-1) and +5.2 ps (fix-2, ``read_word[347]`` into
``u_rewrite.template_staged[449]``); it is met.

With the flow's extraction and the SDC's output load, a probe with OpenSTA
(outside the project's scripts) read ``scan_out[3]``, ``scan_out[1]`` and
``scan_out[0]`` at 0.414, 0.378 and 0.320 ns of slew at SS on fix-2's
database. Sign-off's slew check does not count output ports.

fix-3 (af7b5a9)
===============

With a setup margin of 30 ps the ``fix`` step resized 33 cells (11 up, 22
Vt) where fix-2 resized 3, and read +30.2 ps after its repair. The nets
around the two pins that stopped fix-1 and fix-2 (``_147862_/SI``,
``_147958_/SI``) were listed before the first attempt with the script's own
command (605 nets), and ``fix_route`` unrouted 2,475 nets and ended with 0
violations in one attempt (26 minutes beside fix-2's sign-off). On its final
report's extraction, OpenSTA at SS with the functional constraints (a probe
outside the project's scripts, which on fix-2's database reads the same
-0.29 ps as sign-off) read -1.46 ps on the same counter path into
``u_stats.headers_in[31]``. The run was stopped there, without sign-off;
commit ea97dcc sets the margin back to 10 ps.

The larger margin does not reach the path, because the nets of every cell
that repair changes lose their wires and are read in the session by their
pins alone, and are then routed anew. What is left to try: keep the wires
of cells whose Vt alone changes (same footprint and pins), or give the
unrouted nets estimated parasitics in the session.
