=============================================
Fix round with a setup guard: trial guard-1
=============================================

Trial guard-1 runs the fix round of commit eb58955 (flow/eco.tcl steps
``fix hold_func hold_shift fix_route``, scripts/eco.sh) by hand on the ECO
database of run release-1.6c (variant ``eco`` of that run's clone, which run
release-1.6d's ECO round rebuilt with the same figures), on 14 threads, in a
flow variant of its own (``t1``), then ``signoff run`` on its final database
on 8 threads. Another flow run shared the machine from its fix route on, so
its times are long. It is a trial on a kept database, not a release.

What eb58955 changed
====================

- The fix step's ``repair_timing -setup`` resizes only (``-skip_pin_swap
  -skip_gate_cloning -skip_buffering -skip_buffer_removal``): a move that
  leaves a net without wires is read in the session by its pins alone and
  credited with the wire's delay (release-1.6c: a pin swap on the counter
  path read +13.0 ps in the session and -2.3 ps at sign-off).
- The fix step then lists every net whose driver has under
  ``ULCL_ECO_SETUP_GUARD`` (100) ps of setup slack at SS
  (``6_0_eco_fix_setup_guard.txt``, with the slack).
- ``hold_func`` and ``hold_shift`` follow the fix step and mark the listed
  nets ``dont_touch`` while they repair hold at FF. OpenROAD's hold repair
  buffers the first net of a failing path, counted from its launch point,
  that has loads under the margin and is not ``dont_touch``, and it times FF
  alone; in run release-1.6d it put an HB2xp67 (69 ps at SS) on the output of
  ``u_ingress.hdr_valid_s1``, ahead of the counter path, and sign-off read
  -51.5 ps.

Fix round
=========

From the logs of variant ``t1``:

- ``fix`` (2 minutes): 57 cells on 12 register paths to SLVT in place, as in
  release-1.6c; one clock leaf split (``clk_ungated_tile11c2_1_l1_1_net``,
  58.4 ps); 28 slew repeaters; ``repair_timing`` upsized 8 cells on the
  counter path to ``u_stats.headers_in[31]`` and read it at +7.4 ps (from
  -7.3 ps), under the 10 ps margin (RSZ-0062). The guard listed 6,976 of
  97,075 timed nets.
- ``hold_func`` (fast corner, flow constraints with the scan enable free):
  170 endpoints under the 15 ps margin, worst -14.0 ps, 160 hold buffers.
  One endpoint was left at -14.0 ps (RSZ-0064),
  ``u_egress.header_branch[1]/D`` from ``u_result_store.read_branch[1]``: all
  three nets of its path are guarded (72.3 to 99.3 ps at SS), and the fix
  step had left them without wires, so the session read them by their pins
  alone (1.2 to 1.7 fF, against 5.4 to 21.3 fF with wires). Sign-off read
  that endpoint at +51.3 ps.
- ``hold_shift``: 3 endpoints under the margin, worst 10.1 ps, all guarded
  and left; no buffer.
- ``fix_route``: two attempts. The first stopped with DRT-1231 at
  ``u_result_store.inner_len[45][10]/SE``, the pin where run release-1.6d's
  first fix route stopped; scripts/eco.sh listed 612 nets around it and the
  second attempt ended with 0 violations, 0 of 961 held clock nets changed and
  0 DRC markers naming a wide net. 39 minutes for both, with the other run
  beside it.

Sign-off
========

``signoff run signoff/ulcl.toml -D variant=t1 -j 8`` on the trial's final
database (28.5 minutes) ended ``SIGNOFF PASS ulcl: 29 passed; not
applicable: frozen, antenna, rebuilt, levels, faults``, with slack (36 of
36 items), routing, drc, lvs, clocks and ir (2 of 2) among the passes:

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Worst setup (ps)
     - Worst hold (ps)
   * - func SS
     - +7.7 ``u_ingress.hdr_valid_s1`` to ``u_stats.headers_in[31]``
     - +28.3
   * - func TT
     - +122.9
     - +22.4
   * - func FF
     - +166.7
     - +12.0 ``u_stats.drop_framing[1]`` to ``u_stats.headers_in[0]/SI``
   * - shift SS, TT, FF
     - +8,811.7 at SS
     - +28.7, +22.4, +12.0

The counter path reads +7.7 ps at sign-off against +7.4 ps in the fix step,
since a resized cell keeps its nets' extraction in the session. The input
path ``scan_in[10]`` to ``u_ingress.beat1[21]/SI`` reads +19.6 ps of hold at
FF (-1.9 ps in release-1.6c).

The trial's sign-off does not replace a release run: the database was
built in a kept clone in two sessions, and the project's own checks were not
run on it except the clock report below.

Clock report
============

``CLOCK_CORNERS="SS TT FF" CLOCK_JUDGE=0 scripts/clock_report.sh`` on the
trial's final database and its final report's extraction, judged at SS:
core insertion 335.4 ps at the latest sink (target 350 ps), skew 72.3 ps
(80 ps), SRAM clock pins within 36.3 ps, control insertion 320.8 ps
(420 ps): PASS. At TT: 270.3 ps core, 62.0 ps skew.

Weakness left
=============

The fix round's hold steps read the nets that the fix step left without
wires by their pins alone, so they see hold misses that are not there
(``u_egress.header_branch[1]``, -14.0 ps in the session, +51.3 ps at
sign-off) and add buffers for them; on a guarded path they leave the
endpoint as it is. Keeping the extraction of nets whose pins did not change
(only their cells resized or moved) would make those steps exact; it is not
done.
