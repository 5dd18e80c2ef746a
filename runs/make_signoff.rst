make signoff from an empty build folder
=======================================

Run ``signoff-1`` is the first ``make signoff`` from an empty ``build/``. It
ran on a clone of commit ``3633134`` on this 15-core machine, started at
06:02:46 on 2026-12-26, with the thread counts that the rules pin: 7 for the
tile's stages, 14 for its detailed routing and ECO round, 6 and 10 for the
top's, and 4 for each sign-off run. From 06:02 to 06:23 CI's clean-clone run
``ci-1`` shared the machine, and from 06:19 on the experiments ``top-9a``,
``top-9b``, ``tile-9k``, ``tile-9q`` and ``tile-9b`` took 2 to 6 further
threads, so the times below are those of a busy machine.

``make signoff`` runs the RTL simulations beside the tile's flow, the tile's
sign-off and its slice and floorplan checks beside the top's build, and the
top's sign-off and the remaining own checks after both. Each step leaves
its verdict and time in ``build/checks/signoff/``.

Stages
------

.. list-table::
   :header-rows: 1

   * - step
     - threads
     - wall time
     - result
   * - ``sim-fourstate``
     - 1
     - 44 s
     - pass
   * - ``check-latency``
     - 1
     - 61 s
     - pass
   * - tile synthesis
     - 1
     - 64 s
     - 42,194 cells
   * - tile floorplan
     - 7
     - 63 s
     -
   * - tile global placement
     - 7
     - 467 s
     -
   * - tile detailed placement
     - 7
     - 292 s
     - WNS +10.0 ps
   * - tile clock tree
     - 7
     - 307 s
     - skew 51.1 ps at SS, WNS +9.7 ps, hold +7.8 ps
   * - tile global route with repair
     - 7
     - 371 s
     - no overflow, WNS +5.0 ps, hold +8.0 ps
   * - tile detailed route, extraction and timing
     - 14
     - 13,493 s
     - 1 marker left; extracted WNS -10.0 ps (TNS -26.3 ps), hold +1.5 ps
       at FF, no slew or capacitance miss
   * - tile iteration table
     - 1
     - 1 s
     - failed on a good log, and make deleted the routed database

Every stage up to the global route repeated ``tile-8`` and ``tile-9g`` to
the picosecond, since the placement scripts and thread counts are the same.

Detailed routing
----------------

The routing stage's own table (``flow/checks/route_iterations.py``, as
fixed after this run, on the log kept in ``build/checks/signoff/``):

.. code-block:: text

   iteration kind          violations  minutes   total  classes
           0 optimization       15639     39.6    39.6
           1 optimization        2728     57.2    96.8  Lef58EolKeepOut M2 522, Metal Spacing M3 397, Recheck M2 271, Lef58EolKeepOut M4 212
           2 optimization        2081     48.1   144.8  Metal Spacing M3 348, Lef58EolKeepOut M2 312, Recheck M2 219, Lef58EolKeepOut M4 159
           3 optimization         249     34.2   179.0  Metal Spacing M3 49, Recheck M2 25, Metal Spacing M4 21, Lef58EolKeepOut M5 21
           4 optimization          24     20.8   199.8  Lef58EolKeepOut M4 6, Metal Spacing M3 5, Lef58EolKeepOut M2 3, Metal Spacing M2 2
           5 guides tiles           1     16.9   216.7  Metal Spacing M3 1
           6 guides tiles           1      0.0   216.7  Metal Spacing M3 1

The one marker left is an M3 spacing between a signal and ``VSS`` at
(44.6, 31.3) um, over the position queue. Against ``tile-7``'s 3,978
violations after two passes, the routing now ends nearly clean. On the
extracted wires the worst setup path runs from ``u_queue.issue_q[0]`` to
``u_fetch.h1_pos_x_q[17]`` at -10.0 ps, and the clock reaches the
registers at 251.5 to 308.6 ps at SS (mean 276.1 ps, skew 57.0 ps) and
145.6 to 184.4 ps at FF (skew 38.8 ps). This run has the clock stage of
commit ``3633134``, before the gated groups were balanced (run ``tile-9k``).

.. image:: pictures/eis_tile_route_signoff1.png

The picture is the routing stage's own, without the power grid, scaled to
900 pixels wide with ImageMagick's ``convert``.

The end of the run
------------------

After the routing stage had saved ``5_route.odb``, the same recipe ran the
iteration table, which failed: it read only the router's optimization
iterations, and the count of the guides-tiles iteration 5 overwrote that of
iteration 4.

.. code-block:: text

   error: build/eis_tile/reports/5_route.drc.rpt-4.rpt holds 24 markers, the log 1
   make[1]: *** [flow/eis_tile/rules.mk:69: build/eis_tile/5_route.odb] Error 1
   make[1]: *** Deleting file 'build/eis_tile/5_route.odb'
   [signoff] tile_final: FAIL in 15058 s
   [signoff] tile_views: make tile-views (started at 10:13:44)

``make`` deleted the routed database, and the next step of ``make signoff``
started the routing again from its first pass. The run was stopped there at
10:18. The table now reads every kind of iteration and is a target of its
own, so that a failing table leaves the database in place (record of the
own checks).

What it shows
-------------

The run did not reach the tile's ECO round, final stage or views, so no step
after the tile's routing has a verdict, and the top was not started. The tile's flow took 26 minutes up to the global route.
Detailed routing then took 3 hours 37 minutes: each of iterations 0 to 3
cost 34 to 57 minutes at 14 threads, whatever was left to repair. Iteration
0 spent 30 of its 40 minutes on its second half of regions.

The markers left lie mostly in one place: 1,100 of 2,728 after iteration 1,
1,059 of 2,081 after iteration 2 and 196 of 249 after iteration 3 fall
within x = 30 to 60 um and y = 10 to 40 um, where the position queue's
64 entries and their read multiplexers sit. That area holds 64% of cells
after placement and 75% after the clock tree and repair, whose 64 gated
branches of the queue add about 260 clock buffers there, and peaks at 87.5%
in one 10 um bin. The router leaves its markers where the cells are
densest. Where it spends its time is not logged by region: iterations 0 and
1 took 7.3 and 11.6 hours of processor time, on average 11 to 12 of the 14
threads busy, which points to work spread over the whole tile rather than a
few slow regions.

At these iteration times the tile alone takes 4 hours 12 minutes from RTL
through routing, and the top's two passes took 2 hours 20 minutes in
``top-8``, after the top's 1 hour of earlier stages and before both sign-off
runs. A whole ``make signoff`` therefore does not fit in a six-hour session
as built.
