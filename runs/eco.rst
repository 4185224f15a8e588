===========================================
ECO on the routed database, eco-2 and eco-3
===========================================

Both runs start from route-3's final database, whose layout equals clean-1's
(the two 6_final.def files are equal once their date lines are left out), and
run `scripts/eco.sh` with flow/eco.tcl on 14 threads: repair steps of one
OpenROAD session each, with one corner's Liberty and the final report's
extraction less the nets an earlier step changed (flow/spef_drop.awk), then
a route step, and the flow's final report and GDS on the variant `eco`. The
first version of the ECO (flow/eco_hold.tcl, run route-3) repaired hold only,
in one fast-corner session with the functional constraints.

eco-2 (failed trial)
====================

This run used an earlier version of flow/eco.tcl and scripts/eco.sh than
commit df334e5, which holds eco-3's; it differed in what follows. Steps in
the order setup, hold_func, hold_shift, route. Each repair step
unrouted the nets of every cell within 1 um of a changed cell, and read the
sign-off's functional SDC (scan_en held low). The HB hold cells were free in
every step. The steps' own lines::

  ULCL ECO setup (slow corner, func): before, worst hold -51.4 ps, worst setup -212.2 ps
  [INFO RSZ-0038] Inserted 87 buffers in 107 nets.
  [INFO RSZ-0051] Resized 987 instances: 205 up, 0 up match, 0 down, 782 VT
  ULCL ECO setup: 19211 more nets unrouted
  ULCL ECO hold_func: 19341 nets without wires left out of the extraction
  [INFO RSZ-0046] Found 7137 endpoints with hold violations.
  [INFO RSZ-0032] Inserted 6723 hold buffers.
  ULCL ECO hold_func: 60605 more nets unrouted
  ULCL ECO hold_shift: 86669 nets without wires left out of the extraction
  [INFO RSZ-0046] Found 397 endpoints with hold violations.

Detailed routing converged (42,075, 3,240, 1,871, 66, 6, 6 and 0 violations
in 43 minutes), and the whole sign-off ran on the variant (1,250 s on 14
jobs, no --record). drc, lvs, routing and every other check that passed on
clean-1 passed again; record failed, since it compares the figures with
runs/signoff.csv (setup -0.489 ns against -0.212, cell area 14,597 um2
against 14,061). The timing was worse:

.. list-table::
   :header-rows: 1

   * - Figure
     - clean-1 (base)
     - eco-2
   * - setup, func, SS
     - -212.2 ps, 887 endpoints
     - -489.2 ps, 2,889 endpoints, ``hdr_in_data[285]`` to
       ``u_ingress.beat0[285]``
   * - output setup, SS
     - -59.0 ps, 16 endpoints
     - -9.4 ps, 7 endpoints
   * - hold, func, FF
     - -79.7 ps, 1,552 endpoints
     - -80.0 ps, 835 endpoints, the same scan hop into
       ``u_extract.key_s4[38]``
   * - slew over 0.32 ns, SS
     - 264 pins
     - 225 pins; 22 pins over their capacitance limit
   * - hold buffers
     - 3.91% of logic cell area
     - 7.32%

Diagnosis, from the sign-off's worst paths:

- The new setup miss is on input paths that hold repair lengthened with HB
  cells at FF, where the slow corner was not loaded::

    0.4000    0.9811 ^ input external delay
    0.1595    1.1673 ^ hold36036/Y (HB2xp67_ASAP7_75t_R)
    0.1908    1.4424 ^ hold36037/Y (HB2xp67_ASAP7_75t_R)
    0.2290    1.7789 ^ wire35894/Y (HB1xp67_ASAP7_75t_L)

  The hold steps saw 19,341 and then 86,669 nets without parasitics, since
  every step unrouted the neighbours' nets, and on pin-only loads they found
  7,137 and 397 endpoints to repair, far more than the 2,439 that the first
  ECO found on the full extraction. ``wire35894`` is the setup step's
  repair_design driving a long wire with HB1xp67.
- The scan hop into ``u_extract.key_s4[38]`` was not touched: with scan_en
  held low, OpenSTA drops the scan input's hold check, so the hold_func step
  did not see the miss that sign-off times in the functional mode.

Fixes, in eco-3: hold first (hold_func, hold_shift), then setup; the repair
steps unroute only the nets whose pins changed and list the neighbours' nets
for the route step, which unroutes them; hold_func reads the flow's SDC with
scan_en free; the HB cells are free only in the hold steps.

eco-3
=====

The scripts of commit df334e5. Steps in the order hold_func, hold_shift,
setup, route; each repair step unrouted only the nets whose pins or cells
changed and listed the other nets of neighbouring cells for the route step::

  ULCL ECO hold_func (fast corner, func, scan_en free): before, worst hold -79.7 ps, worst setup 70.2 ps
  [INFO RSZ-0046] Found 6672 endpoints with hold violations.
  [WARNING RSZ-0064] Unable to repair all hold checks within margin.
  ULCL ECO hold_func: 6931 new, resized or moved cells, 71893 cells beside them or among them
  ULCL ECO hold_func (fast corner, func, scan_en free): after (changed nets without parasitics), worst hold 1.8 ps
  ULCL ECO hold_shift: 13313 nets without wires left out of the extraction
  ULCL ECO hold_shift (fast corner, shift): before, worst hold -48.2 ps
  [INFO RSZ-0032] Inserted 156 hold buffers.
  ULCL ECO setup (slow corner, func): before, worst hold -18.1 ps, worst setup -212.2 ps
  [INFO RSZ-0038] Inserted 87 buffers in 105 nets.
  [INFO RSZ-0051] Resized 993 instances: 219 up, 0 up match, 0 down, 774 VT
  [WARNING RSZ-0062] Unable to repair all setup violations.
  ULCL ECO setup (slow corner, func): after (changed nets without parasitics), worst setup 7.5 ps
  ULCL ECO route: 87897 nets listed beside changed cells, 71062 of them unrouted here

The "0 more nets unrouted" that hold_func prints counts only wires that the
script itself removed: the incremental global route had already removed the
wires of the nets whose pins repair changed, as the 13,313 nets without
wires at the start of hold_shift show. The repair steps took about 10
minutes together. Detailed routing converged in 45 minutes (41,541, 3,621,
1,923, 49, 3, 3 and 0 violations), and the final report and GDS took 5.

The whole sign-off ran on the variant (1,234 s on 12 jobs, no --record;
summary in runs/reports/eco-3-signoff.txt, worst paths in
runs/reports/eco-3-paths.txt). drc, lvs, routing and every other check that
passed on clean-1 passed again. ir (5.65% VDD, 5.56% VSS) and clocks (port
skew 80.1 ps at SS, one clock pin with 111.3 ps of slew at TT) stay open as
on clean-1; record failed, since it compares the figures with clean-1's in
runs/signoff.csv. The rest:

.. list-table::
   :header-rows: 1

   * - Figure
     - clean-1 (base)
     - eco-3
   * - setup, func, SS
     - -212.2 ps, 887 endpoints, 45.0 ns in all
     - -241.6 ps, 124 endpoints, 4.34 ns in all; ``hdr_in_meta[20]`` to
       ``u_ingress.hdr_meta_s1[20]``
   * - output setup, SS
     - -59.0 ps, 16 endpoints
     - -14.8 ps, 9 endpoints
   * - hold, func, FF and TT
     - -79.7 ps (1,552), -71.5 ps (703)
     - -10.3 ps (6), -3.6 ps (4), ``u_rewrite.last_sent`` to
       ``u_stats.headers_out[2]``
   * - hold, func, SS
     - -51.4 ps (222)
     - met
   * - hold, shift, FF and TT
     - -79.7 ps (1,552), -71.5 ps (704)
     - -30.7 ps (7), -5.6 ps (5), ``s_axi_awvalid`` to
       ``u_ctl_regs.write_address[4]``
   * - slew over 0.32 ns
     - 264 pins at SS (worst 0.714 ns)
     - 77 pins at SS (worst 0.395 ns), 33 at TT, 41 at FF
   * - capacitance
     - 1 pin over
     - none
   * - hold buffers, SLVT
     - 3.91%, 2.81%
     - 7.31% (14,633 cells), 3.32%
   * - logic cell area
     - 14,060 um2
     - 14,597 um2

Diagnosis:

- The worst setup paths are now input paths from the west header port into
  the ingress, lengthened by hold repair with up to six HB2xp67 cells in
  series (0.79 ns at SS). Their inputs are timed against the mean clock
  arrival with a minimum delay of 0, and the ingress registers are clocked
  up to 80 ps after the mean (the sign-off's port skew check reads 80.1 ps
  at SS against 50), so hold at FF asks for delay that setup at SS cannot give.
  The cure is the port registers' clock, not more repair.
- The shift-mode hold miss into ``u_ctl_regs.write_address[4]`` is not seen
  by the hold_shift step: with scan_en held high, the control clock's ICG
  has SE at 1, and OpenSTA passes no rising edge through such a gate, so the
  control registers are untimed in that session while sign-off times them.
  A delay cell inserted by hand on those few inputs is the remaining fix.

The project's own checks on the variant, run one by one with the scripts of
commit df334e5 and the commit that records this run:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - scan shift (scripts/scan_shift.sh)
     - pass, 16,102 flops in 16 chains of 661 to 1,030
   * - design figures
     - pass: hold buffers 14,633 cells, 1,066.7 um2, 7.31% of logic cell
       area; SLVT 3,506 cells, 3.32%; logic 21.21% of the free core area
   * - clock report (extracted, CLOCK_SPEF)
     - fail at SS: core insertion 685.3 ps, skew 173.4 ps, SRAM skew
       107.1 ps, control insertion 675.4 ps
   * - idle power (TT, extracted)
     - fail: 13.043 mW idle over 86.898 mW full load, 15.01%

Next: a designed clock for the ingress port registers (and the trunk the
specification asks for), which removes the conflict between input hold and
setup; a delay cell on the AXI4-Lite address and valid inputs in shift mode;
then `make signoff VARIANT=eco` from a clean checkout before the variant
becomes the database of record.
