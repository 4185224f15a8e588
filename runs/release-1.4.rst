===========
release-1.4
===========

Run release-1.4 is ``make signoff`` from a fresh clone of commit 3fe8150
(branch release-1.4), with an empty build folder and an empty HOME, on 12
threads, in one invocation, as release-1.3 was run::

  git clone -b release-1.4 REPOSITORY release && cd release
  env -i PATH=$PATH HOME= PYTHON_EXE=$PYTHON_EXE PDK_ROOT=$PDK_ROOT make signoff NUM_CORES=12

It ends ``SIGNOFF FAIL``, so its flow changes are not on main. Main keeps
the flow of release 1.3, whose run stays the signed-off one.

Why
===

On release-1.3's database, ``scan_out[3]``, ``scan_out[1]`` and
``scan_out[0]`` read 0.414, 0.378 and 0.320 ns of slew at SS with the SDC's
5 fF load (OpenSTA ``report_slews``). Each was driven by one BUFx2 beside
the chain's last flop, 170 to 250 um from its pin, and no limit applied at
the port, so neither repair nor sign-off judged it. A probe with
``set_max_transition 320 [all_outputs]`` on that database showed the two
ports over the limit, and ``repair_design`` with the limit set left them
alone, with extraction and with placement estimates alike (RSZ-0034 found
the violations, no buffer was inserted on these nets).

Commit 3fe8150 adds a second buffer beside each ``scan_out`` pin
(``scan_out_port_buffer_N`` in flow/scan_stitch.tcl), so that the long wire
ends at a cell input that repair judges, and sets
``set_max_transition 320 [all_outputs]`` in both modes' constraints. It also
runs ``make ci``'s steps side by side, which main took over on its own
(2cafb6e).

Stage times
===========

Ends of stages, from the logs' times (start 23:48): synthesis 23:50,
floorplan 23:52, placement 00:04, the clock tree with its repair 00:08,
global routing 00:17 (0 overflow), detailed routing 00:54 (37 minutes, peak
19.6 GB), final report and GDS 01:01, the ECO repair steps 01:10 (3,114 hold
buffers at FF in ``func``, 2 in ``shift``, 70 setup and slew buffers), the
ECO route 02:15 in two attempts (DRT-1231 at
``u_result_store.inner_len[16][9]$_DFFE_PP_/SI`` in the first), the ECO's
report and GDS 02:21, the ``fix`` step 02:23, the fix route 02:57 in two
attempts (DRT-1231 at ``u_rewrite.queue_beat1[0][985]$_DFFE_PP_/SI``), the
fix round's report and GDS 03:04, sign-off 03:27, then the own checks.

Results
=======

The scan outputs are mended. On the final database, at SS with the
flow's extraction, ``scan_out[0]``, ``[1]`` and ``[3]`` read 36.7, 37.2
and 40.0 ps (probe as above), and no output port is over 250 ps.

Sign-off: ``SIGNOFF FAIL ulcl (not signed off): 26 passed; failed: slack,
electrical`` (runs/reports/release-1.4-signoff.txt)::

  fail slew/func/SS: 9 pins over; worst place19990/A 0.3388 ns (at most 0.32), place19989/A 0.3372 ns (at most 0.32)
  fail setup/func/SS: -0.049418 ns (at least 0), hdr_out_ready to u_rewrite.g_port_lane[29].select[4]$_SDFFE_PP0P_/D; 6 of 35468 endpoints miss, by 0.2221 ns in all
  fail output_setup/func/SS: -0.001005 ns (at least 0), u_rewrite.read_select[0]$_SDFFE_PP1P_/QN to hdr_out_meta[12]; 1 of 606 endpoints miss, by 0.001005 ns in all

The cause is the fix round. The ECO's database read -38.7 ps at SS on
input paths from ``hdr_out_ready`` (87 input paths under 20 ps, which the
threshold swap leaves alone, against 3 in release-1.3). ``repair_timing``
in the ``fix`` step then cloned one gate onto net19994, the
``hdr_out_ready`` fan-out behind ``place19995`` (BUFx10, 28 loads), and
judged the clone's new net without wire (EST-0027, "no estimated
parasitics. Using wire load models"). The session read +12.5 ps. After the
route the far loads of that net had 0.34 ns of slew, and the clone
(``clone36259``, BUFx4) took 235 ps::

  28   49.5   23.4   33.0  655.7 v place19995/Y (BUFx10_ASAP7_75t_SL)
   5    4.7   39.8  235.3  891.0 v clone36259/Y (BUFx4_ASAP7_75t_R)

The nine slew misses are all loads of net19994. The scan output change
moved placement, and so which paths come out near zero; it did not cause
these misses itself.

.. list-table::
   :header-rows: 1

   * - Figure
     - release-1.3 (573c34c)
     - release-1.4 (3fe8150)
   * - ``scan_out`` slew at SS, worst
     - 0.414 ns (``scan_out[3]``)
     - 0.040 ns
   * - Setup at SS, worst
     - +14.3 ps
     - -49.4 ps (6 endpoints, ``hdr_out_ready`` input paths)
   * - Hold at FF / TT / SS, ``func``
     - +6.8 / +12.7 / +14.9 ps
     - +0.5 / +16.0 / +18.9 ps
   * - Slew over 0.32 ns at SS
     - 0
     - 9 pins (net19994)
   * - Static IR drop, worst rail
     - 2.15%
     - 2.14%
   * - Clock skew at SS (own report)
     - 63.9 ps
     - 71.0 ps
   * - Insertion at SS, core / control
     - 419.9 / 407.8 ps
     - 428.3 / 422.7 ps (control now misses 420 ps)
   * - Hold buffers, SLVT (design figures)
     - 4.46% of area, 3.80% of cells
     - 4.53%, 3.69%
   * - Full-load power (sign-off)
     - 170.1 mW
     - 170.1 mW

Own checks of the same invocation: ``views_check: PASS``, ``scan_shift:
PASS, 16103 flops in 16 chains of 661 to 1030``, ``design_figures: PASS``,
``clock_report: FAIL core_clk.insertion ctl_clk.insertion``, ``idle_power:
PASS, ratio 0.1419 within 0.15``, ``fourstate: PASS, both release orders``,
and both pictures drawn (not committed). The target took about 253 minutes
(23:48 to 04:01), beside a CI run in its first 16 minutes and a routing
trial in its last 30.

Trial fix-nc
============

On a copy of this run's build folder, the fix round alone was run again
from the ECO's database (``make -o final -o eco fix``, then
``signoff-run``, 8 threads, 63 minutes), with the ``fix`` step's
``repair_timing`` given ``-skip_gate_cloning -skip_buffering``. It is not
a clean run. The session read +10.8 ps after 15 cells were resized and
none cloned, and the fix route ended with 0 violations in one attempt.
Sign-off: ``SIGNOFF FAIL ulcl (not signed off): 25 passed; failed: slack,
electrical`` (``lock`` not applicable in that folder)::

  fail slew/func/SS: 2 pins over; worst _094283_/C 0.3246 ns (at most 0.32), place19990/A 0.3219 ns (at most 0.32)
  fail slew/func/FF: 7 pins over; worst place19990/A 0.3388 ns (at most 0.32), place19989/A 0.3357 ns (at most 0.32)
  fail output_setup/func/SS: -0.001133 ns (at least 0), u_rewrite.read_select[0]$_SDFFE_PP1P_/QN to hdr_out_meta[12]; 1 of 606 endpoints miss, by 0.001133 ns in all

The ``hdr_out_ready`` input paths are met without the clone (worst setup
between registers and from inputs is now positive, hold +0.6 ps at FF).
Net19994 is over the slew limit without the clone too, and more at FF
(0.339 ns) than at SS (0.322 ns). The fix round's slew repeaters judge
only SS loads over 300 ps, so they left it alone.

Next
====

Three changes to the fix round follow from this run and the trial:

* ``repair_timing`` in the ``fix`` step without gate cloning or buffering,
* slew repeaters judged at every corner,
* the output path ``u_rewrite.read_select[0]`` to ``hdr_out_meta[12]``
  (-1.1 ps) taken into the threshold swap.

The scan output buffers and the port limit go back on main only with a
clean ``make signoff`` of those changes that passes.
