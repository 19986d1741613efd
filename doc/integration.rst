Integration notes
=================

The forwarder (``bier_fwd``) is one hard block for each packet pipe, so a
router with four pipes places four copies. Each copy takes headers from its
parser on its west edge and sends replicas toward the traffic manager from its
east edge. APB, test, clocks and resets enter on its south edge. The ports,
registers and ordering rules are in the Forwarder interface.

The engine partition inside it is signed off (runs E19 to E21: SIGNOFF PASS,
recorded; E21 has the pin plan of the 11.760 um vertical channel). The top is
not signed off. Its latest run, T35 on E21's views, ends its whole sign-off in
SIGNOFF OPEN: routing (134 shorts and 754 rule
markers, no open net), drc, lvs, slack (setup -62.4 ps
at SS, hold -11.3 ps at FF), clocks and electrical stay open. Release 1.0 is
not made. The hand-off views are built on E21 and T35 (runs/handoff_excerpt.txt).
Most layout figures below are T31's or E19's unless another run is named. T35's
floorplan differs from T31's in the vertical channel and column B's x alone, and
the top's figures may change in later runs.

Outline and placement
---------------------

The engine's outline is the one fixed at RTL freeze. The top's die is
0.024 um narrower than its outline at RTL freeze (266.178 um) since run T35,
which narrowed the vertical channel to 11.760 um and widened the east strip by
0.216 um so that both engine columns stand in one phase of the global router's
grid.

.. list-table::
   :header-rows: 1

   * - Level
     - Die (um)
     - Die area (um2)
     - Core (um, from the die's south-west corner)
   * - forwarder (``bier_fwd``)
     - 266.154 x 618.57
     - 164,636
     - 2.16 to 263.994 by 2.16 to 616.41
   * - engine (``bier_engine``)
     - 102.816 x 135.54
     - 13,936
     - 0.54 to 102.276 by 0.27 to 135.27

Four copies take 0.658 mm2 (derived). The block was built and checked
unrotated. A copy mirrored top to bottom would keep headers west and replicas
east but move the south pins to the north edge, and no run has checked one.
Nothing of the chip can route over the block: it uses M1 to M7 for signals and
M8 and M9 for its own power mesh.

In T35 the engines stand in two columns of four, with an 11.760 um channel
between the columns and 11.34 um between rows (rows repeat every 146.88 um).
Column A (engines 0 to 3 from the south) is unrotated at x = 26.352 um.
Column B (engines 7 to 4 from the south) is at x = 140.928 um, each copy
mirrored top to bottom and 0.036 um higher than its neighbor in column A.
The floorplan chose each column-B orientation by the wirelength of the copy's
pin nets (MX shorter for all four in T35's floorplan, by 7% to 12%).

Pins
----

Signal pins sit at the die edge, 0.4 um long and 0.024 um wide, at a pitch of
0.192 um. The APB pins stand two pitches (0.384 um) apart, under engine 0.
Positions are pin centres in um from the die's south-west corner, as placed in
T31 (flow/top/floorplan.tcl) and written in its hand-off LEF.

.. list-table::
   :header-rows: 1

   * - Edge
     - Layer
     - Pins, in order along the edge
     - Count
     - Position (um)
   * - west
     - M4
     - ``hdr_valid``, ``hdr_ready``, ``hdr_data[0]`` to ``hdr_data[319]``
     - 322
     - y 278.364 to 339.996
   * - east
     - M4
     - ``rep_valid[e]``, ``rep_ready[e]`` and ``rep_data[320e+319:320e]`` of
       each engine ``e``, in a group of its own (table below)
     - 2,576
     - y 34.044 to 609.756
   * - south
     - M5
     - ``scan_in[0]`` to ``scan_in[72]``
     - 73
     - x 30.348 to 44.172
   * - south
     - M5
     - ``pclk``, ``presetn``, ``psel``, ``penable``, ``pwrite``, ``pready``,
       ``pslverr``, ``paddr[11:0]``, ``pwdata[31:0]``, ``prdata[31:0]``
     - 83
     - x 48.348 to 79.836
   * - south
     - M5
     - ``rst_n``, ``clk``, ``scan_en``
     - 3
     - x 135.132 to 135.516
   * - south
     - M5
     - ``scan_out[0]`` to ``scan_out[72]``
     - 73
     - x 226.284 to 240.108

Each east group spans 61.632 um beside the row of its engine. Within a group
the pins follow the engine's own east pin order, not bit order, so that each
wire runs straight from the engine. The east pins stand at x = 265.936 um.

.. list-table::
   :header-rows: 1

   * - Engine
     - East group, y (um)
     - Engine
     - East group, y (um)
   * - 0
     - 107.484 to 169.116
     - 7
     - 34.044 to 95.676
   * - 1
     - 254.364 to 315.996
     - 6
     - 180.924 to 242.556
   * - 2
     - 401.244 to 462.876
     - 5
     - 327.804 to 389.436
   * - 3
     - 548.124 to 609.756
     - 4
     - 474.684 to 536.316

Power
-----

The supply pins (T31) are vertical M9 straps, 1.6 um wide, running from
y = 2.151 to 616.419 um: 13 for VSS at x = 3.36 + 21.6k um (k = 0 to 12) and 12 for VDD at
x = 6.56 + 21.6k um (k = 0 to 11), each given by its left edge. There are no
other supply pins. Feed them from above, VDD bumps over VDD straps and VSS
bumps over VSS straps.

The static drop limit of 3% a rail covers the whole block and is shared
between the levels, because their drops add: 0.5% in each engine and 2.5% in
the top.

.. list-table::
   :header-rows: 1

   * - Figure
     - VDD
     - VSS
     - Run
   * - engine's own drop
     - 0.180%
     - 0.168%
     - sign-off E19
   * - top's own drop
     - 1.86%
     - 1.60%
     - sign-off T31
   * - the two added, an upper bound (derived)
     - 2.04%
     - 1.76%
     - E19 and T31
   * - left of the 3% (derived)
     - 0.96%
     - 1.24%
     - E19 and T31
   * - both levels at the worst engine's pins
     - 1.79% (12.53 mV)
     - 1.76% (12.29 mV)
     - ``make check-ir-split-signoff`` on E10 and T20, not run on E19 and T31

The sum of both levels at each engine's pins was measured only on E10 and T20.
On E19 and T31 the two levels' worst drops are added instead, which is
pessimistic because the top's worst VDD drop lies in the vertical channel
(x = 139.7 um), not at an engine.

The top's figures assume an ideal supply along every M9 strap: its sign-off
configuration names no feed points, so the IR check feeds each net over the
whole of its M9 pin shapes. The drop along the straps between your bumps is
therefore not in these figures and must fit in what is left. To check a bump
plan, give its bump positions as feed points on the M9 straps in the ``[power]``
table of signoff/bier_fwd.toml and rerun the ``ir`` check into an output folder
of your own (``--only ir --out``).

Power on the workload at TT is 236.7 mW for one forwarder with its eight
engines (sign-off T31), so four take about 947 mW (derived). The macro power
in the IR analysis is the specification's estimate (4.0 mW for a 256x128,
2.5 mW for the 256x64, 1.5 mW for the 256x32), not a measurement.

Clocks and resets
-----------------

``clk`` runs at 888 ps in function and BIST and at 5 ns in scan shift.
``pclk`` runs at 10 ns in function and BIST and at 5 ns in scan shift. The two
are asynchronous. The block has no generated, divided or outgoing clock.

The top's port budgets count from the mean arrival of ``clk`` at its port
registers, so you must know that insertion. ``make check-clock-ports`` read it
on the extracted wires, without derates:

.. list-table::
   :header-rows: 1

   * - From the ``clk`` pin to
     - SS (ps)
     - FF (ps)
     - Run
   * - the top's port registers
     - 831.9 to 922.8, mean 897.8
     - 554.2 to 625.4, mean 608.6
     - T31
   * - an engine's port registers, from its own ``clk`` pin
     - 314.5 to 345.5, mean 329.0
     - 165.5 to 189.8, mean 175.6
     - E19

Balance your clock tree so that the registers on your side of the ports see the
edge at the mean, or time the ports with the top's Liberty view, which carries
the insertion in its arcs. Inside the block, every engine of T31 stands early
against the top's port registers, by 11.0 to 65.7 ps at SS and 31.4 to 62.5 ps
at FF, and three engines at SS and six at FF are over the 44.4 ps limit, so
``make check-clock-ports`` fails (T20 with E10 read from -49.8 to +38.9 ps at
SS and from -53.6 to +4.9 ps at FF). The insertion of ``pclk`` is not measured
by that check. T31's sign-off reads the mean arrival of ``pclk`` at its 81 port
registers as 102.5 ps at SS and 57.2 ps at FF.

Both resets are asynchronous at the pins and enter two-flop synchronizers.
Every flip-flop behind them has a synchronous reset, so each clock must run
while its reset is low.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum length
     - Pin to synchronizer
   * - ``rst_n``
     - 8 ``clk`` cycles (7.1 ns)
     - at most 888 ps
   * - ``presetn``
     - 4 ``pclk`` cycles (40 ns)
     - at most 888 ps

At power-on, assert ``presetn`` no later than ``rst_n`` rises. The core refuses
APB accesses until 66 ``clk`` cycles and two or three ``pclk`` cycles after
``rst_n`` rises (Forwarder interface, Resets).

Modes
-----

.. list-table::
   :header-rows: 1

   * - Mode
     - ``clk``
     - ``pclk``
     - ``scan_en``
     - Entered by
   * - ``func``
     - 888 ps
     - 10 ns
     - low
     - resets released, tables written, ``CTRL.ENABLE`` set
   * - ``mbist``
     - 888 ps
     - 10 ns
     - low
     - a write of ``BIST_CTRL.START``; left when March ends or on
       ``BIST_CTRL.ABORT``
   * - ``shift``
     - 5 ns
     - 5 ns
     - high to shift, low to capture
     - the test program; ``scan_en`` also opens every clock gate

``scan_en`` is low in ``func`` and ``mbist``. In ``shift``, change it at most
2,000 ps after a rising edge of ``clk`` and ``pclk``, both at 5 ns, and capture
at that period too. It reaches all 56,722 scan enables and clock gates from
144.6 ps (FF) to 1,883.9 ps (SS) after the port (run T35 with E21, flat
timing), so the 3,000 ps left before the next edge hold 834.3 ps of setup
slack. Its hold at FF reads -2.6 ps in that run, which is still open. A scan test leaves the tables unknown.

Constraints
-----------

Each level has one SDC file for each mode (constraints/bier_fwd_func.sdc,
constraints/bier_engine_func.sdc and so on), and the hand-off views carry
copies. The top's ports are timed as in Port budgets below. Beyond those, the
top's constraints hold these exceptions, each with its reason above it in the
file:

.. list-table::
   :header-rows: 1

   * - Exception
     - Modes
     - Reason
   * - ``scan_en`` held at 0 by case analysis
     - ``func``, ``mbist``
     - ``scan_en`` stays low in these modes. ``shift`` leaves it free and
       times its fan-out.
   * - ``set_max_delay 888`` from ``rst_n`` and from ``presetn``, no hold
       check
     - every mode
     - Both pins are asynchronous and feed only their two-flop
       synchronizers.
   * - ``set_max_delay 888`` from ``pclk`` to ``clk`` and back, no hold check
       between the clocks
     - every mode
     - The four-phase APB handshake holds address and data for two core
       cycles after the request is seen.
   * - ``set_false_path -setup`` through ``u_engine_*/scan_out*`` and
       through ``u_engine_*/scan_in*``
     - ``func``, ``mbist``
     - With ``scan_en`` low no flop takes its scan input, and each engine
       launches ``scan_out`` from a lockup latch on the falling edge.

The last exception is in the section "Engines' chain pins at rest" of the
top's ``func`` and ``mbist`` files. It holds off at the top what the engine's
own constraints already hold off at its boundary (setup from its ``scan_in``
ports and to its ``scan_out`` ports in ``func`` and ``mbist``). The ``shift``
mode times these paths, and hold through the chain pins stays checked in every
mode.

The exception rests on ``make check-scan-hold-off``
(scripts/check_scan_hold_off.py), which passed on the final netlists of E21
and T35. It found that the 576 engine ``scan_out`` pins in the top reach only
engine ``scan_in`` pins (504) and scan flop SI pins (72), through buffers
alone, that the engine's 72 ``scan_in`` ports reach only scan flop SI pins, and
that every SE pin (9,124 in the top, 5,869 in the engine) and the eight
engines' ``scan_en`` pins follow ``scan_en`` through buffers and inverters
alone. It also checks that both levels' ``func`` and ``mbist`` files hold
``scan_en`` at 0. Each of the ten planted faults of
``make check-scan-hold-off-fault``, which is part of ``make ci``, failed.

Port budgets
------------

The top's ports take these budgets in every mode, counted from the mean clock
arrival at the top's port registers. Every input is driven by a
``BUFx4_ASAP7_75t_R``, and every output drives 4 fF.

.. list-table::
   :header-rows: 1

   * - Ports
     - Outside the block, latest (ps)
     - Earliest (ps)
     - Source
   * - ``hdr_valid``, ``hdr_data``, ``rep_ready`` in
     - 356
     - 0
     - specification
   * - ``hdr_ready``, ``rep_valid``, ``rep_data`` out
     - 444
     - 0
     - specification
   * - APB in and out
     - 4,500
     - 0
     - specification
   * - ``scan_in[71:0]`` in, ``scan_out[71:0]`` out, in ``func`` and ``mbist``
     - 356 in, 444 out
     - 0
     - project
   * - ``scan_in[72]``, ``scan_out[72]`` (``pclk``), in ``func`` and ``mbist``
     - 4,500
     - 0
     - project
   * - every scan port, in ``shift``
     - 2,000
     - 0
     - project
   * - ``rst_n``, ``presetn``
     - 888 from the pin to its synchronizer
     - no hold check
     - project

T31 does not meet all of them yet. Flat timing of T31 with E19 reads -85.9 ps
of setup at SS from ``rep_ready[3]`` into east port 3's read select registers,
and -18.3 ps of hold at FF from the header inputs (``hdr_data``) into the
hash's input registers (T20 with E10: -194.9 ps of setup from ``rep_ready[0]``
and -44.2 ps of hold).

The engine's own port budgets are derived from the placed top: each latest
arrival lies midway between the top's share on run T18's placement and the
limit that run E7's views met (the plan, Timing budgets). E19 signs off on
them. The latest read-back is on T29's placement with E19's views
(``make port-budgets``, runs/bier_fwd_port_budgets_t29.txt). Two ports are
out there: ``rep_valid`` is 60.7 ps over its 535 ps into engine 3, and
``rep_ready`` reaches engine 6 at 56.5 ps at FF, 53.5 ps before its earliest
arrival of 110 ps. The header inputs are met, with 10.5 ps to spare into
engine 4. T31's placement, which moves the south strip's cells out of the
header repeater's box, has not been read back.

.. list-table::
   :header-rows: 1

   * - Engine inputs
     - Latest (ps)
     - Earliest (ps)
   * - ``hdr_data``
     - 620
     - 40
   * - ``hdr_hash``
     - 595
     - 55
   * - ``hdr_valid``
     - 585
     - 45
   * - ``rst_n``
     - 595
     - 40
   * - ``rep_ready``
     - 405
     - 110
   * - ``tbl_data``, ``tbl_valid``
     - 435
     - 25 and 30
   * - ``tbl_index``, ``tbl_select``
     - 440, 455
     - 25
   * - ``bist_addr``, ``bist_compare``
     - 445
     - 25 and 30
   * - ``bist_enable``
     - 435
     - 25
   * - ``bist_background``, ``bist_flush``, ``bist_write``
     - 430
     - 25
   * - ``scan_en``, in ``shift``
     - 1,400
     - 0
   * - ``scan_in``, in ``func`` and ``mbist``
     - 910
     - 10

.. list-table::
   :header-rows: 1

   * - Engine outputs
     - The top's share after the port (ps)
   * - ``hdr_credit``
     - 605
   * - ``rep_data``, ``rep_valid``
     - 450, 535
   * - ``bist_fail``
     - 670
   * - ``stat_drop``, ``stat_idle``, ``stat_miss``
     - 580, 715, 615
   * - ``scan_out``
     - 431

Timing views and corners
------------------------

Setup is signed off at SS and hold at FF, in each of the three modes, with
27 ps of setup and 8 ps of hold uncertainty and 5% OCV on cells and nets.

.. list-table::
   :header-rows: 1

   * - Corner
     - Supply, temperature
     - Use
   * - SS
     - 0.63 V, 100 C
     - setup, at the level and flat
   * - FF
     - 0.77 V, 0 C
     - hold, at the level and flat
   * - TT
     - 0.7 V, 25 C
     - power and static IR drop

The three SRAM macros (``fakeram_256x64``, ``fakeram_256x128``,
``fakeram7_256x32``) have a typical Liberty view only. It is used at every
corner with a 10% derate in place of the cells' 5%, so every figure on a path
through a macro is an estimate.

Hand-off views
--------------

``make handoff`` builds these views for each level from a clean checkout, and
``make handoff-fault`` shows that its check stops on a missing or empty view.
The current views were built on E19 and T31. None is committed.

.. list-table::
   :header-rows: 1

   * - View
     - Engine
     - Top
     - What is an estimate or open
   * - GDS
     - routed engine
     - routed top with the engine's GDS in each copy
     - The kit has no layout of the SRAMs, so their cells are empty. The
       top's GDS carries T31's routing violations (153 shorts and 711 rule
       markers at sign-off) and its LVS findings (73 shorts, 5,088 n-wells
       that reach no tap).
   * - netlist
     - final Verilog, and a physical netlist with fill, taps and supplies
     - the same, the engine as a black box
     -
   * - LEF abstract
     - pins, M6 supply pins, M1 to M5 blocked, M6 blocked except the 14
       corridors, M7 open (Engine abstract)
     - pins and M9 supply pins, M1 to M9 blocked
     -
   * - Liberty at SS, TT and FF
     - from the routed engine and its extraction
     - from the routed top, its extraction and the engine's views
     - SRAMs typical only at every corner. The top's views rest on an
       unclean layout.
   * - SPEF at SS, TT and FF
     - the engine alone
     - the top alone, over the engine's abstract
     - Neither level's extraction sees the other's shapes.
   * - SDC
     - ``func``, ``shift``, ``mbist`` (constraints/bier_engine_*.sdc)
     - ``func``, ``shift``, ``mbist`` (constraints/bier_fwd_*.sdc)
     -
   * - port budgets
     - constraints/bier_engine_ports.sdc, and the table of each port from
       ``make port-budgets``
     - in the top's SDC (Port budgets above)
     - derived from T18 and E7
   * - flat timing
     -
     - ``make check-flat-timing``: every mode, setup at SS and hold at FF,
       both levels' netlists and parasitics
     - optimistic by the coupling between the levels

Flat timing of T31 with E19 reads -85.9 ps of setup at SS in ``func`` and
``mbist`` and -18.3 ps of hold at FF, and in ``shift`` -12.4 ps of hold
(``rep_ready[6]`` into east port 6) with setup met (+257.6 ps). T20 with E10
read -194.9 ps, -44.2 ps and -31.2 ps. It joins each level's own extraction,
so it misses the coupling between a top wire over an engine and the engine's
own shapes (the plan, Block-level method). ``make check-coupling`` measured
that coupling on one engine database written before E19, with every corridor
track filled (runs/coupling_allowance.txt). It adds up to 12.5 ps to a replica
bit on a corridor's edge track and up to 21.8 ps to a net that crosses an
engine on M7. Flat timing does not add it yet, and it was not measured on
E19.

Engine abstract
---------------

The top routes over an engine on M7 anywhere and on M6 only in the 14
corridors that the engine keeps free for it. Everything else is blocked. A
corridor is one whole gap between two neighbouring M6 supply straps, across
the engine's full width. The straps are
0.288 um wide and alternate VSS and VDD every 2.7 um, the first (VSS) at
y = 0.126 um, so 51 straps leave 50 gaps of 2.412 um, each with 35 M6 tracks.
The corridors are gaps 4, 6, ..., 16 and 33, 35, ..., 45
(flow/engine/corridors.tcl):

.. list-table::
   :header-rows: 1

   * - Gap
     - y (um)
     - Gap
     - y (um)
   * - 4
     - 11.214 to 13.626
     - 33
     - 89.514 to 91.926
   * - 6
     - 16.614 to 19.026
     - 35
     - 94.914 to 97.326
   * - 8
     - 22.014 to 24.426
     - 37
     - 100.314 to 102.726
   * - 10
     - 27.414 to 29.826
     - 39
     - 105.714 to 108.126
   * - 12
     - 32.814 to 35.226
     - 41
     - 111.114 to 113.526
   * - 14
     - 38.214 to 40.626
     - 43
     - 116.514 to 118.926
   * - 16
     - 43.614 to 46.026
     - 45
     - 121.914 to 124.326

Gap ``k`` mirrors onto gap ``49 - k``, so the set is symmetric about the
engine's middle and a copy mirrored top to bottom has the same corridors. The
fourteen give 490 tracks, 28% of the engine's M6, and stay out of 48 to 84 um,
where the BitString crosses the macro columns, and out of its mirror image
(gaps 17 to 32 carry none). The engine's routing stages put an M6 blockage over
each corridor. E19's abstract blocks M1 to M5 over the whole engine and M6
everywhere but the corridors, and leaves M7 open, since the engine routes no
signal above M6. ``make engine-views`` stops if the routed engine's M6
blockages are not the corridors or if any of its M6 shapes enters one.

The engine's signal pins are on M4 on the west (331) and east (322) edges and
on M5 on the south (228) and north (79) edges.

Software
--------

After a core reset the tables keep their contents, but ``VARIANTS``, the
counters and the BIST states are cleared and forwarding is off. After
power-on or a scan test the tables hold unknown data. To start forwarding:

#. Read ``ID`` (0x42465201) until the access ends with OKAY, which shows that
   the core has left reset and its settle window.
#. Run BIST first if you want it, because BIST destroys the tables.
#. Write every table word that your sets and variants use. For each word,
   write ``TBL_DATA0`` to ``TBL_DATA3`` (only ``TBL_DATA0`` and ``TBL_DATA1``
   for a map word, only ``TBL_DATA0`` for a port word) and then ``TBL_WRITE``
   with the table and the index.
#. Write ``VARIANTS``.
#. Set ``CTRL.ENABLE``.

An APB access takes six ``pclk`` cycles at the rated clocks, setup phase
included, and seven when it is taken at edge ``u + 2`` after an APB reset
(Forwarder interface, Resets). Writing all four tables in full takes 3,840 accesses, about 0.23 ms
(derived).

To run BIST, write ``BIST_CTRL.START``. ``STATUS.BIST_WAIT`` is high while the
forwarder drains, ``STATUS.BIST_RUN`` while March runs, and
``STATUS.BIST_DONE`` once it has ended. Then read ``BIST_MACRO[m]`` for the
state and the first failing address of each macro, and ``BIST_CYCLES``.
Rewrite the tables and set ``CTRL.ENABLE`` again. If a ``rep_ready`` stays
low, the wait does not end, and ``BIST_CTRL.ABORT`` is the way out. Rewrite the
tables after an abort too, because it may have come after March began.

BIST and scan map
-----------------

The BIST controller in the top tests all 32 macros at once, in 5,129 cycles
(bench ``+test=mbist``, and ``make check-bist-netlist`` on the final netlists
of E19 and T31, where a fault planted in macro 25 reads back at address 142).
The BIST and scan map, written from those netlists, gives every macro and
chain by instance. Macro ``m = 4e + k`` is macro ``k`` of engine ``e``
(instance ``u_engine_e``), and its result is ``BIST_MACRO[m]`` at offset
``0x100 + 4m``.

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
``scan_out[k]``. Chain 72 holds the ``pclk`` flip-flops of the top. On the
final netlists of E19 and T31 (``make check-scan-shift``), each engine segment
holds 81 or 82 flip-flops and each top segment 125 or 126, up to 782 a chain,
and chain 72 holds 90. Every chain shifts.

Known limits
------------

* One flow is served at one replica every three cycles. The full rate of one
  replica a cycle for each engine needs at least three flows on that engine.
* A header for an engine with no free header queue entry holds back the
  headers for every engine behind it, so a ``rep_ready`` held low on one east
  port stops the west port once a header for that engine reaches dispatch.
* Replicas of different flows on one east port may interleave.
* A core reset drops every header and replica inside the forwarder without
  counting them.
* A table word rewritten during traffic may give a mixed lookup for a header
  in flight. Stop the traffic of that set first, or write an unused variant and
  then raise the set's variant count.
* A core reset that acts after the core has answered an APB access, but before
  the ``pclk`` edge that raises ``pready``, ends the access with ``pslverr``
  although a write that the core took has taken effect. A read that ends this
  way shows a word on ``prdata`` that is not valid (Forwarder interface, Where
  requests meet).
* The SRAMs have an abstract LEF, no layout and a typical-only Liberty view, so
  timing, power and IR figures that include them are estimates.
