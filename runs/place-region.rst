==========================================
West column region for ingress and extract
==========================================

Run place-5 showed the ingress registers in the middle of the south band,
about 250 um east of the west pins, next to the hold macros, with the
extract registers beside them. The floorplan plans both units in the 40 um
column between the west pins and the macros, so place-6 (commit ce1f376 with
the region hook) added an inclusive region over that column for the 2,270
ingress and extract registers, the hold write stage left free. Global
placement stopped::

  Iteration | Overflow |     HPWL (um) |  HPWL(%) |   Penalty | Group
          0 |   1.1432 |  2.000428e+06 |   +0.00% |  4.62e-11 |  (west_column)
        420 |   1.1432 |  9.912682e+06 |   +9.28% |  1.29e-02 |  (west_column)
  [ERROR GPL-0307] RePlAce divergence detected: Current overflow is low and
  increasing relative to minimum,and the HPWL has significantly worsened.

The region's overflow stayed at 1.14 from the first iteration, so its cells
never spread, while the rest of the die converged. An exclusive region of
the same box gave the same error. The cause was not found in the time
available (the column holds 10,600 um2 of rows for about 700 um2 of
registers, so it is not lack of room). The region hook was removed, and the
units are placed without a region, as in place-5. Placed timing at SS was
met without it (place-5, -2.3 ps after repair), so the cost is wire length
and congestion in the middle band, which the first global route must judge.
