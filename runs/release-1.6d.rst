============
release-1.6d
============

Run release-1.6d is ``make signoff NUM_CORES=14`` of commit e76dd9c in the
clone of run release-1.6c, with an empty HOME. Synthesis, the floorplan,
placement, the tree, both routes and the flow's final report were current
by content and kept from release-1.6c (commit 5918d5f, the same inputs).
The ECO round ran again, since flow/eco.tcl had changed, and gave the same
figures as in release-1.6c; the fix round and sign-off ran with the new
steps. It is therefore not a run from a clean checkout. It ended with
``FAIL slack`` (setup -51.5 ps at SS), and is not a release. Commit b168299
puts the fix round back to release-1.6c's steps.

What e76dd9c changed
====================

In the fix step ``repair_timing -setup`` resized only (``-skip_pin_swap
-skip_gate_cloning -skip_buffering -skip_buffer_removal``), and the fix
round's steps were ``fix hold_func hold_shift fix_route``, so that hold at FF
was repaired after the fix step's slew repeaters (release-1.6c's two misses).

Stages
======

From the logs' times (start 01:13): the ECO steps 6 minutes, the ECO route
25 (0 violations; 0 of 961 held clock nets changed, 0 markers beside the
wide nets), its final report 6, the fix step 1, the hold steps 3, the fix
route 36 in two attempts (the first stopped with DRT-1231 at
``u_result_store.inner_len[45][10]/SE`` and
``u_rewrite.g_port_lane[7].select[4]/SI``; 0 violations in the second), its
final report 6, then sign-off.

Fix round
=========

The fix step swapped the same 57 cells to SLVT as in release-1.6c and read
the counter path to ``u_stats.headers_in[31]`` at -7.3 ps. Sizing alone
upsized 8 cells on it (five OR3x1 to OR3x2 and the buffer ``place25854`` from
BUFx5 to BUFx10 among them) and read +7.4 ps, under the 10 ps margin
(RSZ-0062). The hold step in func then read -14.0 ps at FF (170 endpoints,
166 hold buffers, 15.0 ps after); the shift step found nothing.

Sign-off
========

Hold passed at every corner in both modes; ``scan_in[10]`` is no longer the
worst. Setup failed::

  FAIL  slack        35 of 36 items passed, 307 s
          fail setup/func/SS: -0.051527 ns (at least 0), u_ingress.hdr_valid_s1$_SDFF_PP0_/QN to u_stats.headers_in[31]$_SDFFE_PP0P_/D; 10 of 35491 endpoints miss, by 0.2318 ns in all

The path (timing/func/SS/setup.rpt) starts with a hold buffer that the fix
round's hold step put on the launch register's output: ``hold35068``
(HB2xp67_ASAP7_75t_R, 69.3 ps at SS) between
``u_ingress.hdr_valid_s1/QN`` and ``place25854``. The register's output
also feeds hold-critical paths; the hold step times FF alone, where the
counter path has 131.8 ps of setup slack, so it could not see the 7.4 ps
that the path had at SS. In the ECO round the hold steps come before the
setup step, which repairs what they cost at SS; after the fix step nothing
does.

The other checks that had finished (lock through sdc, with lvs, power, ir
and clocks) passed. The run was then stopped, before routing, drc and the
own checks ended; they are not read here.

What follows
============

Neither change is kept. The fix round's two faults stay open: its
``repair_timing`` credits a pin swap or a new buffer with the delay of the
wires it leaves out, and nothing repairs the hold that its slew repeaters
take off an input path. A hold repair after the fix step needs the SS
setup slack as a bound (the flow times one corner a session), or the fix
step must leave the input paths' nets alone.
