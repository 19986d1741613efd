Test plan
=========

The forwarder is verified at its top ports against a reference model written
from the specification and the Forwarder interface, before and apart from the
RTL. The model generates test cases with their expected replicas and counts.
The self-checking testbench (``bier_fwd_tb``, with the forwarder as ``dut``)
plays each case through the ports and checks every replica against it. Its
author did not write the RTL. The installed ``signoff`` command then runs the
same testbench on the RTL and on the netlists, and judges timing, layout and
the decks. A few scripts of the project's own cover what the command does not
measure.

Results are not kept here. Each run that decides something is recorded in
runs/, with its figures and the run that gave them. Until a run has passed, the
figures below are targets, not results.

Reference model
---------------

The model (model/, Python standard library only) is functional. It gives which
replicas each header produces, in which order and on which engine, and the drop
and miss counts, but not their cycles. It covers the CRC-16 dispatch, drops,
the variant choice, the table layout, the mask-and-clear loop with the rule for
a mask that lacks its own bit, replica contents and the order within a flow.
Its ``Scoreboard`` applies the same checking rule as the testbench.

``make cases`` regenerates the case files in tests/cases/ from a fixed seed,
so a regenerated file equals the committed one. The Forwarder test cases page
in that folder gives the file formats and each case's counts.

.. list-table::
   :header-rows: 1

   * - Case
     - What it exercises
     - Finding
   * - ``basic``
     - a few tables over sets 0 and 1, several variants, bits 0, 127, 128 and
       255
     -
   * - ``workload``
     - 16 replicas for every header, distinct flows spread over all engines
     - DR-4
   * - ``latency``
     - one header on a fresh forwarder, then one lone flow
     -
   * - ``order``
     - back-to-back headers of one flow mixed with other flows on one engine
     - DR-3
   * - ``miss``
     - masks that lack their own bit, starting with BitString {0, 2}
     - DR-2
   * - ``drops``
     - sets above 3 (including 2048) and zero BitStrings among good headers
     -
   * - ``variants`` to ``variants3``
     - every variant-count code on every set, hash bytes near 255
     - DR-7
   * - ``stress``
     - all sets and variants, short and long BitStrings, misses and drops
     -
   * - ``sweep``
     - every bit position of every engine as a header's lowest bit, and as the
       next bit after a clear
     -
   * - ``flows``
     - four flows on every engine in bursts of same-flow headers, with drops
       after about one header in four
     - DR-3, R2-1
   * - ``random``
     - the ``workload`` layout with every entropy drawn at random, so that the
       hash alone picks each header's engine
     -

``make model-test`` runs the model's own checks under pytest. They include the
CRC of two entropies worked by hand, the case of DR-2, a drop, ``mod 3`` near
255, the scoreboard's rejection of a replica that overtakes its flow, and a
check that the committed cases regenerate unchanged.

Testbench runs
--------------

The testbench reads its case by ``+case=NAME`` and its run by ``+test=NAME``,
and uses the project's behavioral models of the three macros. It runs from the
repository root, with ``+period_ns=0.888`` for ``clk``. Some runs drive
``pclk`` faster than 10 ns to shorten table setup, but at least one uses the
nominal period. A run passes when its last line is ``BENCH PASS``. It fails on
any mismatch, which it reports with the expected and actual value and the
cycle, and on a watchdog. All twelve runs together must finish in under 40
seconds, because gate simulation and mutants repeat them.

A probe bound to the handshake registers (for one run, not part of the
bench) showed where the per-cycle sweeps land. The core reset sweep acts on
the core half in every state it takes in an access: each stage of the request
synchronizer rising and falling, the acknowledge held, and the acknowledge
down while the APB half still sees it. The APB reset sweep, over both
periods, acts on the APB half in every state with each stage of the
acknowledge synchronizer, before and after the core answered. The APB half's
one-cycle wait state before it raises the request is reached only at the
1 ns ``pclk``, because at 10 ns it ends before a reset that falls with
``psel`` can act.

The new reset checks were seen to fail on two faults planted in a scratch copy
of the RTL. A core half that takes a request still up after its settle window
as new, instead of refusing it, fails the ``VARIANTS`` check of the 14 ns
sweep in ``+test=core_reset`` (seven errors). An APB half whose alive flag
resets low refuses the access in the first ``pclk`` cycle after an APB reset,
and fails that check in ``+test=apb_reset`` along with older ones.

The design's own assertions are turned off at time zero and on again just
before the power-on reset is released. Gate-level runs start every register
from random values or all ones, and the engines' queue checks would otherwise
judge that state before the reset has acted.

A line ``FIGURE NAME VALUE`` becomes the sign-off figure ``bench_NAME``, and the
top's goals hold four of them to the specification.

.. list-table::
   :header-rows: 1

   * - Run
     - What it checks
     - Figure
     - Findings
   * - ``+test=workload +case=workload,random``
     - Every engine loaded, ``rep_ready`` high, a header offered every cycle.
       Every replica is checked. The run with ``+case=workload`` alone gives
       the activity for power. The ``random`` case then runs the same way, with
       the engines in hash order, and its rate is a measurement with no target.
       Its one dispatch register waits behind whichever engine is out of
       credits, so it reads below the balanced figure.
     - ``replicas_per_cycle``, at least 7.8 over the steady window.
       ``replicas_per_cycle_random``, 6.58 in the bench run
       ``test=workload,case=workload,random,pclk_ns=1`` of ``make bench``
     - DR-4
   * - ``+test=latency +case=latency``
     - Cycles from the edge where a header is taken at the west port to the
       edge where its first replica is valid at the east port, and the
       interval between replicas of a lone flow.
     - ``first_replica_cycles`` at most 15 (planned 10), ``loop_cycles`` at
       most 3
     -
   * - ``+test=mbist``
     - BIST over all 32 macros, every state "passed". Afterwards
       ``hdr_ready`` stays low until ``CTRL.ENABLE`` is set, and the tables
       must be rewritten.
     - ``bist_cycles`` below 20,000 (planned about 5,130)
     - DR-7, DR-15, DR-17
   * - ``+test=mbist`` with ``+bist_fault``, ``+bist_fault_addr`` and
       ``+bist_fault_bit``
     - A read fault planted in one macro model. Exactly that macro reads
       "failed", and its first failing address over APB equals the planted
       one.
     -
     - DR-8, DR-17
   * - ``+test=backpressure``
     - ``rep_ready`` low for 1, 2 and 100 cycles on one engine and on all,
       then random ``rep_ready`` with random ``hdr_valid`` gaps. No replica
       lost or repeated, order kept.
     -
     - DR-1
   * - ``+test=fairness``
     - The ``flows`` case at full rate, then ``rep_ready`` on every engine high
       one cycle in 3, 4, 5, 6 and 7, with at least three flows in flight on
       each. Two replicas of one header are never more than ``3N + 3`` cycles
       apart, and each header's first replica waits within a bound derived in
       the testbench. The ``lossy`` case, whose empty masks mix hits and
       misses in every engine, runs at periods 4 and 5, judged on headers
       without misses.
     -
     - R2-1
   * - ``+test=core_reset``
     - ``rst_n`` low for its minimum of 8 cycles in mid-traffic. No stale
       replica afterwards, ``hdr_ready`` low until the enable is set, counters
       zero, an APB access and a header right after the reset. Also a core
       reset in each phase of an APB read and write, which must end with
       PSLVERR or a correct access, never wrong data with OKAY, swept again at
       a 14 ns ``pclk`` with a write of ``VARIANTS`` added (see below), where
       the request outlasts the settle window. A write sampled about 30 ns
       after ``rst_n`` rises, inside the 64-cycle settle window, must end with
       PSLVERR in its first access cycle and have no effect. Then ``rst_n``
       falls once on every ``clk`` cycle from the rise of ``psel`` to three
       ``pclk`` cycles past its fall (107 cycles at 10 ns), with a read of
       ``ID``, a write of
       ``TBL_DATA0`` (kept by the reset) and a write of ``VARIANTS`` (cleared
       by it) each time. A cut ``VARIANTS`` write must leave it clear whatever
       the response, since the core takes it only before its reset. Last, an
       access whose setup phase is the first ``pclk`` cycle after ``rst_n``
       rises must end with PSLVERR, and a header offered from the first
       ``clk`` cycle after it must wait for ``CTRL.ENABLE`` and then forward.
     -
     - DR-5, DR-6, DR-7
   * - ``+test=apb_reset``
     - ``presetn`` low for its minimum of 4 ``pclk`` cycles in mid-access
       and in mid-traffic, traffic going on, and the first access after it.
       Both resets together from a random state. Then ``presetn`` falls once
       on every ``pclk`` cycle from the rise of ``psel`` to three ``pclk`` and
       four ``clk`` cycles past its fall, for a read and a write, at the run's
       1 ns ``pclk`` and at 10 ns. A write driven in the third and fourth
       cycles of an APB reset must be ignored, and a read and a write whose
       setup phase is the first ``pclk`` cycle after ``presetn`` rises must end
       OKAY with their effect. Last, eight rounds of one reset at its minimum
       length from a random state (``rst_n`` alone, ``presetn`` alone or both
       at random offsets, random ``rep_ready`` and gaps, an engine stalled, an
       access in flight, and in two rounds a BIST start before the reset). A
       core reset must give the reset values and every macro "not run". After
       an APB reset alone the traffic must finish with exact counters, and a
       BIST must end with every macro "passed". Each round ends with a checked
       traffic pass.
     -
     - DR-6
   * - ``+test=tables``
     - APB reads and table writes during full-rate traffic, with the outcome
       of the Forwarder interface (Table writes and traffic). Every PSLVERR
       case, including a table write during BIST. Every macro reads "not run"
       before any BIST.
     -
     - DR-10, DR-16
   * - ``+test=bist_traffic``
     - BIST started in mid-traffic: flushed headers counted as drops, formed
       replicas delivered, no replica with March data. Headers stream until
       the START write completes (the last was taken four cycles before it),
       and none leaves a replica after BIST; the exact core cycle of START
       cannot be chosen from the ports. ``STATUS.IDLE`` reads 0 while an
       engine holds headers behind a low ``rep_ready``. With
       ``rep_ready`` held low on one engine, the wait shows in ``STATUS`` and
       ``ABORT`` ends it.
     -
     - DR-8, R2-2
   * - ``+test=directed``
     - The cases ``basic``, ``miss``, ``order``, ``drops``, ``variants`` to
       ``variants3`` and ``sweep`` in turn, with a core reset between them.
     -
     - DR-2, DR-3, DR-7
   * - ``+test=stress +case=stress``
     - Random ``hdr_valid`` gaps, random ``rep_ready``, table rewrites and
       counter reads during traffic.
     -
     -

Three RTL changes after the first full pass are proved by SymbiYosys and pass
every run above: the east port's two-entry rewrite (tests/formal/east_port,
equal at every port to the earlier port), and an APB access that a core reset
cuts ending with ``pslverr`` (tests/formal/apb_reset, review DR-6). The third,
the BIST commands registered once, moves a start and an abort one core cycle
later. The bench checks the last two in these runs:

* ``+test=core_reset`` writes ``VARIANTS`` to 0xb4 and reads it with ``rst_n``
  low for 8 cycles. The fall of ``rst_n`` is stepped by a tenth of a ``pclk``
  period from the rise of ``psel`` to three periods past the end of an
  undisturbed access, at ``pclk`` 10, 14 and 1 ns. The reset acts at edge
  ``r + 2``, 2.5 ``clk`` periods after ``rst_n`` falls. If that is before the
  ``pclk`` edge that raises ``pready`` the access must end with ``pslverr``,
  and if after it, OKAY with 0xb4. OKAY with 0 or any other value is an error,
  and an instant where the two edges coincide is not judged. The same sweep
  over a write of ``ID``, which the core refuses, must end with ``pslverr`` at
  every offset. Each sweep must place the reset both before and after the
  ``pready`` edge.
* Both ``+test=mbist`` runs switch to a 1 ns ``pclk``. A ``TBL_WRITE`` right
  after ``START`` must end with ``pslverr``, and ``STATUS`` must then show wait
  or run. Right after ``ABORT``, ``STATUS`` must show ``BIST_ABORTED`` with
  wait, run and done clear, and every ``BIST_MACRO`` must read "not run" with
  address 0.
* The same runs then place an ``ABORT`` at the end of March. One abort in
  mid-March calibrates the delay, because ``BIST_CYCLES`` names the cycle an
  abort acted in. The ``ABORT`` is then stepped a cycle at a time until one
  run is aborted in its last cycle (5,129 in both runs) and one finishes, in at
  most 14 runs. Every run must read fully aborted (every macro "not run" at
  address 0, at most the full count) or fully done (every macro passed, or the
  planted one failed at its address, and the full count), never a mix.

The new checks were run on faults planted in scratch copies of the RTL, built
and run outside sign-off:

.. list-table::
   :header-rows: 1

   * - Planted fault
     - Run
     - Result
   * - ``response_error`` resets to 0 in the core half
     - ``+test=core_reset``
     - 115 errors. The 60 printed are OKAY after a reset that acted before
       the ``pready`` edge, and OKAY for the refused ``ID`` write, at the
       10 ns and 14 ns periods.
   * - A request still up after the settle window served as new
     - ``+test=core_reset``
     - Not caught by the new sweeps. At all three periods the APB half gives
       up on a core seen in reset for four ``pclk`` cycles before the settle
       window ends, so the read served late is never answered. The older
       ``VARIANTS`` write check of the 14 ns sweep fails (seven errors).
   * - A finish that beats an abort in the macro states
     - both ``+test=mbist`` runs
     - One error each: aborted in BIST cycle 5,129 with the running macros
       read as passed.
   * - An abort that clears only half of the macros, and ``TBL_WRITE`` not
       refused while BIST is busy
     - both ``+test=mbist`` runs
     - Errors from the access after ``START``, the access after ``ABORT``,
       and every abort in the end-of-March steps.

Still missing: no planted fault has reached the check against OKAY with 0 in
the ``VARIANTS`` read sweep. The bench cannot see the core cycle of an access,
so the one cycle between that cycle and the action of ``START`` or ``ABORT``
is not measured, only its outcome. ``prdata`` after a read that ends with
``pslverr`` is not judged. In the RTL runs every synchronizer resolves at its
first edge, so a late resolution is not exercised.

Project scripts
---------------

These checks are the project's own. Each reports its progress and fails when
it cannot run.

.. list-table::
   :header-rows: 1

   * - Check
     - What it checks
     - When
     - Findings
   * - scan shift simulation
     - Shifts a pattern through each of the 73 chains of the stitched netlists
       in ``shift`` mode and checks that it comes out intact after exactly the
       chain's length, at most 800 flip-flops.
     - ``make signoff``
     -
   * - four-state reset check
     - A short Icarus simulation from an all-unknown start. After both resets at
       their minimum length, no control output (``hdr_ready``, ``rep_valid``,
       ``pready``, ``pslverr``) is unknown.
     - ``make signoff``
     - DR-5
   * - flat timing
     - OpenSTA on the top's netlist with all eight engines' netlists, each
       level's extracted parasitics and the top's SDC of each mode, at SS and
       FF, with the engine's own exceptions on each copy (setup from its
       ``scan_in`` and to its ``scan_out`` pins is off in func and mbist, as
       in the engine's constraints). It checks the engine budgets of the plan
       across the boundary, ``rep_ready`` into the pop logic above all.
     - ``make signoff``
     - DR-1, DR-12
   * - scan hold-off check
     - On the final netlists, every engine ``scan_out`` pin at the top and
       every ``scan_in`` port inside the engine reaches only scan inputs,
       engine ``scan_in`` pins and chain ports, through buffers, inverters
       and lockup latches, and every scan flop's SE follows ``scan_en``
       through buffers and an even number of inverters. Each flop's
       Liberty function is read to confirm that SE low selects D. This is
       the proof behind the top's setup false paths through the engines'
       chain pins in ``func`` and ``mbist``. Ten planted faults in
       ``tests/cases/scan_hold_off`` must each fail
       (``make check-scan-hold-off-fault``, part of ``make ci``).
     - ``make signoff``
     -
   * - n-well tap check
     - On the top's merged GDS, every merged n-well piece, inside the
       engines too, overlaps the n-tap of a tap cell placed with its full
       transformation. It stands in for sign-off's lvs ``wells`` item at
       the top, which counts untapped wells inside the engines that the
       engine's own sign-off passes. Planted faults (an extra well, an
       engine without taps, missing inputs) must each fail
       (``make check-wells-fault``).
     - ``make signoff``
     -
   * - floorplan and scan check
     - Starting utilization (the engine only), keep-outs, pin sides and pin
       layers, macro and engine orientation, channel widths, the engine's M6
       corridors, and the number and length of the chains. Planted faults
       must each fail: in the placed engine a turned map macro, ``hdr_valid``
       on the east edge and a corridor without its mirror image; in the
       top's final database an engine of column B turned R180 and
       ``hdr_valid`` on the east edge (``make floorplan-check-top-fault``).
     - CI (``make floorplan-check``, the placed engine); ``make signoff``
       (``make floorplan-check-top``, the top's final database)
     - DR-11, DR-14
   * - ``scan_en`` timing
     - In ``shift``, every scan enable (the SE pin of each scan flop and clock
       gate) ends a timed path from ``scan_en``, in the engine alone and
       flat, with setup at SS and hold at FF. The report gives the latest
       arrival after the port. The engine's shift constraints with
       ``scan_en`` held by case analysis must fail
       (``make check-scan-en-fault``).
     - ``make signoff`` (``make check-scan-en``, ``make check-flat-timing``)
     -
   * - top floorplan track count
     - Wires against tracks at every height of the vertical channel and in
       each horizontal channel, for each orientation of column B.
     - top floorplan
     - DR-9, R2-3

Sign-off command
----------------

``signoff`` runs once for each level, the engine first, from
signoff/bier_engine.toml and signoff/bier_fwd.toml. The engine is tested where
it stands, by the top's testbench.

.. list-table::
   :header-rows: 1

   * - Group
     - Checks
     - What it judges here
     - Findings
   * - function
     - ``bench``, ``mutants``, ``coverage``, ``gatesim``
     - Every run on the RTL. Mutants caught by the runs. Line and branch
       coverage from RTL freeze on. Every run on the synthesized and final
       netlists from three random starts and from all ones, with the project's
       macro models.
     - DR-1 to DR-8, DR-10, DR-15 to DR-17, R2-1, R2-2
   * - logic
     - ``size``, ``equiv``, ``rtl``, ``structure``, ``crossings``
     - Cell count against the plan, equivalence of the final netlist, no
       latch or loop but the clock gates and lockup latches, and a listed
       scheme for every crossing between ``clk`` and ``pclk``.
     - DR-6
   * - timing
     - ``corners``, ``parasitics``, ``slack``, ``clocks``, ``electrical``,
       ``sdc``, ``constrained``, ``exceptions``
     - Setup and hold in ``func``, ``shift`` and ``mbist`` at SS and FF with
       extracted parasitics and 5% OCV, port budgets from the mean clock
       arrival, and a written reason for every exception.
     - DR-1, DR-12
   * - layout
     - ``placement``, ``macros``, ``grid``, ``routing``, ``antenna``,
       ``power``, ``ir``
     - Legal placement with taps, macros on the grid, every supply pin
       connected, a clean route, power on the workload run and the static
       drop within 0.5% in the engine and 2.5% in the top.
     - DR-9, DR-13, DR-14, R2-3
   * - decks
     - ``drc``, ``lvs``
     - The kit's DRC and LVS on each level's GDS.
     -
   * - project
     - ``lock``, ``levels``, ``goals``, ``record``
     - The locked limits, the engine's own pass under the top, and the goals
       for replicas a cycle, first-replica latency, loop interval and BIST
       cycles.
     - DR-4, DR-15

CI runs on every landing: the model's checks, ``signoff run --only
lock,design,bench`` (with ``mutants`` once the testbench passes and
``coverage`` from RTL freeze), the engine's flow through global placement,
``signoff run --early`` on both levels and the floorplan and scan check. ``make
signoff`` rebuilds both levels from a clean checkout to GDS and runs the whole
command and the project's scripts. It takes hours and runs outside CI.

Mutants that no port shows
~~~~~~~~~~~~~~~~~~~~~~~~~~

The logic below changes no port of the forwarder when it is mutated as shown,
so a mutant drawn there survives every run. The testbench sees only the ports,
and no run can catch these mutants. The bar of the ``mutants`` check allows
for a few such survivors.

.. list-table::
   :header-rows: 1

   * - Logic
     - Mutant
     - Why no port shows it
   * - ``same_flow`` in the header queue
     - any bit stuck at 0
     - A queued header waits for every older queued header of its flow. The
       queue also takes the oldest eligible header, and headers of one flow
       meet the same busy contexts, so the older one is taken first anyway.
       The head of the queue is the same in every cycle. Proved below.
   * - ``settled`` of the engine's credit counter (``u_credit``)
     - stuck at 1
     - ``stat_idle`` can then rise while the engine still owes a credit. It
       feeds only the forwarder's idle flag, which also needs every credit
       count of the dispatch at its reset value. A credit that the engine owes
       is one that the dispatch has not yet counted back, so the flag rises in
       the same cycle as before, and ``STATUS.IDLE``, the BIST wait and
       ``BIST_CYCLES`` do not change. Proved below.
   * - ``bist_compare`` of a broadcast stage
     - stuck at 1
     - The engine then also compares in March write cycles and in the cycles
       just before and after March, and reads the macros in them. A read does
       not change a macro, and the read fault of the macro models acts only on
       reads that are not writes. The BIST controller records ``bist_fail``
       only in the cycle that belongs to one of its own compares, where the
       result is the same, so the extra results are never seen. Outside BIST
       the engine ignores the line. Proved below, with the macros abstracted.

The first claim is proved by SymbiYosys in tests/formal/same_flow/, whose
README gives the command, the assumptions and the results. A check module bound
into the header queue asserts, in every state reachable from a reset, that the
queue picks the same head with the ``same_flow`` bits held at 0. The same
proof fails, as it must, with one bit held at 1.

The second claim is proved by SymbiYosys in tests/formal/credit_settled/. A
check joins the dispatch, the header stage, one engine and two BIST
controllers as the top does, and forms the mutant's ``stat_idle`` from the
engine's own terms. It asserts that in every cycle in which the top is out of
reset and the two differ, the dispatch's credit count for that engine is below
its reset value. A second assertion bounds the credits that the dispatch holds
by those that the engine still owes. With both assumed, the two controllers,
one fed with each idle flag, give the same outputs in every cycle. Engines 1
and 5 stand for the two columns. The same proof fails, as it must, when the
loop term is also dropped from the mutant's idle flag. It is part of ``make
formal`` and so of CI.

The third claim is proved in tests/formal/bist_compare/. A check joins the BIST
controller, one broadcast stage and one engine, and runs a second BIST port
with ``bist_compare`` held at 1 and a second controller on its fail flags.
Each macro access returns a free word, and the mutant's macros return the
engine's word for the same access. The proof shows that the mutant makes every
access of the engine and the same writes, that the two controllers give the
same outputs, and that the loop never takes a word that differs. The same
proof fails with ``bist_compare`` held at 0. That the loop uses read words only
in those cycles was read from the RTL and not proved, and a macro read was
taken to depend only on its address and contents, as in the testbench's macro
models. Its planted difference needs over 500 cycles to fail (March C- makes
its first compare after 256 writes) and 24 to 37 minutes, so it runs in ``make
formal-long``, part of ``make signoff`` but not of CI. Each README gives the
command, the cut points, the free inputs and the results.
