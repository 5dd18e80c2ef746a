Mutants of eis_top
==================

The sign-off's mutant check was run on the top (``signoff run
signoff/eis_top.toml --only mutants,coverage``) once the bench passed. Coverage
passed at the first run. The mutant check passed its bar but left four
survivors, and each was answered with a better test or shown to be out of
reach of any input.

.. list-table::
   :header-rows: 1
   :widths: 30 15 55

   * - mutant
     - outcome
     - reason and test
   * - ``eis_admit``: ``pipe_valid`` stuck at 1 in the load of skid FIFO
       entry 19 (tile 5)
     - caught
     - Admission lets the pipe, the FIFO and its head register reach the
       FIFO's depth exactly, so with the FIFO full the entry at the write
       pointer holds the oldest live sample. The new case ``rowstep``, run
       first in ``conflict``, stalls every tile's lookup for about 270
       cycles with tile 5's write pointer at 19. ``conflict`` fails on that
       sample for seeds 1 to 9.
   * - ``eis_param_store``: bit 1 of a constant inverted in the source row
       limit
     - not reachable
     - The change acts only for source heights 0 to 2. There every
       affected window row lies in line row 0, which the refill fills with
       copies of the last row, so only the word address inside the line
       differs and the data, the lines requested and the AXI traffic are the
       same. A script compared both forms for every height from 0 to 8 and
       every source row from 0 to 8191 and found no difference. The cases
       ``shallow1`` and ``shallow2`` (planes one and two rows tall) still
       run in ``yaw180``.
   * - ``eis_regfile``: ``command_write`` stuck at 1 in the ``IRQ_EN``
       write
     - caught
     - Reads now drive a PWDATA pattern that a read taken as a write would
       store, and ``basic`` reads ``IRQ_EN`` back after reads of other
       registers, with ``irq`` checked against it.
   * - ``eis_fill_engine``: a stale-beat count held at 0 for tile 1
     - not reachable
     - The tiles are cleared only after the AXI side is idle (no read
       address waiting, no read owed, the R FIFO empty), so no beat is ever
       owed at a clear and the count is always 0. The ``abort`` run now
       aborts with every tile owing reads and one W beat owed, and passes
       for 12 seeds. The count is dead logic under the interface's abort
       order.

After the new tests the check catches 29 of 30 mutants over all modules and
20 of 20 in control logic. The run used the RTL of the working tree at the
time, which differed from the landed RTL in the top's data path, so the draw
moved slightly. The runs took about 48 s on a quiet machine and up to 67 s
under load, against the 40 s that the sign-off advises. The cause is about
2,300 separately gated clocks, whose triggers take about half of Verilator's
time.

Mutants of eis_tile
-------------------

The tile is tested through the top's bench. Its first mutant check (CI run of
``signoff run signoff/eis_tile.toml --only lock,design,bench,mutants``) passed
the bar with six survivors, four of them over all modules (26 of 30, exactly
the bar). After the cases ``tall`` and ``queuefill`` and a refill check in the
memory model were added, the check passed again with four survivors:

.. list-table::
   :header-rows: 1
   :widths: 30 15 55

   * - mutant
     - outcome
     - reason and test
   * - ``eis_tag_lookup``: bit 6 of the looked-up line row stuck at 0
     - caught
     - No case had a source plane taller than 48 rows. ``tall`` (330 rows)
       reaches source row 320 and fails from output row 8.
   * - ``eis_tag_lookup``: ``head_pos_y[5]`` inverted in the top-edge clamp
     - caught
     - The memory model now checks that each refill reads the four rows of
       one line, and ``awstall`` reports a refill that starts at row 23.
   * - ``eis_tag_lookup``: ``queue_full`` stuck at 0
     - caught
     - ``queuefill`` fills tile 0's queue while AWREADY is held low, and the
       memory model reports a set refilled with the line it already holds.
   * - ``eis_tag_lookup``: ``refill`` inverted in ``read_valid_q``
     - not reachable
     - It turns the next lookup of a just-hit line into a false miss, which
       stalls two cycles and reads again. Tags, refills, AXI traffic and data
       do not change, and the stall cannot slow the tile below its refill
       rate.
   * - three ``eis_mul16`` mutants in units 4, 9 and 10 (an overflow flag,
       one addend bit, one carry bit)
     - caught
     - The ``saturate`` case (extreme lens coefficients near the virtual
       lens's corner, 24 degree tilt) saturates the second inversion step's
       ``p`` on unit 4 and ``u`` squared on unit 9, and drives ``v`` times
       ``q`` on unit 10 to 0.95. It runs at the end of ``yaw180``.

Latest runs
-----------

After the ``saturate`` and ``overflow`` cases were added to ``yaw180``, both
levels' mutant checks were run again with two threads on a loaded machine.

.. list-table::
   :header-rows: 1

   * - level
     - all modules
     - control logic
     - survivor
     - time
   * - ``eis_tile``
     - 30 of 30
     - 19 of 20
     - ``refill`` in ``read_valid_q``, not reachable (above)
     - 888 s
   * - ``eis_top``
     - 29 of 30
     - 20 of 20
     - the source-row limit in ``eis_param_store`` (tile 5), not reachable
       (above)
     - 1,653 s

Coverage in the same state of the bench is 100% of lines at both levels,
99.87% of branches in the top and 100% in the tile. The one branch left is
the clamp of ``GYRO_COUNT`` below 2, which only a value outside the
register's range reaches. Four pieces of code that no input reaches are
excluded in ``signoff/eis_top.toml`` with their reasons.
