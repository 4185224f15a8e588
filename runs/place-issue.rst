=================================
Issue path, output and table port
=================================

Runs place-3 (commit 0f7dddf), place-4 (commit c224f38) and place-5 (commit
05b1ff1) followed the RTL changes to the paths that failed in place-2. All
three synthesized 86,000 cells on a core of about 423 x 282 um at 54% design
area, with 6 to 8 threads.

Place-2 failed on the egress attribute read (-224 ps): the read pointer
selected the head entry of the result store (64 to 1), whose branch selected
the attribute copy (64 to 1). Commit 0f7dddf keeps the head entry in
registers with a bypass from the decision write, registers the template
parity at E15 and drops at E16, and gives the output a three-header queue
steered by hdr_out_ready through a few registers. Place-3 then missed by
-70.5 ps, on three new paths::

  u_egress.shift_words        -70.5 ps  tp_template_req -> address mux -> 64:1 attribute select
  hdr_out_data                -61.2 ps  lane select -> three buffer levels -> AND-OR -> pin
  u_table_port.read_attr      -29.3 ps  ctl_clk staging register -> checksum adder

Commit c224f38 takes the template length through its own select on the head
branch, gives each 16-bit output lane its own select copy, and computes the
checksum from the core-side copy one cycle after it is loaded. Place-4 moved
the worst path to the prefix readback (-108.2 ps): the bank select drove the
8-way mux of 128 bits and the long wire to the table port in one cycle.
Commit 05b1ff1 registers the readback word by the banks.

Place-4 and place-5 also ran the flow's timing repair after detailed
placement, with both corners loaded.

.. list-table::
   :header-rows: 1

   * - Figure
     - place-3
     - place-4
     - place-5
   * - Setup WNS at SS, detailed placement
     - -70.5 ps
     - -108.2 ps
     - -82.8 ps
   * - Failing endpoints, detailed placement
     - 137
     - 165
     - 67
   * - Setup WNS after repair
     - not run
     - +0.05 ps
     - -2.3 ps (TNS -6.2 ps)
   * - Cells resized, buffers added by repair
     - not run
     - 73, 0
     - 23, 3
   * - Hold buffers added by repair
     - not run
     - 266
     - 142

The remaining endpoints of place-5 after repair are the egress attribute
read and the reach check (-2.3 to -0.1 ps), which start from the registered
head branch and cross the 64:1 attribute select. Placed timing at SS with
scan flops, clock gates, 5% OCV and 30 ps of uncertainty is therefore within
a few picoseconds of the period before the clock tree. Setup after repair
was not re-run at the typical corner, and no clock tree was built, so the
hold figures rest on ideal clocks.

Place-5 also showed where the units went (the picture of make picture): the
ingress registers sat in the middle of the south band next to the hold
macros instead of in the west column, so the next run adds a region for
them.
