eis_tile from the fixed outline to global routing
=================================================

This run (``tile-4``) took the tile from its new floorplan through
placement, the clock tree and global routing with ``make tile-global``, at
7 threads. Its placement is the one that the top's floorplan and placement
read as the tile's abstract.

Outline and pins
----------------

The top could not be placed on the earlier tile views for two reasons. A
tile turned R180 could not put pins on both M3 and M5 on the top's tracks
(``place_macro`` stopped with MPL-0005), and the tile's outline of
116.9 x 114.3 um, sized by utilization, would have made the top about
503 x 311 um. The floorplan now sets the die to 111.024 x 119.880 um on the
site and row grid (core 108.864 x 117.720 um), which keeps the top at 3:2,
and puts every pin on M5.

.. code-block:: text

   die 111.024 x 119.880 um, core 108.864 x 117.720 um, starting utilization 58.2%
   swapped 11307 flops for SDFHx1

Stages
------

Slack is setup at SS and hold at FF in ``func`` with 5% OCV, on wire
parasitics estimated from placement up to the clock tree and from the global
route after it.

.. list-table::
   :header-rows: 1

   * - stage
     - WNS (ps)
     - TNS (ps)
     - hold (ps)
     - cells
     - cell area (um2)
   * - placement
     - 9.7
     - 0
     - 0.2
     - 42,767
     - 7,648 (59.7% of the core)
   * - clock tree, repaired
     - 10.4
     - 0
     - 8.0
     - 45,797
     - 8,146 (63.6%)
   * - global route, before repair
     - -102.4
     - -6,195
     - -72.6
     - 45,797
     - 8,146
   * - global route, repaired
     - 5.1
     - 0
     - -26.1 (5 endpoints)
     - 46,164
     - 8,187 (63.9%)

Global routing ended with no overflow. The tree reaches 11,307 registers
with an insertion delay of 323.1 to 372.1 ps (mean 341.3 ps) and 49.0 ps of
skew at SS, and 179.1 to 205.8 ps (mean 190.7 ps) and 26.8 ps at FF. It
misses the specification's 300 ps mean insertion and 44 ps skew at SS. The
clock tree stage repaired hold with 3,292 buffers.

The first global route of this outline stopped with a segmentation fault
(status 139) after reporting WNS -208.3 ps before repair. The placement was
run again twice before the one above. On the first of these the slice check
failed, with 54 filter register bits up to 0.5 um outside their columns;
on the placement above it is clean.

Detailed routing
----------------

Detailed routing of this run was stopped by the end of the session during
its fourth pass, after about 4.5 hours at 7 threads and up to 20 GB. Each
pass took 1.1 to 1.6 hours, far longer than the tile's size would suggest.

.. code-block:: text

   pass 0: 23,221 violations, elapsed 1:07:26
   pass 1:  4,806 violations, elapsed 1:37:07
   pass 2:  4,143 violations, elapsed 1:33:37
   583,800 vias, 376,363 um of wire

Most of what remained was on M2 and M3: 822 end-of-line keep-outs and 128
spacing misses on M2, 708 spacing misses on M3. A cell density map of the
global-routed database, in 5 um bins, showed why. Global placement had
packed a band below the north edge, where the coordinate pipeline's slice
columns hold two flops a row, to 84 to 101%, and many bins in the middle
to 75 to 95%, while a block at the east edge stayed empty. Global routing
saw no overflow, because its capacity is counted per tile of the grid and
not per pin.

What is not done
----------------

Detailed routing, fill, the GDS and the hand-off views of this run had not
finished when this record was written; ``signoff/pending`` lists the tile's
layout items as open.
