============
release-1.7a
============

Run release-1.7a is ``make signoff`` from a fresh clone of commit 0fc51e5,
with an empty build folder and an empty HOME, on 14 threads. It was stopped
in the fix round's route, because the fix step had left the east output
ports at -30.0 ps of setup at SS with nothing left that it could change.
Run release-1.7 resumed the same clone with the fix below.

What 0fc51e5 changed
====================

Against release 1.6 (eb58955):

- ``extract`` reads GTP-U byte 11 as a next extension type only when E is
  set (ULCL slice interface, section Outer header).
- A TABLE_COMMAND write that takes effect at R, R+1 or C+1 completes
  (``table_port``, ``reset_ctrl``).
- The table port's command word (546 flip-flops) has a clock gate of its own,
  ``u_table_port.u_word_gate``.
- ``scan_en`` has no case analysis in flow/ulcl_shift.sdc, so sign-off and
  the ECO's ``hold_shift`` step time it in ``shift``.
- ``make idle-power`` takes the ratio on standard-cell power.
- The bench has the tests of the first two changes.

Stages
======

From the results' times (start 14:50): synthesis 1 minute (84,214 cells),
floorplan 2, placement 14, the clock tree with its repair 6, global routing
9 (0 overflow), detailed routing 41 (0 violations), final report and GDS 1;
the ECO 48 minutes (8 clock pads, its route in one attempt); the fix step and
the hold steps 13; the fix route stopped once on DRT-1231 at
``u_rewrite.queue_beat0[0][773]/SE`` and was in its second attempt when the
run was stopped at 17:19.

The clock tree script found one group gate more than in release 1.6, the word
gate::

  ULCL clock tree: 1546 ungated sinks, 8 group gates, 23 macro gates

and the ECO's clock step padded eight gates::

  ULCL ECO clock: 15467 core_clk sinks from 250.7 to 329.1 ps at SS, spread 78.4 ps
  ULCL ECO clock: after the pads (their nets without parasitics), core_clk sinks from 259.2 to 329.1 ps at SS, spread 69.8 ps

The setup miss
==============

The ECO's setup step read its result on nets without parasitics::

  ULCL ECO setup (slow corner, func): before, worst hold 23.8 ps, worst setup -158.8 ps, 118588 instances
  ULCL ECO setup (slow corner, func): after (changed nets without parasitics), worst hold 23.8 ps, worst setup 20.4 ps, 118654 instances

and the fix step, on the ECO's routed database and extraction, read
-109.0 ps on the east outputs. The threshold swap took every path cell to
SLVT and sizing did the rest that it could::

  ULCL ECO fix (slow corner, func): before, worst hold 24.7 ps, worst setup -109.0 ps, 347771 instances
  ULCL ECO fix: hdr_out_delta[4] at -109.0 ps: 4 cells to SLVT in place, now -34.7 ps
  ULCL ECO fix: hdr_out_meta[23] at -81.6 ps has no RVT or LVT cell left on its path
  ULCL ECO fix: 160 cells on 40 register paths swapped to SLVT in place (3 input paths under 20.0 ps left alone), worst setup -81.6 ps
  ULCL ECO fix (slow corner, func): after (changed nets without parasitics), worst hold 24.7 ps, worst setup -30.0 ps, 118671 instances

Every failing path starts at ``u_rewrite.read_select[0]``. An OpenSTA
session on the ECO's final database with its extraction at SS (outside the
flow) shows why:

.. code-block:: text

   Startpoint: u_rewrite.read_select[0]$_SDFFE_PP1P_
   Endpoint: hdr_out_meta[23] (output port clocked by core_clk)
   Fanout    Cap   Slew  Delay   Time   Description
                         302.8  302.8   clock network delay (propagated)
        4   19.6  248.6  165.7  468.5 ^ u_rewrite.read_select[0]$_SDFFE_PP1P_/QN (SDFHx1_ASAP7_75t_L)
       11   23.9   78.9   71.6  552.7 ^ clone35870/Y (BUFx4_ASAP7_75t_SL)
       17   26.1  103.3   52.1  616.5 ^ place24305/Y (BUFx3_ASAP7_75t_SL)
                               851.9   data arrival time
                               758.6   data required time
                               -93.4   slack (VIOLATED)

The register is an SDFHx1, the weakest scan flip-flop, driving 19.6 fF with
248.6 ps of slew. The platform's dont-use list, which bars every SDF* cell
from synthesis, also keeps ``repair_timing`` off every scan flip-flop, so no
repair step could resize it. In the same session, that register alone as
SDFHx1, SDFHx2, SDFHx3 and SDFHx4 in SLVT read the worst output path at
-77.7, -35.2, -28.2 and +3.2 ps.

Fix
===

Commit 5c2e809 adds ``ulcl_launch_upsize`` to the fix step, after the
threshold swap: the launching register of every register path still under
10 ps takes the SDFHx4 in SLVT (0.32 um wider; it keeps its extraction in
the session and is legalized and rerouted with the other changed cells). The
threshold swap and that step alone, in an OpenROAD session on this run's ECO
database, read::

  ULCL ECO fix: hdr_out_meta[23] at -81.6 ps: launching register u_rewrite.read_select\[0\]$_SDFFE_PP1P_ from SDFHx1_ASAP7_75t_L to SDFHx4_ASAP7_75t_SL, now 30.7 ps
  ULCL ECO fix: u_table_port.read_attr[14]$_SDFFE_PP0P_/D at 2.5 ps: launching register u_table_port.read_word\[10\]$_DFFE_PP_ from SDFHx1_ASAP7_75t_L to SDFHx4_ASAP7_75t_SL, now 3.8 ps
  ULCL ECO fix: 2 launching registers upsized, worst setup 3.8 ps

Not run
=======

The fix route, the sign-off and the own checks of this commit did not run.
The idle power check on the clock tree database of an earlier clone of
d5feacf (stopped at global routing; its design inputs are those of 0fc51e5),
with parasitics estimated from placement, read 14.04% on standard cells (7.132 mW idle over
50.793 mW at full load; 2.965 and 26.997 mW in the SRAM macros), an estimate
only.
