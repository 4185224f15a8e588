=======
place-7
=======

Run place-7 (commit e31aec5) is the placement of record for the trial
netlist: the full RTL with the reset changes of commit ce1f376, no unit
region, 8 threads. The report of ``make place-report`` is in
reports/place-7.txt and the worst paths in reports/place-7-paths.txt.

.. list-table::
   :header-rows: 1

   * - Figure
     - After detailed placement
     - After the flow's timing repair
   * - Setup WNS at SS
     - -22.8 ps
     - -2.6 ps
   * - Setup TNS at SS
     - -133.7 ps
     - -4.6 ps
   * - Hold WNS (ideal clocks)
     - -10.6 ps
     - 0.0 ps
   * - Cells changed by repair
     - n/a
     - 13 resized (9 of them to a faster Vt), 190 hold buffers

The core is 423.6 x 282.4 um (3:2), and macros and cells fill 53.4% of it.
85,919 standard cells take 12,869 um2, with 16,102 scan flops and no plain
flop left. SLVT is 2.6% of the cells.

The three endpoints still short after repair are the displacement and
reach check at E14 (-2.6 and -2.0 ps), which start from the registered head
branch and cross the 64:1 template length select and a subtractor, and one
bit of the table port's template attribute readback (-0.05 ps)::

  u_egress.header_delta[7]$_DFF_P_/D      940.40  942.99   -2.59 (VIOLATED)
  u_egress.issue_reach_error$_DFF_P_/D    938.44  940.44   -2.00 (VIOLATED)
  u_table_port.read_attr[11]$_SDFFE_PP0P_/D 936.98 937.03  -0.05 (VIOLATED)

This is within the 50 ps that the trial netlist allows at placement. The
clock tree, routing and extraction have not been run, so these figures rest
on placement parasitics and ideal clocks, and the hold buffers will be
redone once the tree is built.

``signoff run --early`` on the global placement of this run passed lock,
placement (taps), sdc, constrained and exceptions in both modes (3
exceptions covering 6 endpoints, 71,990 timed endpoints), in 94 s.
