CI on a clean clone
===================

CI (``make ci``, which ``.ci/run`` calls) took 49 to 61 minutes when its
steps ran one after another at 4 threads. ``flow/checks/ci.sh`` now runs the
sign-off groups that read no layout (lock, design, bench, mutants and
coverage of each level, at 6 threads) beside the tile's flow through
placement. Once the tile is placed, the tile's early sign-off, its slice and
floorplan checks, and the top's synthesis on the placed tile's abstract
followed by the top's early sign-off run side by side.

Run ``ci-1`` cloned commit ``3633134`` into an empty folder and ran
``.ci/run`` with an empty ``HOME`` and only ``PATH``, ``FLOW_HOME``,
``PDK_ROOT``, ``PDK`` and ``PYTHON_EXE`` set. It shared the 15 cores with the
``make signoff`` run ``signoff-1``, which was in the tile's synthesis and
placement at the same time, so the figures are not those of an idle machine.

.. code-block:: text

   [ci] signoff_tile  PASS       456 s
   [ci] signoff_top   PASS       792 s
   [ci] tile_flow     PASS       866 s
   [ci] tile_early    PASS       221 s
   [ci] tile_checks   PASS         7 s
   [ci] top_synth     PASS       159 s
   [ci] top_early     PASS       205 s
   [ci] done in 1248 s
   7 passed, 0 failed

The whole run took 20.8 minutes against the aim of 20. The two sign-off
groups, one after the other (456 and 792 s), set the end, and within the
top's group the mutant check alone took 789 s. The tile's flow (866 s) and
the top's synthesis and early sign-off after it (364 s) ended 18 s sooner.

Run ``ci-2`` repeated the clean-clone run on commit ``c8e0bb3`` with
nothing else running on the machine:

.. code-block:: text

   [ci] signoff_tile  PASS       426 s
   [ci] signoff_top   PASS       749 s
   [ci] tile_flow     PASS       842 s
   [ci] tile_early    PASS       208 s
   [ci] tile_checks   PASS         6 s
   [ci] top_synth     PASS       151 s
   [ci] top_early     PASS       184 s
   [ci] done in 1177 s
   7 passed, 0 failed

It took 19.6 minutes, again set by the two sign-off groups in sequence.

Run ``ci-3``: ``make ci`` on a clean clone of commit ``289d549`` from 04:50
on 2026-12-27, alone on the machine, passed all 7 steps in 1,172 s (19.5
minutes).
