====
Runs
====

Every run of the flow that decided something is listed here, newest last.
Setup slack is at the slow corner (SS, 5% OCV, 30 ps uncertainty) and hold
slack is the worst of the slow and fast corners, both from OpenSTA on the
flow's SDC, with placement parasitics before the clock tree and ideal clocks.
Overflow and DRC counts are given once a run reaches global and detailed
routing. Area is the standard-cell area reported at detailed placement.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - Setup WNS (ps)
     - Setup TNS (ns)
     - Hold WNS (ps)
     - Overflow
     - DRC
     - Area (um2)
     - Record
   * - place-1
     - 729aef3
     - detailed placement
     - -208
     - -63.6
     - -13.7
     - n/a
     - n/a
     - 63,710 with macros
     - `place-1 and place-2 <place-pins.rst>`_
   * - place-2
     - b4171c9
     - detailed placement
     - -224
     - -8.5
     - -13.3
     - n/a
     - n/a
     - 63,710 with macros
     - `place-1 and place-2 <place-pins.rst>`_
