Forwarder plan
==============

The forwarder (``bier_fwd``) takes one BIER header a cycle from the packet
parser and sends one replica for each target neighbor to the traffic manager.
Eight copies of one hardened partition, the engine (``bier_engine``, instances
``u_engine_0`` to ``u_engine_7``), do the lookups, and a shared top hashes,
dispatches, collects the replicas and holds APB, BIST and the counters. Both
levels are built in ASAP7 for 1.125 GHz (888 ps) at SS, 0.63 V, 100 C.

The requirements are those of the Worksop-BFR block implementation
specification. The ports, registers and ordering rules are in the Forwarder
interface and are not repeated here. Every figure on this page is either planned
or derived from the plan, and is marked so. Measured figures go into runs/ and
name the run that gave them. Figures that depend on the fakeram macros rest on
their abstract LEF and on a Liberty view at the typical corner only, so they are
estimates.

Function
--------

A header is taken into the top's two-entry west skid buffer, so ``hdr_ready``
comes from a flip-flop. The hash stage computes the CRC-16 of the entropy, and
the dispatch stage puts the header and ``hash[7:0]`` on one bus shared by all
engines, with a valid for the engine that ``hash[15:13]`` names. The top holds
a credit count for each engine, starting at the header queue depth, and sends a
header only when the count is above zero. Each ``hdr_credit`` pulse returns one
credit. All headers of one flow go to one engine, so flow order needs no
coordination between engines.

In the engine, the input register checks the set and the BitString, drops bad
headers with a credit and a ``stat_drop`` pulse, picks the variant and computes
find-first of the BitString. A header therefore enters the header queue with its
first bit position known. Three loop contexts take headers from the queue and
run the mask-and-clear loop on the four memories. Replicas wait in the replica
queue until the top's east skid buffer takes them.

Memories
~~~~~~~~

Every memory is a single-port fakeram macro of 256 words, so one BIST address
counter serves all 32 macros. The sizes are those of the kit's LEF files.

.. list-table::
   :header-rows: 1

   * - Memory
     - Macro
     - Size (um)
     - Address
     - Word
   * - map
     - ``fakeram_256x64``
     - 16.72 x 42.0
     - bit position ``b``
     - neighbor of each of the 16 tables, nibble ``t = 4*set + variant``
   * - mask low, mask high
     - ``fakeram_256x128``, two
     - 16.72 x 84.0 each
     - ``64*set + 16*variant + neighbor``
     - mask bits 127:0 and 255:128
   * - port
     - ``fakeram7_256x32``
     - 8.36 x 42.0
     - as the masks
     - egress port in 31:20, label in 19:0

Mask-and-clear loop
~~~~~~~~~~~~~~~~~~~

A context holds one header: the bits still to serve, set, variant, entropy,
handle and the next bit position. One iteration takes three cycles, and the
three contexts are offset by one cycle each, so every memory is read in every
cycle and the engine can emit one replica a cycle.

.. list-table::
   :header-rows: 1

   * - Cycle
     - Work
   * - M
     - The map is read at ``b``. Its output selects nibble ``t``, which forms
       the mask and port addresses in the same cycle.
   * - K
     - Both mask halves and the port table are read. The replica is formed and
       written into the replica queue, and the cleared bits are registered.
   * - F
     - Find-first on the cleared bits gives the next ``b``. When no bit is
       left, the context takes a waiting header, whose position is already
       known, so a new header costs no cycle.

If the neighbor's mask holds bit ``b``, the replica carries ``bits & mask`` and
the context keeps ``bits & ~mask``. If it does not, no replica is sent, only bit
``b`` is cleared and ``stat_miss`` pulses. A header therefore ends after at most
one iteration for each of its bits. Its replicas leave in increasing order of
``b``.

A context takes the oldest waiting header whose entropy matches no context and
no older waiting header. Headers of one flow thus leave in order, and a long
flow holds at most one context while the other two serve other flows. One flow
alone is served at one replica every three cycles.

Replica reservation and fairness
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

An iteration starts at F only when a replica queue entry is free, and the entry
is reserved for it from then on. The loop therefore never stalls between M and
K. When the queue is full, a context is refused at F and tries again at its next
F, three cycles later. A pop frees its entry for a reservation in the same
cycle.

When ``rep_ready`` is periodic, every pop can fall in the F cycle of the same
context, and the other two would wait without limit. The freed entry is
therefore held for the context that has been refused longest, and another
context can take it only when none is waiting. With ``rep_ready`` high one
cycle in ``N``, a refused context waits for at most two earlier contexts, so it
starts within three pops and one rotation, at most ``3N + 3`` cycles (derived).

Table writes
~~~~~~~~~~~~

APB writes are staged in ``TBL_DATA0`` to ``TBL_DATA3`` and broadcast on the
``tbl_`` bus to all engines in one cycle. An engine takes a write by starting no
iteration at one F, which frees the following M slot. A map write uses that M
cycle, and a mask or port write the next cycle, when that slot has no context in
K. A write is applied within four cycles of reaching the engine port. Variant
count writes go to a register in the engine and apply to headers that enter
after them.

Forwarding enable and BIST
~~~~~~~~~~~~~~~~~~~~~~~~~~

``CTRL.ENABLE`` gates ``hdr_ready``. A core reset and a BIST start clear it,
and only software sets it, once it has written the tables. Headers therefore
do not meet tables left unknown by power-on or destroyed by BIST.

The BIST controller in the top's south strip drives the ``bist_`` ports of all
eight engines at once. A start first flushes the forwarder. The top drops the
headers in its west skid, hash and dispatch stages, and each engine drops its
queued headers and ends its contexts at their next F, all counted as drops.
Replicas already formed leave normally. March starts only when the top's header
stages are empty, every credit has returned, every ``stat_idle`` is high and
every east skid buffer is empty. The enable stays clear until BIST ends.

March C- has ten operations on each word, two backgrounds (solid and
checkerboard) are run, and one operation runs each cycle.

.. list-table::
   :header-rows: 1

   * - Item
     - Derived figure
   * - operations on each word
     - 10 (w0, r0 w1, r1 w0, r0 w1, r1 w0, r0)
   * - operations for one background
     - 10 x 256 = 2,560
   * - operations for two backgrounds
     - 5,120 cycles, plus the wait for the flush and 3 cycles for the last
       compare
   * - margin to the 20,000-cycle limit
     - about 14,800 cycles
   * - the usual eight backgrounds for 128-bit words
     - 20,480 cycles, over the limit

Each engine compares every read with the expanded background and returns one
fail flag for each macro three cycles after the compare command reaches its
port. BIST muxes sit only on the macro pins, with the registered
``bist_enable`` as their select, so BIST adds no register to a functional path
and no cycle to either latency.

Latency
~~~~~~~

.. list-table::
   :header-rows: 1

   * - Cycle
     - Stage
   * - 1
     - west skid buffer (the west port register)
   * - 2
     - hash
   * - 3
     - dispatch
   * - 3a
     - header repeater at the foot of the vertical channel, column B (engines
       4 to 7) only
   * - 4
     - engine input register
   * - 5
     - header queue
   * - 6, 7
     - M and K of the first iteration
   * - 8
     - replica queue
   * - 9
     - replica output register
   * - 10
     - east skid buffer (the east port register)

The planned first-replica latency is 10 cycles against the bound of 15, and
11 for column B, a margin of 4 cycles for registers that timing may add on the
long top wires. The header repeater is the first of those: one copy of the
header bus crosses column A in the south strip and rises in the vertical
channel to column B's west pins, where run T9 had sent one copy for each
column-B engine across a channel's column-A half (Floorplan, and review finding
R4-1). Its credits return through the same repeater, a cycle later, which
only delays them. The bench measures the latency as the cycles from the west
port's taking edge to the edge where the replica is valid at the east port
(9 before the repeater, 10 with it).
The loop interval is 3 cycles by construction.

Sizing
------

The engine's header queue and replica queue have the same depth, the sizing
parameter ``QUEUE_DEPTH``. The specification accepts 2 to 6.

A replica queue entry is reserved at F and freed by the pop of its replica,
three cycles later at the earliest (M, K, then the pop from the queue), so one
entry is held for four cycles. One replica a cycle then needs four entries.

.. list-table::
   :header-rows: 1

   * - Depth
     - Replicas a cycle for one engine (derived)
   * - 2
     - 2/4 = 0.5
   * - 3
     - 3/4 = 0.75
   * - 4
     - 1.0
   * - 4, with a free count that updates a cycle after the pop
     - 4/5 = 0.8

The loop thus sets a floor of 4. The value is chosen after the first synthesis
to come nearest the planned 24,000 cells an engine. The engine's first
synthesis gave 16,378 cells at depth 4 and about 19,000 at depth 6, so the
depth is 6. Scan, repair and the clock tree then add cells toward the planned
figure. Eight engines give 8 replicas a cycle, and the workload run must show
at least 7.8.

Flip-flops
~~~~~~~~~~

The flip-flop counts are derived from the register widths at depth 4.

.. list-table::
   :header-rows: 1

   * - Engine unit
     - Flip-flops
   * - input register (header, hash, valid)
     - 329
   * - header queue, 4 entries of 320 (header 312, position 8)
     - 1,280
   * - three contexts, 320 each
     - 960
   * - replica queue, 4 entries, and the output register
     - 1,600
   * - table write and BIST command registers, fail flags
     - about 160
   * - counts, credits, flags
     - about 50
   * - total
     - about 4,380, against the planned 4,300

.. list-table::
   :header-rows: 1

   * - Top unit
     - Flip-flops
   * - west skid buffer, hash and dispatch stages
     - about 1,310
   * - east skid buffers, 8 x 2 x 321
     - 5,136
   * - credits, engine reset stages
     - 32
   * - registers, counters, staging, ``tbl_`` and ``bist_`` drivers
     - about 440
   * - BIST controller and the 32 macro records
     - about 400
   * - ``pclk`` side of APB
     - about 90

The top thus holds about 7,400 ``clk`` flip-flops and 90 ``pclk`` flip-flops.
Every further queue entry adds about 640 flip-flops to each engine (one header
and one replica).

Cells and area
~~~~~~~~~~~~~~

The specification estimates about 24,000 cells for the engine and 15,000 for
the top. With 4,300 scan flip-flops (``SDFHx1``, 1.350 x 0.270 um, 0.365 um2)
and 19,700 other cells at an assumed average of 0.080 um2, the engine's cells
take about 3,140 um2. The 2,560 bit selects of the east skid buffers make up
most of the top's other cells. SLVT cells are limited to 32% of each level,
7,680 in the engine and 4,800 in the top.

Scan chains
~~~~~~~~~~~

There are 72 ``clk`` chains and one ``pclk`` chain. Chain ``k`` runs through
segment ``k`` of every engine in turn, each ending on a lockup latch, and then
through a segment of top flip-flops. Chain 72 holds the ``pclk`` flip-flops.

The first synthesis of the engine at depth 4 gave 4,545 flip-flops, and a
trial synthesis at depth 6 gave 5,869. With 64 chains, depth 6 would need
segments of 92 and chains of 8 x 92 + 116 = 852, over the limit of 800, so the
chain count follows the depth rather than the other way round.

.. list-table::
   :header-rows: 1

   * - Depth
     - Engine flip-flops
     - Chains
     - Engine segment
     - Top segment
     - Chain length (derived)
   * - 4
     - 4,545
     - 64
     - 72
     - 116
     - 8 x 72 + 116 = 692
   * - 6
     - 5,869
     - 72
     - 82
     - 103
     - 8 x 82 + 103 = 759

The ``pclk`` chain holds about 90. At the 5 ns shift clock, loading a chain of
760 takes 3.8 us.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Mode
     - ``clk``
     - ``pclk``
     - Timed paths
   * - ``func``
     - 888 ps
     - 10 ns
     - all functional paths and the APB crossings
   * - ``mbist``
     - 888 ps
     - 10 ns
     - BIST paths from the controller to the macro pins and back
   * - ``shift``
     - 5 ns
     - 5 ns
     - scan chains, with ``scan_en`` high

The clocks are asynchronous. Every APB access crosses to the core by a
four-phase handshake with two-flop synchronizers, and the address and data that
cross are held by the handshake. Each crossing is bounded by
``set_max_delay -ignore_clock_latency`` with the hold check removed, and the
held buses must settle within one period of the receiving clock, before the
synchronized request or acknowledge arrives.

The top's clock enters on the south edge below the vertical channel and runs up
a trunk on M7. The engines have their own trees, and the top's registers are
balanced against the engines' insertion delay from their timing views. Port
budgets at both levels count from the mean clock arrival at the port
registers.

Every flip-flop has a synchronous reset, because no ASAP7 scan flip-flop has an
asynchronous one. Each reset pin feeds a two-flop synchronizer in its own
domain, and one more register for each engine drives the engines' ``rst_n``.
Clock gates open on the local reset, so a synchronous reset reaches gated
registers at the first edge. Two places take the core reset a cycle late,
because it could not cross the die to them in one cycle (run T16, after the
clock tree: -117.5 ps into the replica counter's input register and -37.9 ps
into the east ports' clock gates). Each east port's two clock gates, whose
registers have no reset and open in reset only to load known data, open on a
copy of the reset registered beside the port; ``rep_valid`` and the port's
occupancy are still reset directly. The event counters take their pulses through two
registers (run T17b put a single one by its far source, and the adder's path
then crossed the die: -106.4 ps), which have no reset: every source of their
pulses is in reset within three cycles of the top, and the count itself stays
in reset for the whole minimum length. Nor has
the column-B header repeater's credit register (run T17a's placement read
-126.1 ps on it): the engines send no credit in reset and leave it two
cycles after the top, so it holds zero across the dispatch's release.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum
     - Why
   * - ``rst_n``
     - 8 ``clk`` cycles (7.1 ns)
     - The synchronizer captures a pulse for certain only when it spans a full
       cycle, and every register then needs one edge in reset, so two cycles
       is the least. The engines are reset one cycle after the top and leave
       reset one cycle after it, which shifts but does not shorten their
       reset. Eight cycles leaves margin over both.
   * - ``presetn``
     - 4 ``pclk`` cycles (40 ns)
     - The same rule on ``pclk``, with two cycles of margin.

Note that a core reset of 8 cycles is shorter than the 3 ``pclk`` cycles that
the APB side needs to see it. The Forwarder interface gives the outcome for an
access in flight across such a reset.

Floorplan
---------

Engine
~~~~~~

.. list-table::
   :header-rows: 1

   * - Item
     - Derived figure
   * - macros
     - 2 x 1,404.5 + 702.2 + 351.1 = 3,862 um2
   * - cells, from Cells and area
     - about 3,140 um2
   * - core at 53% (cells and macros over the core)
     - 7,000 / 0.53 = about 13,210 um2
   * - planned core
     - 100 x 132 um = 13,200 um2
   * - each macro column
     - 84.0 + 42.0 = 126.0 um of the 132 um height

Two macro columns face a central datapath strip. The fakeram pins all lie on
one side edge on M4, read data at the bottom and the address near the top.

.. list-table::
   :header-rows: 1

   * - x (um)
     - Region
     - Contents
   * - 0 to 16
     - west strip
     - input register, header queue
   * - 16 to 33
     - west column
     - mask low at the bottom and map above it, both rotated 180 degrees, so
       the pins face east with the address at the bottom
   * - 33 to 67
     - datapath
     - contexts, clear and find-first beside the mask outputs and the map
       address, neighbor select and address logic in the middle
   * - 67 to 84
     - east column
     - mask high at the bottom and port table above it, both mirrored top to
       bottom, so the pins face west with the address at the bottom
   * - 84 to 100
     - east strip
     - replica queue and output register

The mask outputs (the upper 37 um of each mask) then lie just below the map
address, so the find-first loop has short wires. The long wire, about 100 um, is
on the map output to the mask address.

The engine has 960 signal pins on four edges:

.. list-table::
   :header-rows: 1

   * - Edge
     - Pins
     - Count
     - Layer
   * - west
     - ``hdr_valid``, ``hdr_data``, ``hdr_hash``, ``hdr_credit``, ``clk``
     - 331
     - M4
   * - east
     - ``rep_valid``, ``rep_ready``, ``rep_data``
     - 322
     - M4
   * - south
     - ``tbl_``, ``bist_`` inputs, ``scan_in``, ``scan_en``, ``rst_n``
     - 228
     - M5
   * - north
     - ``scan_out``, ``bist_fail``, ``stat_``
     - 79
     - M5

Each BitString pin sits beside the mask output that it meets, and each replica
field beside the output it comes from. The south and north pins lie between
the macro columns, two M5 tracks apart, off the tracks of the engine's own M5
straps and of the top's straps in front of either column. At the top, a wire
over an engine can only run north or south on M7, so pins on these two edges
take their wires straight down from a channel. On the west and east edges each
of them would need a run across a channel half (review finding R3-1).

The engine routes on M1 to M6. Its supply pins are on M6 at a pitch that
repeats with the row pitch and is symmetric about the middle, so unrotated and
mirrored copies land on the same M7 straps of the top.

The abstract that the top is built on blocks M1 to M5 over the whole engine.
On M6 it blocks only the routed engine's own shapes, each grown by one minimum
spacing, which cover about 22% of the area (run E7). The top can therefore run
horizontal wires across a column on the rest of M6. The abstract of an
unrouted engine, which CI uses, blocks M6 as well.

Top
~~~

.. list-table::
   :header-rows: 1

   * - Direction
     - Regions (um)
     - Total (um)
   * - width
     - west strip 24, column A 100, vertical channel 12, column B 100, east
       strip 20
     - 256
   * - height
     - south strip 24, four engines of 132, three channels of 12, north strip
       12
     - 600

The top is 0.154 mm2 and 2.3 times as tall as wide. The engines take 105,600
um2 (69%). The strips and channels take 48,000 um2 and hold about 3,300 um2 of
cells, so the top is limited by wiring, not by area. The east strip is the
fullest, at about 2,200 um2 of cells in 11,500 um2.

.. list-table::
   :header-rows: 1

   * - Region
     - Contents
   * - west strip
     - west skid buffer, hash, dispatch, the header bus to column A
   * - column A, next to the west strip
     - ``u_engine_0`` to ``u_engine_3`` from the bottom, all unrotated
   * - column B, next to the east strip
     - ``u_engine_4`` to ``u_engine_7`` from the top, each unrotated or
       mirrored top to bottom
   * - east strip
     - east skid buffers (the east port registers)
   * - south strip
     - APB, the crossings, registers, counters, BIST controller, scan and
       clock pins, the ``tbl_`` and ``bist_`` drivers
   * - vertical channel
     - column A's replicas turning into the horizontal channels, column B's
       inputs, the ``tbl_`` and ``bist_`` trunk
   * - horizontal channels and north strip
     - one column-A replica bus each, crossing column B

Column A is unrotated, so each column-A engine sends its replicas up into the
channel above it. A mirrored copy would send them into the channel below, which
then carries two replica buses. Column B runs from the top down so that the
scan link from engine 3 to engine 4 stays beside both and every other link
between neighbors in the chain crosses one channel. The orientation of each
column-B copy is chosen by the wirelength of its pin nets in the top, as in the
post-floorplan refinement of High-Density Integration of Functional Modules
Using Monolithic 3D-IC Technology, Section III-C.

The top routes signals on M2 to M7 and leaves M2 to the cells and rails. A
12 um channel has these tracks:

.. list-table::
   :header-rows: 1

   * - Layer
     - Direction
     - Pitch (um)
     - Tracks in 12 um
   * - M3
     - vertical
     - 0.036
     - 333
   * - M4
     - horizontal
     - 0.048
     - 250
   * - M5
     - vertical
     - 0.048
     - 250
   * - M6
     - horizontal
     - 0.064
     - 187
   * - M7
     - vertical
     - 0.064
     - 187

That is 770 vertical tracks (M3, M5, M7) and 437 horizontal ones (M4, M6), less
a few M7 tracks for the clock trunk. The wires that meet in the channels come in
these groups:

.. list-table::
   :header-rows: 1

   * - Group
     - Ports
     - Wires
   * - header branch, one engine
     - ``hdr_valid``, ``hdr_data``, ``hdr_hash``, ``hdr_credit``, ``rst_n``
     - 331
   * - broadcast
     - ``tbl_``, ``bist_`` inputs, ``scan_en``
     - 155
   * - replica bus, one engine
     - ``rep_valid``, ``rep_ready``, ``rep_data``
     - 322
   * - status, one engine
     - ``bist_fail``, ``stat_idle``, ``stat_drop``, ``stat_miss``
     - 7
   * - scan link between engines
     - ``scan_out`` to ``scan_in``
     - 64

M7 over the engines does not relieve the vertical channel. The first
floorplan was planned with the engines blocking M1 to M6 whole, and M8 is
power, so a wire on M7 over an engine runs only vertically and can turn only
where it leaves the engine, in a channel or a strip. The M7 tracks
of the channel are already among the 770. The buses to column B must therefore
cross column A in a horizontal channel or the south strip, and reach the west
pins from the vertical channel.

Each column-B engine's header branch crosses column A in the column-A half of
the channel below it (the south strip for the bottom engine) and rises in the
vertical channel to the west pin band. The broadcast group was first planned
as one trunk up the vertical channel from the south strip, where its drivers
are. Since review finding R3-1 it reaches each engine's south (or, mirrored,
north) edge on M7 over the engines instead, and each engine's broadcast stage
stands in the channel in front of those pins, so neither the vertical channel
nor a channel's column-A half carries it. The floorplan's count then peaks at
331 wires on 772 tracks in the vertical channel (run T9). The counts of the
first assignment, at each height of a row and in each orientation of column B,
were:

.. list-table::
   :header-rows: 1

   * - Place
     - Wires
     - Count
     - Tracks
     - Use
   * - vertical channel, beside the west pin band
     - header branch, broadcast, scan link, status of column A
     - 331 + 155 + 64 + 28 = 578
     - 770
     - 75%
   * - vertical channel, beside column A's replica exits
     - replica bus, broadcast, two scan links, status
     - 322 + 155 + 64 + 64 + 21 = 626
     - 770
     - 81%
   * - horizontal channel, column-A half
     - header branch, scan link in column A
     - 331 + 64 = 395
     - 437
     - 90%
   * - horizontal channel, column-B half
     - replica bus, scan link in column B
     - 322 + 64 = 386
     - 437
     - 88%
   * - north strip, column-B half
     - replica bus
     - 322
     - 437
     - 74%
   * - vertical channel, one trunk for all 486 inputs of column B
     - as first planned, with the replica bus and status
     - 486 + 322 + 28 = 836
     - 770
     - 109%
   * - horizontal channel, column-A half, all 486 inputs
     - header branch and broadcast, scan link
     - 486 + 64 = 550
     - 437
     - 126%

The last two rows show why neither one trunk nor a crossing of all inputs below
each engine fits. The horizontal channels are the tightest at 88% to 90%, so
the top's global route must confirm them, and the squares where the channels
meet, before the floorplan is frozen.

The east edge carries 8 x 322 = 2,576 signal pins. Along 600 um, M4 has 12,500
tracks and M6 9,375, so the pins take 12% of the edge's tracks. Each engine's
group sits at the height where its replicas reach the east strip, beside its
row for column B and at its channel for column A. The west edge carries the 322
pins of the header port, and the south edge 216 (APB 83, scan 131, ``clk``,
``rst_n``).

Timing budgets
--------------

Setup is signed off at SS and hold at FF, with 27 ps of setup and 8 ps of hold
uncertainty (3.0% of the period) and 5% OCV on cells and nets. The macros have
a typical view only and take a 10% derate instead.

Top ports
~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Ports
     - Outside the top
     - Inside the top (derived)
   * - ``hdr_valid``, ``hdr_data``, ``rep_ready`` in
     - 356 ps
     - 888 - 356 - 27 = 505 ps to the port register
   * - ``hdr_ready``, ``rep_valid``, ``rep_data`` out
     - 444 ps
     - 888 - 444 - 27 = 417 ps from the port register
   * - APB in and out
     - 4.5 ns
     - 10 - 4.5 ns, less the uncertainty

Engine ports
~~~~~~~~~~~~

The engine's budgets follow from the top's context. Every engine port but
``clk`` and ``rep_ready`` is registered on the engine's side, so the engine
needs little of the cycle there, and the top needs most of it for its long
wires. The first budgets were estimated before the top was placed: the top's
clock-to-output of about 75 ps (or its setup of about 15 ps) plus a repeated
wire of 0.65 ps/um at SS, over 640 um for the farthest engine and 250 um for
the east skid buffers (491 ps for inputs, 431 ps for outputs to the top's far
registers, 178 ps for the replica outputs and 238 ps for ``rep_ready``). Read
back on the placed top, seven of twelve port groups were over them (runs, T18).

The budgets in force are derived from the top's placed context: run T18's
placement with run E7's routed engine views, read by ``make port-budgets``
(runs/bier_fwd_port_budgets.txt keeps that run's table of each port). For each
port, a bus counting as one, the table gives the top's share at SS (the latest
arrival at an engine input, or the period less the required time after an
engine output, with ideal clocks and the setup uncertainty left to the engine),
the worst of the eight engines, and the engine's limit: the largest external
delay that the engine's views meet after the 27 ps of setup uncertainty. The
budget lies midway between the two, rounded to 5 ps, so that each side keeps
half of the spare. Two ports have no spare: ``hdr_data`` (column B's header bus
to engine 4) and ``stat_idle`` (engine 7 to the BIST controller's idle flag).
There each side has to make up half of the shortfall, the engine in its next
run and the top in its own. Each input's minimum is four fifths of the
earliest arrival that the same run reads at FF, rounded down to 5 ps; outputs
keep a minimum of zero. A minimum of zero on every input (run E9) had the
engine buffer its header inputs for hold so far that their setup missed by
33.8 ps. All figures are in ps and count from the mean clock arrival at the
engine's registers.

The engine's limit is read through its timing views in the top's frame, with
ideal clocks, where the view counts its capture from its least clock tree path.
In the engine's own frame, which counts from its registers' mean arrival, the
same pin meets less: ``hdr_data[104]`` met 565 ps in E7's own timing against
656 ps through its view (a scratch check). The midway budgets therefore ask
more of the engine's inputs than half the spare; run E10 meets them all the same
(sign-off: setup +25.6 ps, hold +0.69 ps).

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Top's share (run T18)
     - Engine's limit (run E7)
     - Budget
     - Earliest at FF (run T18)
     - Minimum
   * - ``hdr_data``
     - in
     - 620.8 (engine 4)
     - 615.7
     - 620
     - 51.0
     - 40
   * - ``hdr_hash``
     - in
     - 537.5 (engine 4)
     - 655.2
     - 595
     - 74.3
     - 55
   * - ``hdr_valid``
     - in
     - 502.5 (engine 4)
     - 668.8
     - 585
     - 61.2
     - 45
   * - ``hdr_credit``
     - out
     - 570.2 (engine 3)
     - 642.5
     - 605
     - -
     - 0
   * - ``rep_data``
     - out
     - 283.9 (engine 3)
     - 617.8
     - 450
     - -
     - 0
   * - ``rep_valid``
     - out
     - 471.5 (engine 3)
     - 600.2
     - 535
     - -
     - 0
   * - ``rep_ready``
     - in
     - 397.3 (engine 2)
     - 410.9
     - 405
     - 138.3
     - 110
   * - ``tbl_data``
     - in
     - 211.6 (engine 2)
     - 656.5
     - 435
     - 33.7
     - 25
   * - ``tbl_index``
     - in
     - 192.3 (engine 6)
     - 691.4
     - 440
     - 34.3
     - 25
   * - ``tbl_select``
     - in
     - 189.9 (engine 6)
     - 716.8
     - 455
     - 34.3
     - 25
   * - ``tbl_valid``
     - in
     - 160.9 (engine 2)
     - 708.3
     - 435
     - 37.8
     - 30
   * - ``bist_addr``
     - in
     - 198.3 (engine 3)
     - 693.6
     - 445
     - 34.6
     - 25
   * - ``bist_background``
     - in
     - 169.4 (engine 6)
     - 688.2
     - 430
     - 35.1
     - 25
   * - ``bist_compare``
     - in
     - 163.0 (engine 6)
     - 724.2
     - 445
     - 37.7
     - 30
   * - ``bist_enable``
     - in
     - 158.2 (engine 2)
     - 712.8
     - 435
     - 35.8
     - 25
   * - ``bist_flush``
     - in
     - 161.9 (engine 2)
     - 697.6
     - 430
     - 35.7
     - 25
   * - ``bist_write``
     - in
     - 160.1 (engine 2)
     - 698.1
     - 430
     - 34.7
     - 25
   * - ``bist_fail``
     - out
     - 645.2 (engine 3)
     - 693.3
     - 670
     - -
     - 0
   * - ``stat_drop``
     - out
     - 474.8 (engine 3)
     - 686.0
     - 580
     - -
     - 0
   * - ``stat_idle``
     - out
     - 722.0 (engine 7)
     - 705.7
     - 715
     - -
     - 0
   * - ``stat_miss``
     - out
     - 601.5 (engine 3)
     - 631.5
     - 615
     - -
     - 0
   * - ``rst_n``
     - in
     - 469.7 (engine 4)
     - 722.0
     - 595
     - 53.6
     - 40

The scan ports have no limit in the engine's functional views, since their
setup is timed in the shift mode only. ``scan_en`` is held by case analysis in
``func`` and ``mbist`` and timed in ``shift`` at both levels; its budget of
1,400 ps is the top's fan-out to the farthest engine (1,354.8 ps in run T18)
rounded up. ``scan_in`` keeps its estimate: a segment from the previous engine leaves
a lockup latch on the falling edge, so its latest arrival is half a period plus
the latch (about 50 ps) and 640 um of wire (910 ps at 888 ps; the top's share
was 780.9 ps). Its minimum was half a period on the same argument, but engine
0's segments come from the top's ``scan_in`` ports without a latch (14.6 ps at
FF in run T18), so it is 10 ps by the rule above, and the engine repairs hold
at these pins.
``scan_out`` keeps 431 ps (the top's share was 59.8 ps). The budgets are in
constraints/bier_engine_ports.sdc.

The broadcast ``tbl_`` and ``bist_`` buses pass a repeater register beside each
engine in the top, since one register could not reach all eight engines in a
cycle (runs, T1).

If the status lines miss their part, the top can register them once more,
because only the counters and the BIST controller read them.

Loop paths
~~~~~~~~~~

The three loop paths stay inside the engine. The fakeram Liberty gives 218 ps
from clock to output and 50 ps of setup, and the scan flip-flop about 100 ps
from clock to output and 35 ps of setup at SS.

.. list-table::
   :header-rows: 1

   * - Path
     - Launch
     - Capture
     - Left for logic and wire (derived)
   * - M, map output to mask and port address
     - 218 ps + 10% = 240 ps
     - 50 ps
     - 888 - 27 - 240 - 50 = 571 ps
   * - K, mask output through the clear to the context register
     - 240 ps
     - 35 ps
     - 586 ps
   * - F, context register through find-first to the map address
     - 100 ps
     - 50 ps
     - 711 ps

The late derate of 5% then takes about 30 ps more from each. The BIST mux on
the macro address lies on the M and F paths.

Power and IR drop
-----------------

The static IR-drop limit of 3% a rail is shared between the levels, because
their drops add: 0.5% in each engine and 2.5% in the top. The top's current
comes from bumps on M9 through the M9 and M8 mesh and the M7 straps, and it
carries the whole forwarder's current over hundreds of microns. Inside an
engine the current flows only a few microns from the M6 pins above each row, so
the engine needs a small share. The IR analysis models the bumps as feed points
on the M9 straps under each bump.

.. list-table::
   :header-rows: 1

   * - Item
     - Figure
   * - macro power for IR (specification's estimates)
     - 4.0 mW for a 256x128, 2.5 mW for the 256x64, 1.5 mW for the 256x32
   * - macros of one engine (derived)
     - 2 x 4.0 + 2.5 + 1.5 = 12.0 mW
   * - macros of the forwarder (derived)
     - 96 mW
   * - power density (planned, BIER forwarder architecture, Timing and power
       budgets)
     - about 1.3 W/mm2, about 200 mW over 0.154 mm2
   * - drop limits at 0.7 V (derived)
     - 3.5 mV in an engine, 17.5 mV in the top
   * - logic power
     - to be measured on the workload run

Block-level method
------------------

The forwarder is built by the block-level method of High-Density Integration
of Functional Modules Using Monolithic 3D-IC Technology. Each block is placed,
routed and timed on its own under constraints taken from its context, which
fixes its pins, and the top is then floorplanned around the hardened blocks
and timed flat with every block's parasitics (Section IV-A, Experimental
Setup). Three of its steps apply here, each in the form below.

.. list-table::
   :header-rows: 1

   * - Step
     - The reference
     - This design
   * - Orientation of hard blocks with peripheral pins
     - Post-floorplan refinement (Section III-C): with the blocks' places
       fixed, each block's orientation is changed one block at a time and the
       one with the shorter wirelength is kept. It matters because the pins
       lie on the blocks' edges.
     - Every engine pin lies on an edge. A copy may only be unrotated or
       mirrored top to bottom, so that its inputs face west, and column A is
       fixed unrotated (review finding DR-11). The top's floorplan tries R0
       and MX for each column-B copy in turn, spreads the top's cells by
       wirelength alone, and keeps the orientation with the shorter wirelength
       of the copy's pin nets (flow/top/floorplan.tcl). In run T20 all four
       copies took MX.
   * - Block constraints from placed context
     - Each block's timing constraints come from the overall frequency by
       characterizing its context (Section IV-A).
     - The engine's port budgets are read on the placed top by ``make
       port-budgets``: the top's share at each port against the engine's limit
       through its views, with the budget midway (Timing budgets, Engine
       ports). They are the engine's input and output delays in every mode,
       run E10 signs off on them, and each new top placement reads them back.
   * - Flat timing from block and top parasitics
     - Each part is routed and extracted on its own, and the whole design is
       timed from the part netlists, a top netlist and the SPEF of every part
       (Section IV-A).
     - ``make check-flat-timing`` links the top's final netlist with the
       engine's, reads the top's SPEF and the engine's on each of the eight
       copies, and times every mode with the top's constraints, setup at SS
       and hold at FF.

The flat run inherits one limit of the reference's method. Each level is
extracted alone, so a top wire in an engine's M6 corridor is extracted with no
engine strap beside it and no M5 below, and an engine wire with no top wire
above it. The revision of the plan (Worksop-BFR architecture, Revision after
the first full pass) asks the flat run to take its parasitics over the engines
from an extraction that holds both levels' shapes, or to carry a coupling
allowance measured on one. Neither has been made, so the flat figures of run
T20 with E10 are optimistic by that coupling.
