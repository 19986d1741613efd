Top placement: buffers across the engines
==========================================

These runs placed the top (``make top-place``) with the engine's abstract and
Liberty views from its placed database, copied before each run so that the
engine flow could not change them underneath. Timing is at SS for setup and FF
for hold, with ideal clocks, 5% OCV and 27 ps of setup uncertainty. The engine
views come from a placed engine without a clock tree, so every figure on a path
into or out of an engine is an estimate.

Scan outputs
------------

The first run, on a scratch engine abstract, stitched each top segment in
order round the ring of strips. A segment then ended wherever its part of the
ring lay, up to 600 um from its ``scan_out`` pin, and the func mode times that
last flop to the pin at 444 ps::

   0* | ... | -744.007 | -28386.4 | -25006.4 | 437 | scan_out[63]

Each segment now ends on one of the clk flops nearest the ``scan_out`` pins,
taken in the pins' order. The long link into that flop is a shift path, which
only the shift mode times at 5 ns.

Legalization across the engines
-------------------------------

With the engine's real views, repair met timing at the global placement
(+11.2 ps with its 10 ps margin), and legalization then lost it. Repair puts its
buffers on each net's Steiner tree, and the trees of the ``tbl_`` and ``bist_``
broadcast run over the engines and up the vertical channel, where the channels
had no rows at first. The legalizer moved such buffers up to 111 um, into
other strips, so that one chain ran from the south strip to the east strip, the
west strip and the north strip before it reached ``u_engine_3``::

   place14416 BUFx10_ASAP7_75t_L at 245.0 174.7   (east strip)
   place14415 BUFx6f_ASAP7_75t_L at 24.5 352.1    (west strip)
   place14414 BUFx2_ASAP7_75t_L  at 122.8 604.8   (north strip)
   -768.3   slack (VIOLATED)   tbl_data[2] to u_engine_3/tbl_data[2]

An incremental global placement between repair and legalization did not help,
since the nearest free row of a buffer in the vertical channel was still a
strip. The channels now keep their rows under soft blockages: the placer keeps
its logic out, and repair buffers may be legalized there. The RTL then repeated
the table and BIST broadcast in a register beside each engine. The last two
changes to the flow free ``scan_en`` while repair runs, since repair leaves a
net under case analysis unbuffered (1.5 us of slew at its 7,400 pins), and
add a third round of repair and legalization.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Largest move (um)
     - WNS (ps)
     - TNS (ps)
     - Worst path
   * - P2
     - channels without rows
     - 111
     - -768.3
     - -93,657
     - ``tbl_data[2]`` to ``u_engine_3``
   * - P3
     - incremental global placement before legalization
     - 111
     - -522.7
     - -53,555
     - ``tbl_data[3]`` to ``u_engine_3``
   * - P4
     - rows in the channels, under soft blockages
     - 52.9
     - -34.0
     - -60.4
     - ``tbl_data[66]`` to ``u_engine_3``
   * - P5
     - broadcast registers beside each engine, ``scan_en`` repaired, third round
     - 53.1
     - -44.4
     - -82.8
     - ``core_rst_n`` to ``u_rep_counter.events_q[4]``
   * - P6
     - pins moved 0.2 um into the die
     - 53.0
     - +14.4
     - 0
     - ``g_east[0].u_east_port.engine_ready`` to ``rep_data[171]``

P5 and P6 have the same netlist. The counter path of P5 runs from the core
reset register through 14 buffers and the AND of ``rep_valid[4]``,
``rep_ready[4]`` and the reset to the counter's pulse register, which the
placer left between the east strip and the adder in the south strip. In P6 the
same path has +23.1 ps. The worst path of P6 is the east port's select of its
spare entry, which fans out to 320 multiplexers of the port register
(``runs/bier_fwd_place_worst_path.txt``). P6 has 27,767 cells (8,503 scan
flops), 5,003 um2 of cells and 29 SLVT cells (0.1%). Hold at FF is -9.6 ps with
ideal clocks, which the clock tree stage repairs.

Global route
------------

The global route of P6, stopped after ten rounds of rip-up, leaves 70,864 of
overflow, 80% of it on M2 and M4 (``runs/bier_fwd_route_congestion.txt``).
Most of it lies over the engines at zero capacity, where the router ran
horizontal wires through the engines' blockages rather than round them, and
4,332 lies in the vertical channel, most at its south end (20 to 60 um) and
beside the top row (440 um and 560 to 600 um). A run left to its 50 rounds
took several minutes a round and had not ended after 22, so it was stopped.
Setup with global-route parasitics reads -406.2 ps, which the detours of the
overflowing nets make meaningless. The count of the floorplan
(``runs/bier_fwd_channel_tracks.txt``) puts at most 494 wires at any height of
the vertical channel, against 770 tracks, or about 578 after the router's 25% layer
adjustment. It leaves out wires that pass through the channel without a pin on
its faces, the repair buffers, the broadcast registers beside the engines and
the M7 straps that cross the channel.

What was not checked
--------------------

The flow's placement timing covers the func mode only; shift and mbist were
read only by ``sta`` on the synthesized netlist. Eight slew violations remain at
the buffers that drive the engines' ``scan_en`` pins, because the engine's
Liberty view gives that pin 6,983 fF: the engine's own ``scan_en`` net was not
buffered when the view was written.
