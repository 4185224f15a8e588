=======
clean-1
=======

Run clean-1 is `make signoff` from a clean checkout of commit a8f2b54, in a
fresh clone with an empty build folder and an empty HOME, on 14 threads::

  env -i PATH=$PATH HOME= PYTHON_EXE=$PYTHON_EXE PDK_ROOT=$PDK_ROOT make signoff NUM_CORES=14

It rebuilt every stage from synthesis to GDS, ran the whole sign-off in both
modes and then the project's own checks, in 105 min 26 s. It is the run of
record for the first full pass: routed database, GDS and a complete sign-off
report from committed files alone.

Stages
======

Elapsed time of each stage, from the flow's logs:

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Peak memory
   * - synthesis
     - 1 min 40 s
     - 0.9 GB
   * - floorplan, macros, taps, grid
     - 1 min 3 s
     - 1.2 GB
   * - global placement (with scan stitching)
     - 9 min 0 s
     - 2.4 GB
   * - resize and detailed placement
     - 1 min 28 s
     - 1.5 GB
   * - clock tree, timing repair after the tree
     - 10 min 29 s
     - 2.2 GB
   * - global route
     - 5 min 31 s
     - 3.9 GB
   * - detailed route
     - 38 min 7 s
     - 38.4 GB
   * - fill, final report with extraction, GDS
     - 5 min 33 s
     - 4.5 GB
   * - sign-off (-j 14)
     - about 16 min
     -
   * - own checks (scan shift, figures, clock report, idle power, four-state, pictures)
     - about 16 min
     -

The routed layout is the same as run route-3's: the two 6_final.def files
are equal line for line once their date lines are left out, and every
sign-off figure below equals route-3's. The flow therefore repeats exactly at
a fixed thread count, and route-3's pictures and path reports stand for this
run too (runs/route-3-routed.png, runs/route-3-congestion.png,
runs/reports/route-3-paths.txt).

Sign-off
========

The summary is runs/reports/clean-1-signoff.txt::

  SIGNOFF OPEN ulcl (not signed off): 24 passed; open: ir, slack, clocks, electrical;
  not applicable: frozen, antenna, rebuilt, levels, faults, record

Every failing item is on signoff/pending with its figure. The open items:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - slack
     - setup at SS -212.2 ps (``u_table_port.level[0]`` to
       ``read_word[0]``), 887 of 35,390 endpoints, 45.0 ns in all; output
       setup -59.0 ps on ``hdr_out_meta[22]``, 16 endpoints; hold -51.4,
       -71.5 and -79.7 ps at SS, TT and FF on scan hops (222, 703 and 1,552
       endpoints), the same in shift mode
   * - electrical
     - slew over 0.32 ns on 264 pins at SS (worst 0.714 ns), 117 at TT, 116
       at FF; capacitance 28.2 fF against 23.04 on ``hold30752/Y``
   * - ir
     - 5.62% on VDD and 5.53% on VSS at (382.2, 152.6), against 3%
   * - clocks
     - port register skew 78.5 ps at SS, 60.9 at TT, 51.5 at FF (at most
       50); one clock pin with 112.5 ps of slew at TT

Passed: lock, size, placement, coverage, structure, bench, grid, design,
crossings, equiv, gatesim, mutants, macros, parasitics, corners, power, lvs,
exceptions, constrained, sdc, drc (250 of the die's 1,247 windows), routing,
rtl, goals.

Own checks
==========

`make signoff` exits with status 2, because two of the project's own checks
report missed targets, as they must; every other step passed.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - scan-shift-final
     - pass, 16,102 flops in 16 chains of 661 to 1,030, every chain's
       measured length equal to its stitched length
   * - design-figures
     - pass: hold buffers 7,546 cells, 550.1 um2, 3.91% of logic cell area;
       SLVT 2,773 cells, 2.81%; logic 20.43% of the free core area, 89.42%
       of the core with macros and every cell including fill
   * - clock-report
     - fail: with placement-estimated parasitics (as the run made it), core
       insertion 668.5 ps, skew 146.1 ps, SRAM skew 47.4 ps, control
       insertion 653.6 ps at SS
   * - idle-power
     - fail: 13.022 mW idle over 86.211 mW full load at TT, 15.10% (at most
       15%)
   * - fourstate
     - pass in both orders of reset release, no control output unknown in
       400 samples after reset
   * - picture-final
     - pass (same pictures as route-3)

The clock report estimated its wires from placement even on the routed
database. Run again on the same database with the final report's extraction
(scripts of the commit that records this run; `make signoff` now passes
CLOCK_SPEF), every figure is worse: at SS core insertion 692.6 ps, skew
179.7 ps, SRAM skew 104.2 ps (now over the 80 ps target), control insertion
675.9 ps; per-macro arrivals in runs/reports/clean-1-clock.txt. The hold
column's H1 is clocked latest (621.5 ps) and the trie's first four levels
earliest (517 to 528 ps). These extracted figures replace the estimates in
signoff/pending and the README.
