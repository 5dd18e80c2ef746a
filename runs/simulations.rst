Scan, four-state and latency simulations
========================================

Three own simulations stand beside the sign-off: a scan shift through every
chain at both levels (``make sim-scan``), a four-state reset simulation in
Icarus (``make sim-fourstate``) and a latency bench (``make
check-latency``). Each was run on the design as it stood after the top's
placement on the tile's own views, and once on a bad input.

Results
-------

.. list-table::
   :header-rows: 1

   * - simulation
     - input
     - result
     - time
   * - ``sim-scan-tile``
     - netlist written from the tile's ``3_place.odb``
     - 8 chains of 1,413 or 1,414 flops, each shifts at its traced length
       and polarity
     - 227 s build, 1 s run
   * - ``sim-scan-top``
     - netlist written from the top's ``3_place.odb``, with the tile's
       stitched netlist in each of the 8 tiles
     - chains 0 to 7 of 13,759 or 13,760 flops with 2 lockup latches each,
       chain 8 of 85 ``pclk`` flops; 110,162 scan flops in all, none off a
       chain
     - 458 s build, 180 to 220 s run
   * - ``sim-fourstate``
     - RTL of ``eis_top`` and ``eis_tile`` in Icarus, both resets at their
       minimum lengths, 400 cycles after reset
     - every control output is 0 or 1 in every cycle
     - 40 s build, 45 s run
   * - ``check-latency``
     - RTL, the ``basic`` case
     - ``FIGURE cache_read_cycles_max 7`` (4,541 uncontended reads of
       9,828, every one exactly 7), ``FIGURE through_bus_cycles 2`` (3,367
       words)
     - 90 s build, 6 s run

The scan simulation first traces each chain in OpenROAD from ``scan_in`` to
``scan_out`` through buffers, inverters, lockup latches and the tiles, and
fails if a scan flop lies on no chain. A Verilator bench then holds
``scan_en`` at 1, shifts a pseudo-random pattern through every chain and
requires the traced length and polarity at ``scan_out``. Cell models are
made from the kit's Liberty, with an own model of the clock gate.

The four-state simulation runs the RTL, not a gate netlist. Icarus cannot
elaborate the array parameters of ``eis_coord_pipe``, so that module enters
as Yosys's elaborated, unmapped Verilog of its own RTL, which is more
pessimistic about unknowns than the RTL. ``-DSYNTHESIS`` leaves out the
concurrent assertions, which Icarus cannot parse. Payload outputs are held
to 0 or 1 only while their valid is high: ``axi_arid``, ``axi_araddr``,
``axi_awaddr``, ``axi_wdata`` and ``axi_wstrb`` are registers without reset
and stay unknown until the first transfer, and ``enc_data`` is unknown for
22 cycles before the first through-bus word. The run prints these as notes.
A gate-level run with eight tile netlists was tried and took 23.6 minutes to
compile, so it is not part of the check.

A read is uncontended when, in the cycle that it sits in the cache port's
request register, the port's read queue is empty, no fill beat takes the
banks and no clear is pending. The latency counts from the tile's
``rd_valid`` register to ``u_filter.fi_valid_q``.

Failures on bad inputs
----------------------

.. list-table::
   :header-rows: 1

   * - simulation
     - bad input
     - output
   * - scan, simulation
     - the tile's netlist with ``SE`` of one clock gate in ``u_admit`` tied
       to 0
     - ``scan: FAIL: chain 2 passes no pattern of any length up to 1478``,
       then ``scan: FAIL: 3 of 8 chains``
   * - scan, trace
     - one flop's ``SI`` tied to 0
     - ``chains: ERROR: chain 0 is broken``, ``167 scan flops are on no
       chain``
   * - latency
     - ``+read_limit=6``
     - ``latency: FAIL: an uncontended cache read took 7 cycles, more than 6``
   * - latency
     - ``+bus_cycles=3``
     - ``latency: FAIL: through-bus latency 2 to 2 cycles ... exactly 3
       required``
   * - four-state
     - ``-DFOURSTATE_INJECT_X``
     - ``fourstate: FAIL: irq is unknown (0xX) in cycle 100 after reset``

Final netlists
--------------

``make sim-scan-tile SCAN_TILE_NETLIST=build/eis_tile/6_final.v`` passed on
the final tile of run ``tile-5``: 8 chains of 1,413 or 1,414 flops, 1,734
shift cycles, every chain as traced. The clock tree stage restitches the
chains by clock leaf, so the final chains differ from the placed ones. The
same netlist is functionally wrong outside scan (see the record of run
``tile-5``), which a shift test does not see.

The same command passed on the final tile of run ``tile-6``, rebuilt with
the fixed restitching: 8 chains of 1,413 or 1,414 flops, every chain as
traced. That netlist also passes gate simulation in the sign-off.

The final netlists of runs ``tile-7`` and ``top-7`` were copied out of the
build and shifted with ``make sim-scan`` on those copies
(``SCAN_TILE_NETLIST`` and ``SCAN_TOP_NETLIST``), so that make did not take
the top's netlist as a target of its own stages. Both levels pass. The tile has 8 chains of 1,413
or 1,414 flops. The top has 8 chains of 13,755 flops through the tiles and
its ``pclk`` chain of 84 flops, every chain as traced, in 14,075 shift
cycles. Building the top took about 8 minutes and the shift 155 s.

``make sim-scan SCAN_TILE_NETLIST=build/eis_tile/6_final.v
SCAN_TOP_NETLIST=build/eis_top/6_final.v`` passed on the final netlists of
runs ``tile-7`` and ``top-8``, read in place: the stamps of both levels'
stages now match the committed files, so make rebuilt nothing. The tile has
8 chains of 1,413 or 1,414 flops; the top has 8 chains of 13,755 flops
through the tiles and its ``pclk`` chain of 84, all 110,124 scan flops,
every chain as traced, in 14,075 shift cycles (113 s of simulation).
