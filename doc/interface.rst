Forwarder interface
===================

The forwarder (``bier_fwd``) takes one BIER header a cycle on its west port and
sends one replica for each target neighbor on one of eight east ports. You
configure it over APB. Inside it, eight copies of the engine partition
(``bier_engine``, instances ``u_engine_0`` to ``u_engine_7``) do the lookups,
and engine ``e`` feeds east port ``e``. This page gives what is seen at the
ports and in the registers of both levels. Cycle counts are of ``clk`` unless
they name ``pclk``.

Clocks and modes
----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - ``func`` and ``mbist``
     - ``shift``
     - Use
   * - ``clk``
     - 888 ps (1.125 GHz)
     - 5 ns
     - every port but APB, the tables, BIST
   * - ``pclk``
     - 10 ns, asynchronous to ``clk``
     - 5 ns
     - APB ports, and scan chain 72

The two clocks are asynchronous. The only path between them is the APB
handshake (APB, below). ``pclk`` may stop between APB transfers while
``presetn`` is high.

.. list-table::
   :header-rows: 1

   * - Mode
     - How it is set
     - What runs
   * - ``func``
     - ``scan_en`` low, BIST idle
     - forwarding and APB
   * - ``mbist``
     - ``scan_en`` low, from a write of ``BIST_CTRL.START`` until March ends
       or is aborted
     - March C- on all 32 macros, APB
   * - ``shift``
     - ``scan_en`` high to shift and low to capture, ``clk`` and ``pclk`` at
       5 ns
     - the 73 scan chains and capture; ``scan_en`` also opens every clock
       gate

Top ports
---------

.. list-table::
   :header-rows: 1

   * - Port
     - Width
     - Dir
     - Clock
     - Edge
     - Description
   * - ``clk``
     - 1
     - in
     - none
     - south
     - core clock
   * - ``rst_n``
     - 1
     - in
     - async
     - south
     - core reset, active low
   * - ``hdr_valid``
     - 1
     - in
     - ``clk``
     - west
     - header valid
   * - ``hdr_ready``
     - 1
     - out
     - ``clk``
     - west
     - header ready, from a flip-flop
   * - ``hdr_data``
     - 320
     - in
     - ``clk``
     - west
     - header (format below)
   * - ``rep_valid``
     - 8
     - out
     - ``clk``
     - east
     - replica valid, one for each engine, from a flip-flop
   * - ``rep_ready``
     - 8
     - in
     - ``clk``
     - east
     - replica ready, one for each engine
   * - ``rep_data``
     - 2560
     - out
     - ``clk``
     - east
     - replicas, engine ``e`` at bits ``320e+319`` to ``320e``
   * - ``pclk``
     - 1
     - in
     - none
     - south
     - APB clock
   * - ``presetn``
     - 1
     - in
     - async
     - south
     - APB reset, active low
   * - ``paddr``
     - 12
     - in
     - ``pclk``
     - south
     - byte address; bits 1:0 are ignored
   * - ``psel``, ``penable``, ``pwrite``
     - 1
     - in
     - ``pclk``
     - south
     - APB control
   * - ``pwdata``
     - 32
     - in
     - ``pclk``
     - south
     - write data
   * - ``prdata``
     - 32
     - out
     - ``pclk``
     - south
     - read data, valid with ``pready``
   * - ``pready``
     - 1
     - out
     - ``pclk``
     - south
     - transfer done, high for exactly one cycle
   * - ``pslverr``
     - 1
     - out
     - ``pclk``
     - south
     - transfer failed, valid with ``pready``
   * - ``scan_en``
     - 1
     - in
     - ``clk``, ``pclk`` in ``shift``
     - south
     - scan shift enable and the clock gates' test enable
   * - ``scan_in``
     - 73
     - in
     - ``clk``, ``pclk``
     - south
     - chain inputs; chains 0 to 71 on ``clk``, chain 72 on ``pclk``
   * - ``scan_out``
     - 73
     - out
     - ``clk``, ``pclk``
     - south
     - chain outputs

Every output of the top comes from a flip-flop. ``hdr_ready`` is the west skid
buffer's registered "room for a header" flag, and ``rep_valid[e]`` and its
slice of ``rep_data`` come from engine ``e``'s east skid buffer. Neither
``hdr_ready`` nor ``rep_valid`` depends on ``hdr_valid`` or ``rep_ready`` in
the same cycle.

Streams
-------

Both streams are valid/ready. A transfer happens at a rising edge of ``clk``
where valid and ready are both high. The forwarder holds ``rep_valid[e]`` and
its data until the transfer, and ``rep_ready`` may change at any time. The
forwarder needs no such rule from the parser: a header whose ``hdr_valid``
falls before a transfer is simply not taken.

.. list-table::
   :header-rows: 1

   * - Bits
     - Header (``hdr_data``)
     - Replica (``rep_data`` slice)
   * - 255:0
     - BitString
     - the header's bits still to serve that are in the neighbor's mask
   * - 275:256
     - entropy
     - neighbor's label
   * - 287:276
     - set identifier
     - egress port
   * - 319:288
     - packet handle
     - packet handle

Forwarding rules
----------------

Hash and dispatch
  The top computes CRC-16 over the 20 entropy bits (polynomial 0x1021,
  initial value 0xFFFF, no reflection, no final XOR, entropy bit 19 first).
  Bits 15:13 of the result pick the engine, and bits 7:0 go with the header to
  that engine. All headers of one flow (one entropy value) go to one engine.

Drops
  A header whose set identifier is above 3, or whose BitString is zero, is
  dropped by its engine and counted in ``DROP_COUNT``. It sends no replica.

Variant
  Each set has a variant count of 1 to 4, stored as count minus one in
  ``VARIANTS``. A header's variant is ``hash[7:0] mod count``, fixed when the
  header enters its engine's input register.

Lookup
  The map word at the lowest set bit position ``b`` of the remaining BitString
  gives the neighbor ``n`` in nibble ``4t+3:4t``, where ``t = 4*set +
  variant``. The mask and port tables are read at ``64*set + 16*variant + n``.

Replica and clear
  If the neighbor's 256-bit mask holds bit ``b``, a replica is sent with
  BitString ``bits & mask`` (``bits`` being the remaining BitString), label and
  port from the port table, and the header's handle, and the remaining
  BitString becomes ``bits & ~mask``. If the mask does not hold bit ``b``, no
  replica is sent, only bit ``b`` is cleared, and ``MISS_COUNT`` counts the
  event. Every header therefore ends, and no other bit is lost.

Order
  Replicas of one header leave in increasing order of ``b`` on one east port.
  Replicas of one flow leave in header order. Replicas of different flows on
  one port may interleave, and their order is free.

Rate
  Each engine sends at most one replica a cycle. One header is served at one
  replica every three cycles, and three headers of different flows together
  give one replica a cycle. The top dispatches from one register shared by all
  engines, so a header for an engine that has no header queue entry free holds
  back the headers behind it for every engine, and ``hdr_ready`` falls once
  the west skid buffer is full. How many headers the forwarder takes before
  then is free.

Latency
  With no contention, the first replica of a header is valid at its east port
  at most 15 cycles after the edge where the header was taken at the west port.
  Headers for engines 4 to 7 pass one more register than those for engines 0
  to 3, which changes no order within a flow.

Forwarding enable
  ``hdr_ready`` is low while ``CTRL.ENABLE`` is clear. It falls one cycle after
  the enable is cleared, so one more header can be taken in that cycle, and
  rises one cycle after the enable is set. A core reset and a BIST start clear
  the enable, and only software sets it. Headers already inside the forwarder
  are served normally when software clears it.

Fairness
  A context refused a replica queue entry in its decision cycle is served
  before any context that was refused later, so no header waits without limit
  while ``rep_ready`` is high at least one cycle in every ``N``, for any
  pattern.

APB
---

The APB port follows the AMBA APB protocol with wait states. The slave takes a
transfer when ``psel`` is high while it is idle, so ``penable`` and
``paddr[1:0]`` are not read. It ends the transfer with ``pready`` high for one
cycle, never in the setup phase. Every register lives in the core domain, so
each access crosses to ``clk`` by a four-phase handshake (request up,
acknowledge up, request down, acknowledge down) with two-flop synchronizers.
The address and write data are held in ``pclk`` registers from the setup phase
until the next transfer or APB reset. An access takes six ``pclk`` cycles at
the rated clocks, setup phase included, except one taken at edge ``u + 2``
after an APB reset, which takes seven (Resets).

The core serves an access in one ``clk`` cycle, the core cycle of the access:
a write takes effect, and a read samples the register, at that edge.

A transfer ends with ``pslverr`` high, and with no effect, when:

* the address is not in the table below,
* it writes a read-only register or reads a write-only one,
* the core is in reset or in its settle window when the access is sampled
  (Resets),
* it writes ``TBL_WRITE`` or ``VARIANTS`` while BIST is waiting or running,
* it sets ``CTRL.ENABLE`` while BIST is waiting or running,
* it sets ``BIST_CTRL.START`` while BIST is waiting or running, with or
  without ``ABORT``,
* it writes ``TBL_WRITE`` with a table select of 4 to 7.

Reads have no side effects, and table writes are idempotent. An access cut by a
core reset can therefore be repeated after the reset.

Register map
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - ``ID``
     - RO
     - 0x42465201
     - fixed identifier
   * - 0x004
     - ``CTRL``
     - RW
     - 0
     - bit 0 ``ENABLE``: forwarding enable
   * - 0x008
     - ``STATUS``
     - RO
     - 0x40
     - bit 0 ``ENABLE``; bit 1 ``BIST_WAIT``: BIST waits for the forwarder to
       drain; bit 2 ``BIST_RUN``: March running; bit 3 ``BIST_DONE``: the last
       BIST ran to its end; bit 4 ``BIST_FAIL``: a macro reads "failed"; bit 5
       ``BIST_ABORTED``: the last BIST was aborted; bit 6 ``IDLE``: no header
       or replica is inside the forwarder and every credit has returned
   * - 0x00C
     - ``BIST_CTRL``
     - WO
     - none
     - bit 0 ``START``: write 1 to start; bit 1 ``ABORT``: write 1 to abort.
       ``ABORT`` alone while BIST is idle has no effect.
   * - 0x010
     - ``TBL_WRITE``
     - WO
     - none
     - bits 7:0 word index, bits 10:8 table (0 map, 1 mask low, 2 mask high,
       3 port). A write broadcasts the staged word to every engine.
   * - 0x014
     - ``VARIANTS``
     - RW
     - 0
     - bits ``2s+1:2s``: variant count minus one of set ``s``. A write is
       broadcast to every engine.
   * - 0x018
     - ``BIST_CYCLES``
     - RO
     - 0
     - core cycles of the last BIST, from the start through the drain wait to
       the end of March or the abort. While BIST waits or runs, the cycles of
       this run so far.
   * - 0x020 to 0x02C
     - ``TBL_DATA0`` to ``TBL_DATA3``
     - RW
     - none
     - staged table word, bits 31:0 in ``TBL_DATA0`` up to 127:96 in
       ``TBL_DATA3``
   * - 0x040
     - ``HDR_COUNT``
     - RO
     - 0
     - headers taken at the west port
   * - 0x044
     - ``REP_COUNT``
     - RO
     - 0
     - replicas taken at the east ports
   * - 0x048
     - ``DROP_COUNT``
     - RO
     - 0
     - headers dropped: bad set, zero BitString, or flushed by a BIST start
       (also a header that had sent some of its replicas)
   * - 0x04C
     - ``MISS_COUNT``
     - RO
     - 0
     - lookups whose mask lacked its own bit
   * - 0x100 + 4m
     - ``BIST_MACRO[m]``
     - RO
     - 0
     - bits 1:0 state (0 not run, 1 running, 2 passed, 3 failed); bits 15:8
       first failing address, 0 unless the state is failed. ``m = 4e + k`` for
       engine ``e`` and macro ``k`` (0 map, 1 mask low, 2 mask high, 3 port).

Unused bits read as zero and are ignored on write. ``VARIANTS`` reads back
the top's copy of the counts. The counters are 32 bits, wrap, and are cleared
only by a core reset. A port transfer enters ``HDR_COUNT`` or ``REP_COUNT``
two cycles after the edge that makes it, and engine events a few cycles after
they happen inside the engine.

The staged word is laid out by table:

.. list-table::
   :header-rows: 1

   * - Table
     - Staged bits used
     - Word
   * - 0 map
     - 63:0
     - neighbor of table ``t`` in bits ``4t+3:4t``
   * - 1 mask low
     - 127:0
     - mask bits 127:0
   * - 2 mask high
     - 127:0
     - mask bits 255:128
   * - 3 port
     - 31:0
     - egress port in 31:20, label in 19:0

Table writes and traffic
~~~~~~~~~~~~~~~~~~~~~~~~

A ``TBL_WRITE`` reaches every engine in the same cycle, and every engine
applies it at the same core edge, in the order of the APB writes. An engine
takes the write by starting no iteration in one slot, so each read of a macro
returns the whole old word or the whole new one (Engine timing rules give the
cycles). A header in a context may read the old word on one iteration and the
new one on a later one, and the two halves of a mask take two writes. To
change a neighbor's entry without a mixed lookup, stop the traffic of that set,
or write a variant that no set uses yet and then raise the set's count.

A ``VARIANTS`` write applies to every header that enters an engine's input
register after the write reaches that engine. Headers already queued or in a
context keep their variant.

BIST
----

``BIST_CTRL.START`` clears ``CTRL.ENABLE``, sets every macro's state to
"running", clears ``BIST_DONE`` and ``BIST_ABORTED`` and starts the flush. The
top drops the headers in its west skid buffer, hash and dispatch stages, and
each engine drops the headers arriving at it and in its queue, and ends each
context at its next decision cycle. Every dropped header is counted in
``DROP_COUNT``. Replicas already formed leave normally. ``STATUS.BIST_WAIT``
is high until the forwarder reads idle in two cycles in a row during the
wait. March then starts, and ``STATUS.BIST_RUN`` is high.

March C- runs on all 32 macros at once, with a solid and a checkerboard data
background, 5,120 operations in all. In the checkerboard, bit ``i`` at address
``a`` is the background bit XOR ``i[0]`` XOR ``a[0]``. When it ends, each macro's
state is "passed" or "failed". The first failing address is that of the
macro's earliest failing read in the run, not its lowest failing address. The
tables' contents are then lost, and ``CTRL.ENABLE`` stays clear until software
sets it.

``BIST_CTRL.START`` and ``BIST_CTRL.ABORT`` act one core cycle after the core
cycle of the access, since the core registers each command once before the
controller sees it. ``BIST_CTRL.ABORT`` then ends a wait or a March, and
``BIST_CYCLES`` counts that cycle too. Every macro then reads "not run" with
address 0, ``STATUS.BIST_ABORTED`` is set, and the enable stays clear. An
``ABORT`` whose access falls in the last cycle of March acts after the finish
and has no effect: BIST reads done. One that acts in that cycle aborts, and
``BIST_CYCLES`` then reads a whole run's count. A forwarder whose
``rep_ready`` is held low stays in the wait without limit, and an abort is the
way out.

Resets
------

Both resets are active low and asynchronous at the pins. Each enters through a
two-flop synchronizer in its own domain, and every flip-flop behind it has a
synchronous reset, so its clock must run while the reset is low.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum length
     - What it clears
     - What it leaves
   * - ``rst_n``
     - low at 8 ``clk`` edges
     - Every core register: skid buffers, queues, loop contexts, credits,
       counters, variant counts, BIST state (every macro "not run"), the
       forwarding enable, and the core half of the APB handshake.
     - SRAM contents, the staging registers ``TBL_DATA0`` to ``TBL_DATA3``,
       and every ``pclk`` register.
   * - ``presetn``
     - low at 4 ``pclk`` edges
     - The APB half of the handshake and ``prdata``.
     - All core state, tables and forwarding.

In the rest of this section, ``r`` is the first ``clk`` edge that samples
``rst_n`` low and ``s`` the first that samples it high again.

.. list-table::
   :header-rows: 1

   * - Edge
     - Event
   * - ``r + 2``
     - The top's core logic takes its reset: ``hdr_ready`` and every
       ``rep_valid`` fall at this edge, the last edge that can make a
       transfer, and the core's alive flag to the APB half falls.
   * - ``r + 4``
     - The engines take their reset.
   * - ``s + 2``
     - The top's core logic leaves reset. ``hdr_ready`` stays low until
       software sets ``CTRL.ENABLE``.
   * - ``s + 4``
     - The engines leave reset, all eight at this edge.
   * - ``s + 66``
     - The core's alive flag rises, after a settle window of 64 cycles.
   * - ``s + 68``
     - The core serves its first new access.

The settle window is longer than the APB half's own reset synchronizer, so
that after both resets at once the core never takes a request that an APB half
not yet reset left up. At power-on, assert ``presetn`` no later than ``rst_n``
rises.

The APB half sees the alive flag through two ``pclk`` flip-flops. An access
sampled from the third ``pclk`` edge after the flag falls until the second
``pclk`` edge after it rises, both included (each one edge later when a
synchronizer resolves late), ends with ``pslverr`` in its first access cycle
and has no effect. The flag stays low for at least 72 cycles (64 ns), so at
the 10 ns ``pclk`` the APB half always sees a core reset.

For ``presetn``, let ``q`` be the first ``pclk`` edge that samples it low and
``u`` the first that samples it high. The APB half is in reset from edge
``q + 2`` (``pready`` low, ``psel`` not sampled) until ``u + 2``. A transfer
whose setup phase falls before ``u + 2`` is taken at ``u + 2`` in its access
phase as a new access, and the master waits for it as usual. With the core up,
an access taken at ``u + 2`` takes seven ``pclk`` cycles, one more than
others.

After an APB reset the APB half reads the alive flag as high until edge
``u + 4``, so an access taken at ``u + 2`` or ``u + 3`` while the core is in
reset or in its settle window gets ``pready`` with ``pslverr`` at edge
``u + 4``, and has no effect.

Where requests meet
-------------------

Each row gives the outcome when two requests meet on one address, resource or
clock crossing. Rows marked S are set by the specification. Every other
outcome is the design's own choice, read from the RTL.

.. list-table::
   :header-rows: 1
   :widths: 30 62 8

   * - Requests
     - Outcome
     - Set by
   * - Table write and a lookup on the same word
     - Each read of a macro returns the whole old word or the whole new one
       (Table writes and traffic).
     - design
   * - ``VARIANTS`` write and arriving headers
     - The new counts apply to headers that enter an engine after the write
       (Table writes and traffic).
     - design
   * - APB and BIST on one macro
     - They never meet. APB reaches a macro only through ``TBL_WRITE``, which
       ends with ``pslverr`` and no effect while BIST waits or runs, and no
       register read touches a macro.
     - design
   * - BIST start and headers in flight
     - The header taken one cycle after the core cycle of the START write is
       dropped with the others. Every header inside is dropped and counted,
       including one that had sent some of its replicas. Replicas already
       formed are delivered, and no replica carries March data.
     - design
   * - BIST start and a ``rep_ready`` held low
     - The wait lasts until the replicas are taken or an ``ABORT`` write.
     - design
   * - ``ABORT`` during the wait
     - The flush stops. Headers not yet dropped are forwarded normally, and
       the tables are intact.
     - design
   * - ``ABORT`` during March, or a core reset during March
     - BIST ends at once and every macro reads "not run". The tables are
       partly overwritten and must be rewritten.
     - design
   * - ``START`` and ``ABORT`` in one write
     - Starts BIST when it is idle. Ends with ``pslverr`` and no abort when it
       is busy.
     - design
   * - Core reset and headers or replicas inside
     - Dropped and not counted. Headers taken at edges ``r``, ``r + 1`` and
       ``r + 2`` are lost the same way.
     - design
   * - Core reset and the ports
     - No transfer while the logic behind a port is in reset: ``hdr_ready``
       and ``rep_valid`` fall at edge ``r + 2``, the last edge that can make a
       transfer, and an APB access ends with ``pslverr`` (Resets).
     - S
   * - Core reset and a table write in flight
     - Applied in all eight engines or in none. The APB response follows the
       rows below.
     - design
   * - Core reset before the core serves an access
     - Ends with ``pslverr`` and has no effect. Either the APB half sees the
       core in reset for four ``pclk`` cycles in a row, or the core answers the
       request with an error when its settle window ends.
     - design
   * - Core reset after the core answered an access
     - A write that the core took has taken effect, and one that it refused
       has none. The access ends with the core's answer when the reset acts
       (edge ``r + 2``) after the ``pclk`` edge that raises ``pready``, and
       with ``pslverr`` otherwise. A read that ends with ``pslverr`` shows the
       core's held word on ``prdata``, which is then not valid.
     - design
   * - APB reset with a request up
     - With the core out of reset, the core has served it, because the
       request is up for at least one ``pclk`` period, longer than the core's
       synchronizer. The access has taken effect. It gets no response if the
       master drops it. One that the master keeps up through the reset is
       taken again at ``u + 2`` as a new access and ends with that access's
       answer, so a ``START`` kept up this way ends with ``pslverr`` although
       BIST has started.
     - design
   * - APB reset before the request is up
     - The access has no effect. It gets no response if the master drops it.
       One that the master keeps up through the reset is taken at ``u + 2``
       as a new access (Resets).
     - design
   * - Counter read and events
     - The read returns the count at the core cycle of the read. Events still
       on their way to the counter are counted later, never lost.
     - design
   * - Headers of one flow
     - Leave in header order. A header whose flow is busy in a context, or
       queued ahead of it, waits without holding back other flows in that
       engine.
     - S
   * - Scan shift and the tables
     - The macros' enables are not held off by ``scan_en``, so a shift may
       write any macro. After a scan test the tables are unknown: run BIST or
       rewrite them.
     - design

Engine ports
------------

Every engine port except ``clk`` and ``rep_ready`` is registered on the engine's
side: an input drives only flip-flops, and an output comes only from a
flip-flop. ``rep_ready`` comes from a flip-flop in the top's east skid buffer
and enters the replica queue's pop logic directly.

.. list-table::
   :header-rows: 1

   * - Port
     - Width
     - Dir
     - Edge
     - Description
   * - ``clk``
     - 1
     - in
     - west
     - core clock
   * - ``rst_n``
     - 1
     - in
     - south
     - synchronous reset, active low, from a top register
   * - ``hdr_valid``
     - 1
     - in
     - west
     - header on ``hdr_data`` is for this engine
   * - ``hdr_data``
     - 320
     - in
     - west
     - header
   * - ``hdr_hash``
     - 8
     - in
     - west
     - CRC bits 7:0 of the header
   * - ``hdr_credit``
     - 1
     - out
     - west
     - one pulse for each header queue entry freed, dropped headers included
   * - ``rep_valid``
     - 1
     - out
     - east
     - replica valid
   * - ``rep_ready``
     - 1
     - in
     - east
     - replica ready, from a top flip-flop
   * - ``rep_data``
     - 320
     - out
     - east
     - replica
   * - ``tbl_valid``
     - 1
     - in
     - south
     - table write
   * - ``tbl_select``
     - 3
     - in
     - south
     - 0 map, 1 mask low, 2 mask high, 3 port, 4 variant counts
   * - ``tbl_index``
     - 8
     - in
     - south
     - word index
   * - ``tbl_data``
     - 128
     - in
     - south
     - word, laid out as the staged word; variant counts in bits 7:0
   * - ``bist_enable``
     - 1
     - in
     - south
     - BIST owns the macros
   * - ``bist_flush``
     - 1
     - in
     - south
     - drop every header, queued or arriving
   * - ``bist_addr``
     - 8
     - in
     - south
     - March address
   * - ``bist_write``
     - 1
     - in
     - south
     - write the background to every macro
   * - ``bist_compare``
     - 1
     - in
     - south
     - read every macro and compare with the background
   * - ``bist_background``
     - 2
     - in
     - south
     - bit 1 checkerboard, bit 0 data value
   * - ``bist_fail``
     - 4
     - out
     - north
     - compare failed, one bit for each macro (0 map, 1 mask low, 2 mask
       high, 3 port)
   * - ``stat_idle``
     - 1
     - out
     - north
     - no header arriving, queued or in a context, replica queue and output
       register empty, no credit or drop pulse owed
   * - ``stat_drop``
     - 1
     - out
     - north
     - one pulse for each dropped header
   * - ``stat_miss``
     - 1
     - out
     - north
     - one pulse for each mask that lacked its own bit
   * - ``scan_en``
     - 1
     - in
     - south
     - scan enable, clock gates' test enable
   * - ``scan_in``
     - 72
     - in
     - south
     - chain segment inputs
   * - ``scan_out``
     - 72
     - out
     - north
     - chain segment outputs

Engine timing rules
~~~~~~~~~~~~~~~~~~~

Cycle ``c`` is the cycle in which the input is high at the engine's port.

* ``rst_n`` is registered on entry, so the engine takes and leaves reset one
  cycle after its port. ``stat_idle`` is low in reset.
* The top sends a header only with a credit. Its credit count for each engine
  starts at the header queue depth (6) after a core reset.
* ``hdr_credit`` is a single-cycle pulse. An engine owes at most one credit for
  each header it was sent, and returns them at most one a cycle.
* A replica queue entry is one of the queue's six slots; the output register
  is not counted. A slot is freed when its replica moves to the output
  register, and can be reserved again in that cycle.
* ``rep_valid`` and ``rep_data`` change only after a transfer, or when the
  output register is empty.
* A table write in cycle ``c`` takes the map at the end of cycle ``c + 1`` and
  a mask or the port table at the end of cycle ``c + 2``. No read of that
  macro happens in that cycle. Reads before it return the old word and reads
  after it the new one. A ``tbl_select`` of 4 loads the variant counts at the
  end of cycle ``c + 1`` and takes no macro cycle.
* A ``bist_compare`` in cycle ``c`` gives its result on ``bist_fail`` in cycle
  ``c + 3``, one cycle long. A ``bist_write`` and a ``bist_compare`` can come in
  consecutive cycles to one address.
* ``bist_enable`` is raised only while the engine is idle and ``bist_flush`` is
  high. While it is high the engine makes no functional access to a macro.

Scan
----

Chains hold at most 800 flip-flops. Chain ``k`` (0 to 71) runs on ``clk`` from
``scan_in[k]`` through segment ``k`` of engines 0 to 7 in turn and then
through a segment of top ``clk`` flip-flops to ``scan_out[k]``. Each engine
segment ends on a lockup latch that opens on the falling edge. Chain 72 holds
the ``pclk`` flip-flops. The chains are stitched in the flow. In the RTL the
engine's ``scan_out`` is tied low and the top's ``scan_out`` carries engine
7's.

Change ``scan_en`` only while ``clk`` and ``pclk`` run at the shift period of
5 ns, at most 2,000 ps after a rising edge, and capture at that period too.
That leaves 3,000 ps before the next edge, and ``scan_en`` reaches every scan
enable and clock gate at most 1,883.9 ps after the port at SS (run T35 with
E21, flat timing).
