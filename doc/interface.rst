Forwarder interface
===================

The forwarder (``bier_fwd``) takes one BIER header a cycle on its west port and
sends one replica for each target neighbor on one of eight east ports. It is
configured over APB. Inside it, eight copies of the engine partition
(``bier_engine``, instances ``u_engine_0`` to ``u_engine_7``) do the lookups.
This page gives what is seen at the ports and in the registers of both levels,
with the outcome wherever two requests meet on one resource.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Frequency
     - Use
   * - ``clk``
     - 1.125 GHz (888 ps), 200 MHz in scan shift
     - every port but APB, all tables, BIST
   * - ``pclk``
     - 100 MHz, asynchronous to ``clk``, 200 MHz in scan shift
     - APB ports

Both resets are active low and asynchronous at the pins. Each enters through
a two-flop synchronizer in its own domain, and every flip-flop behind it uses a
synchronous reset.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum length
     - What it clears
     - What it leaves
   * - ``rst_n``
     - 8 ``clk`` cycles
     - Every core register: skid buffers, queues, loop contexts, credits,
       counters, variant counts, BIST state (all macros read "not run"), the
       forwarding enable, and the core half of the APB handshake.
     - SRAM contents, the table staging registers, and every register of the
       ``pclk`` domain.
   * - ``presetn``
     - 4 ``pclk`` cycles
     - The APB half of the handshake and the APB read data register.
     - All core state, tables and forwarding.

From the third cycle after ``rst_n`` falls until two cycles after it rises
(the synchronizer's delay), ``hdr_ready`` and every ``rep_valid`` are low.
Forwarding stays off after a core reset until software sets ``CTRL.ENABLE``. From the third ``pclk`` cycle after
``presetn`` falls until it rises again, ``pready`` is low and ``psel`` is
ignored.

A core reset drops every header and replica inside the forwarder, without
counting them. The eight engines leave reset in the same cycle, two cycles after
the top's core logic (one register in the top and one in the engine), so the
engines take ``hdr_`` and ``tbl_`` transfers from the second cycle after their
``rst_n`` rises. Forwarding stays off until software sets ``CTRL.ENABLE``, which
comes much later.

A reset of either domain alone leaves the APB handshake idle. An APB access
that a core reset cuts ends either with OKAY, when the core had finished it and
its acknowledge was already on the way, or with ``pslverr``. The core half
answers a request that is still up when it leaves reset with an error, and the
APB half ends the access once it has seen the core in reset for four ``pclk``
cycles in a row. A write that ends with ``pslverr`` this way may or may not
have taken effect, and software repeats it. An access sampled from the third
``pclk`` cycle after ``rst_n`` falls until 70 ``clk`` and four ``pclk`` cycles
after it rises ends with ``pslverr`` at once and has no effect. Earlier in a
core reset the APB half has not yet seen it, and the access ends as one that
the reset cuts. The core half waits 64
``clk`` cycles after its reset before it takes a request, longer than the APB
half's reset synchronizer, so that after both resets at once (at power-on, from
any state) it never takes a request that an APB half not yet reset left up.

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
     - transfer done
   * - ``pslverr``
     - 1
     - out
     - ``pclk``
     - south
     - transfer failed, valid with ``pready``
   * - ``scan_en``
     - 1
     - in
     - none
     - south
     - scan shift enable, also the clock gates' test enable
   * - ``scan_in``
     - 73
     - in
     - none
     - south
     - chain inputs; chains 0 to 71 are ``clk`` chains, chain 72 is the
       ``pclk`` chain
   * - ``scan_out``
     - 73
     - out
     - none
     - south
     - chain outputs

Every output of the top comes from a flip-flop. ``hdr_ready`` is the west skid
buffer's "not full" register, and ``rep_valid[e]`` and ``rep_data`` come from
engine ``e``'s east skid buffer.

Stream formats
--------------

.. list-table::
   :header-rows: 1

   * - Bits
     - Header (``hdr_data``)
     - Replica (``rep_data`` slice)
   * - 255:0
     - BitString
     - BitString for this neighbor: header bits that are in the neighbor's mask
   * - 275:256
     - entropy
     - neighbor's label
   * - 287:276
     - set identifier
     - egress port
   * - 319:288
     - packet handle
     - packet handle

Both streams are valid/ready: a transfer happens at a rising edge of ``clk``
where valid and ready are both high. Valid, once high, is held with its data
until the transfer. Ready may change at any time.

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
  ``VARIANTS``. The variant of a header is ``hash[7:0] mod count``.

Lookup
  The map word at the lowest set bit position ``b`` of the remaining BitString
  gives the neighbor ``n`` in nibble ``4t+3:4t``, where ``t = 4*set +
  variant``. The mask and port tables are read at ``64*set + 16*variant + n``.

Replica and clear
  If the neighbor's 256-bit mask holds bit ``b``, a replica is sent with
  BitString ``bits & mask``, label and port from the port table, and the
  header's handle, and the remaining BitString becomes ``bits & ~mask``. If
  the mask does not hold bit ``b``, no replica is sent, only bit ``b`` is
  cleared, and ``MISS_COUNT`` counts the event. Every header therefore ends, and no
  other bit is lost.

Order
  Replicas of one header leave in increasing order of ``b`` on one east port.
  Replicas of one flow leave in header order. Replicas of different flows on
  one port may interleave, and their order is free.

Rate
  Each engine sends at most one replica a cycle. One header is served at one
  replica every three cycles, and three headers of different flows together
  give one replica a cycle.

Latency
  With no contention, the first replica of a header is at the east port
  register (``rep_valid`` high at the port) at most 15 cycles after the edge
  where the header was taken at the west port. The planned figure is ten
for engines 0 to 3 and eleven for engines 4 to 7, whose headers pass the
header repeater (plan, Latency). Headers of one flow go to one engine, so the
repeater changes no order within a flow.

Forwarding enable
  While ``CTRL.ENABLE`` is clear, ``hdr_ready`` is low. It is cleared by a core
  reset and by a BIST start, and only software sets it.

Fairness
  A context refused a replica queue entry in its decision cycle is served
  before any context that was refused later, so no header waits without limit
  while ``rep_ready`` is high at least one cycle in every N, for any pattern.

APB
---

The APB port follows the AMBA APB protocol with wait states. A transfer is
sampled when ``psel`` is high and ``penable`` low (setup phase), and ends in the
first access-phase cycle with ``pready`` high. Every register lives in the core
domain, so each access crosses to ``clk`` by a four-phase handshake (request
up, acknowledge up, request down, acknowledge down) with two-flop
synchronizers. The address, write data and read data that cross are held
stable by the handshake and have no reset. An access takes about eight
``pclk`` cycles.

A transfer ends with ``pslverr`` high, and with no effect, when:

* the address is not in the table below,
* it writes a read-only register or reads a write-only one,
* the core is in reset when the access is sampled,
* it is a table write (``TBL_WRITE`` or ``VARIANTS``) while BIST is waiting or
  running,
* it sets ``CTRL.ENABLE`` while BIST is waiting or running,
* it starts BIST while BIST is waiting or running, or writes an illegal table
  select.

A write of ``BIST_CTRL`` with both ``START`` and ``ABORT`` set starts BIST when
it is idle, and ends with ``pslverr`` and no abort when it is busy.

A transfer is taken when ``psel`` is high while the slave is idle, so
``penable`` and ``paddr[1:0]`` are not read. ``pready`` never rises in the
setup phase, because the handshake takes several cycles.

Reads have no side effects, and table writes are idempotent. An access cut by a
core reset can therefore be repeated after the reset. The staging registers
have no reset, so a ``TBL_WRITE`` repeated after a core reset still writes the
staged word.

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
       BIST ran to its end; bit 4 ``BIST_FAIL``: a macro failed in the last
       BIST; bit 5 ``BIST_ABORTED``: the last BIST was aborted; bit 6
       ``IDLE``: no header or replica is inside the forwarder
   * - 0x00C
     - ``BIST_CTRL``
     - WO
     - none
     - bit 0 ``START``: write 1 to start; bit 1 ``ABORT``: write 1 to abort.
       Reads end with ``pslverr``.
   * - 0x010
     - ``TBL_WRITE``
     - WO
     - none
     - bits 7:0 word index, bits 10:8 table (0 map, 1 mask low, 2 mask high,
       3 port). A write broadcasts the staged data to every engine.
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
     - core cycles of the last BIST, from the start to the end of March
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
       first failing address. ``m = 4e + k`` for engine ``e`` and macro ``k``
       (0 map, 1 mask low, 2 mask high, 3 port).

Counters are 32 bits, wrap, and are cleared only by a core reset.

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

A table write is broadcast to every engine in one cycle, and each engine
applies it within four cycles by skipping one loop slot. Each read of a macro
sees either the whole old word or the whole new one. A header in a context when
the write arrives may see the old word on some iterations and the new one on
later ones, and the two halves of a mask are written by two transfers. To
change a neighbor's entry without a mixed lookup, stop the traffic of that set,
or write a variant that no set uses yet and then raise the set's variant count.
A change of ``VARIANTS`` applies to headers that enter an engine after it.

BIST
----

``BIST_CTRL.START`` clears ``CTRL.ENABLE``, sets every macro's state to
"running" and starts the flush. During the flush the top drops the headers in
its west skid buffer, hash and dispatch stages, and each engine drops its queued
headers and ends its contexts at their next decision cycle. Every dropped
header is counted in ``DROP_COUNT``. Replicas already formed leave normally.
``STATUS.BIST_WAIT`` is high until the top's header stages are empty, every
credit has returned, every engine is idle and every east skid buffer is empty.
March then starts, and ``STATUS.BIST_RUN`` is high.

March C- runs on all 32 macros at once, with a solid and a checkerboard data
background, 5,120 operations in all. In the checkerboard, bit ``i`` at address
``a`` is the background bit XOR ``i[0]`` XOR ``a[0]``. When it ends, each macro's
state is "passed" or "failed", with the first failing address. The tables'
contents are then lost: software must rewrite them and set
``CTRL.ENABLE``.

``BIST_CTRL.ABORT`` ends a wait or a March at once. The macros then read "not
run", ``STATUS.BIST_ABORTED`` is set, and forwarding stays off. After an abort
during March the tables are partly overwritten and must be rewritten; an abort
during the wait leaves them intact. A forwarder
whose ``rep_ready`` is held low can stay in the wait without limit, and an
abort is the way out.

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
     - west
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
     - west
     - table write
   * - ``tbl_select``
     - 3
     - in
     - west
     - 0 map, 1 mask low, 2 mask high, 3 port, 4 variant counts
   * - ``tbl_index``
     - 8
     - in
     - west
     - word index
   * - ``tbl_data``
     - 128
     - in
     - west
     - word, laid out as the staged word; variant counts in bits 7:0
   * - ``bist_enable``
     - 1
     - in
     - west
     - BIST owns the macros
   * - ``bist_flush``
     - 1
     - in
     - west
     - drop every header, queued or arriving
   * - ``bist_addr``
     - 8
     - in
     - west
     - March address
   * - ``bist_write``
     - 1
     - in
     - west
     - write the background to every macro
   * - ``bist_compare``
     - 1
     - in
     - west
     - read every macro and compare with the background
   * - ``bist_background``
     - 2
     - in
     - west
     - bit 1 checkerboard, bit 0 data value
   * - ``bist_fail``
     - 4
     - out
     - east
     - compare failed, one bit for each macro (0 map, 1 mask low, 2 mask
       high, 3 port)
   * - ``stat_idle``
     - 1
     - out
     - east
     - no header queued or in a context, replica queue and output register
       empty, no credit owed
   * - ``stat_drop``
     - 1
     - out
     - east
     - one pulse for each dropped header
   * - ``stat_miss``
     - 1
     - out
     - east
     - one pulse for each mask that lacked its own bit
   * - ``scan_en``
     - 1
     - in
     - west
     - scan enable, clock gates' test enable
   * - ``scan_in``
     - 72
     - in
     - west
     - chain segment inputs
   * - ``scan_out``
     - 72
     - out
     - east
     - chain segment outputs

Engine timing rules
~~~~~~~~~~~~~~~~~~~

* The top sends a header to an engine only with a credit. Its credit count for
  each engine starts at the header queue depth after a core reset.
* ``stat_idle`` is low in reset, and also while a drop pulse is owed.
* A replica queue entry is one of the queue's ``QUEUE_DEPTH`` slots; the output
  register is not counted. A slot is freed when its replica moves to the output
  register, and can be reserved again in that cycle.
* ``hdr_credit`` is a single-cycle pulse. An engine owes at most one credit for
  each header it was sent, and returns them at most one a cycle.
* ``rep_valid`` and ``rep_data`` change only after a transfer, or when the
  output register is empty.
* A ``bist_compare`` command at the port in cycle ``c`` gives its result on
  ``bist_fail`` in cycle ``c + 3``, one cycle long. A ``bist_write`` and a
  ``bist_compare`` can come in consecutive cycles to one address.
* ``bist_enable`` is raised only while the engine is idle and ``bist_flush`` is
  high. While it is high the engine makes no functional access to a macro.
* A table write at the port in cycle ``c`` is applied to the macro by cycle
  ``c + 4``. Writes may come in consecutive cycles.

Scan
----

Chains hold at most 800 flip-flops. Chain ``k`` (0 to 71) runs from
``scan_in[k]`` through segment ``k`` of engines 0 to 7 in turn and then
through a segment of top ``clk`` flip-flops to ``scan_out[k]``. Each engine
segment ends on a lockup latch. Chain 72 holds the ``pclk`` flip-flops. The
chains are stitched in the flow; in the RTL the engine's ``scan_out`` is tied
low and the top's ``scan_out`` carries engine 7's.
