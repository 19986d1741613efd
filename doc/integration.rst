Integration notes
=================

The forwarder (``bier_fwd``) is one hard block of about 256 x 600 um (planned)
for each packet pipe, so a router with four pipes holds four copies. It takes
headers from the parser on its west edge and sends replicas toward the traffic
manager from its east edge. APB, test, clocks and resets enter on the south
edge. The ports and registers are specified in the Forwarder interface.

What the block needs
--------------------

.. list-table::
   :header-rows: 1

   * - Input
     - Requirement
   * - ``clk``
     - 1.125 GHz (888 ps) in function and BIST, 200 MHz in scan shift
   * - ``pclk``
     - 100 MHz, asynchronous to ``clk``, 200 MHz in scan shift
   * - ``rst_n``
     - active low, asynchronous at the pin, low for at least 8 ``clk``
       cycles
   * - ``presetn``
     - active low, asynchronous at the pin, low for at least 4 ``pclk``
       cycles
   * - ``scan_en``
     - low in function and BIST
   * - supply
     - VDD and VSS from bumps over the block, on M9

The static drop of 3% a rail is spent inside the block, 2.5% in the top and
0.5% in each engine. The IR analysis feeds each net at points on the M9 straps
under the bumps, so its figure holds only for the bump positions it used. Give
the block's analysis your chip's bump plan. The block routes signals up to M7
and keeps M8 and M9 for its own power mesh.

.. list-table::
   :header-rows: 1

   * - Edge
     - Pins
     - Count
   * - west
     - ``hdr_valid``, ``hdr_ready``, ``hdr_data[319:0]``
     - 322
   * - east
     - ``rep_valid[7:0]``, ``rep_ready[7:0]``, ``rep_data[2559:0]``
     - 2,576
   * - south
     - ``clk``, ``rst_n``, APB (``pclk``, ``presetn``, ``paddr``, ``psel``,
       ``penable``, ``pwrite``, ``pwdata``, ``prdata``, ``pready``,
       ``pslverr``), ``scan_en``, ``scan_in[72:0]``, ``scan_out[72:0]``
     - 216

Every output comes from a flip-flop. Headers and ``rep_ready`` must be valid
at the block within 356 ps of the clock edge, and replicas and ``hdr_ready``
are valid at least 444 ps before the next edge. APB has 4.5 ns each way. The east pins are
grouped by engine at the height where each engine's replicas reach the east
strip, not in bit order.

Hand-off views
--------------

Each level (the engine and the top) is handed off as the views below. Every
view is built by make from a clean checkout, and none is committed.

.. list-table::
   :header-rows: 1

   * - View
     - Use
   * - GDS
     - the layout, for the chip's assembly and decks
   * - LEF
     - abstract with pins and obstructions, for the chip's floorplan and route
   * - Liberty
     - timing views at SS and FF, for the chip's timing
   * - netlist
     - final Verilog, for the chip's netlist and gate simulation
   * - SPEF
     - parasitics of the final layout, for flat timing
   * - SDC
     - constraints for ``func``, ``shift`` and ``mbist``

Software
--------

After a core reset the tables keep their contents, but ``VARIANTS``, the
counters and the BIST states are cleared and forwarding is off. After
power-on the tables hold unknown data. To start forwarding:

#. Read ``ID`` (0x42465201) to check that the core is out of reset.
#. Run BIST first if you want it, because BIST destroys the tables.
#. Write every table word that your sets and variants use. For each word,
   write ``TBL_DATA0`` to ``TBL_DATA3`` (only ``TBL_DATA0`` and ``TBL_DATA1``
   for a map word, only ``TBL_DATA0`` for a port word) and then ``TBL_WRITE``
   with the table and the index.
#. Write ``VARIANTS``.
#. Set ``CTRL.ENABLE``.

An APB access takes about 8 ``pclk`` cycles. Writing all four tables in full
takes 3,840 accesses, about 0.31 ms (derived).

To run BIST, write ``BIST_CTRL.START``. ``STATUS.BIST_WAIT`` is high while the
forwarder drains, ``STATUS.BIST_RUN`` while March runs, and
``STATUS.BIST_DONE`` once it has ended. Then read ``BIST_MACRO[m]`` for the
state and the first failing address of each macro, and ``BIST_CYCLES``. Rewrite
the tables and set ``CTRL.ENABLE`` again. If a ``rep_ready`` stays low, the wait
does not end, and ``BIST_CTRL.ABORT`` is the way out. Rewrite the tables after
an abort too, because it may have come after March began.

BIST and scan map
-----------------

The BIST controller in the top tests all 32 macros at once. Macro ``m = 4e +
k`` is macro ``k`` of engine ``e`` (instance ``u_engine_e``), and its result is
``BIST_MACRO[m]`` at offset ``0x100 + 4m``.

.. list-table::
   :header-rows: 1

   * - ``k``
     - Macro
     - Instance in the engine
     - Contents
   * - 0
     - ``fakeram_256x64``
     - ``u_map/u_macro``
     - map
   * - 1
     - ``fakeram_256x128``
     - ``u_mask_low/u_macro``
     - mask bits 127:0
   * - 2
     - ``fakeram_256x128``
     - ``u_mask_high/u_macro``
     - mask bits 255:128
   * - 3
     - ``fakeram7_256x32``
     - ``u_port/u_macro``
     - port and label

Chain ``k`` (0 to 71) runs on ``clk`` from ``scan_in[k]`` through segment
``k`` of ``u_engine_0`` to ``u_engine_7`` in turn, each segment ending on a
lockup latch, and then through a segment of top flip-flops to
``scan_out[k]``. Chain 72 holds the ``pclk`` flip-flops of the top. The planned
lengths are about 82 flip-flops in each engine segment and about 103 in each
top segment, about 760 in all, and about 90 in chain 72. The lengths of the
stitched chains are to be measured by the scan shift simulation.

Known limits
------------

* One flow is served at one replica every three cycles. The full rate of one
  replica a cycle for each engine needs at least three flows on that engine.
* Replicas of different flows on one east port may interleave.
* A core reset drops every header and replica inside the forwarder without
  counting them.
* A table word rewritten during traffic may give a mixed lookup for a header
  in flight. Stop the traffic of that set first, or write an unused variant and
  then raise the set's variant count.
* A core reset of less than 3 ``pclk`` cycles may not be seen on the APB side,
  and an access in flight then completes after the reset. A ``TBL_WRITE``
  completed that way broadcasts the staged word as the reset left it (zero).
  After a short core reset, rewrite the staging registers and repeat the table
  write that was in flight.
* The fakeram macros have an abstract LEF and a typical-only Liberty view, so
  timing, power and IR figures that include them are estimates.
