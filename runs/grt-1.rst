=====
grt-1
=====

Run grt-1 took the clock tree of cts-3 (commit 5ee88b7) into global routing,
and was stopped during the router's extra passes. The first pass left
overflow, and the passes that followed reduced it slowly::

  [INFO GRT-0101] Running extra iterations to remove overflow.

.. list-table::
   :header-rows: 1

   * - Congestion report
     - Tiles over capacity
     - Overflow (tracks)
   * - After pass 5
     - 10,125
     - 24,167
   * - After pass 10
     - 10,031
     - 16,211

All but 70 tracks of the overflow are horizontal. Binned in 25 um squares,
it lies between x = 300 and 350 um and below y = 175 um, that is over the
west column of the hold and template block (H0 over H2) and over the lower
end of the context table above it. The picture below is drawn by
scripts/congestion_picture.py from the report after pass 10, with the
macros outlined and the tiles coloured by overflow (yellow 1, orange 2 to 3,
red 4 or more).

.. image:: grt-1-congestion.png

Cause
=====

Each 64x256 macro of the block has about 775 pins on its west edge. The
inner two columns face the back of their western neighbour through 10 um
channels, which cannot carry their wires north, so the router takes them
west over the H0 and H2 macros, where M6 is the only horizontal layer above
the macros' obstruction, and up past the context table into the egress
logic.

Fix
===

The channels are 26 um wide (about 1,150 vertical tracks each at the
platform's derating) and kept half free of cells by partial placement
blockages, in commit 1d86285. A first choice of 36 um would have covered the
south pin window, which now spans 241.5 to 270.4 um. Run grt-2 judges the
change.
