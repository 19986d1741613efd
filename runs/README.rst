Runs
====

Each row is one run of the flow or of the sign-off command, in the order they
were made. Timing is at SS for setup and FF for hold, with 5% OCV and 27 ps of
setup uncertainty, ideal clocks before the clock tree. The SRAMs have only a
typical view, so every figure on a path through one is an estimate.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold WNS (ps)
     - Overflow
     - DRC
     - Cells
     - Area (um2)
   * - E1, depth 4
     - engine
     - synthesis
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 16,378
     - 6,143
   * - E2, depth 6
     - engine
     - synthesis
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 20,098
     - 6,771
   * - E3
     - engine
     - placement
     - 0 (worst +64.6)
     - 0
     - -5.2
     - not routed
     - not routed
     - 20,199
     - 3,443 cells, 13,734 core
   * - T1
     - top
     - placement
     - -522.7 (-138.7 before repair)
     - -53,555
     - not read
     - not routed
     - not routed
     - about 25,500
     - not read
   * - T2
     - top
     - placement
     - -34.0
     - -60.4
     - -9.6
     - not routed
     - not routed
     - 25,534
     - 4,527 cells

   * - T3
     - top
     - placement
     - -44.4
     - -82.8
     - -9.6
     - not routed
     - not routed
     - 27,770
     - 5,014 cells

   * - T4
     - top
     - global route
     - +14.4 at placement
     - 0 at placement
     - -9.6
     - 70,864 (80% on M2 and M4)
     - not routed
     - 27,767
     - 5,003 cells

   * - E4
     - engine
     - GDS
     - +25.3 (placement estimates on the routed nets)
     - 0
     - +1.1
     - 0
     - 2 (router)
     - 28,867
     - see E4
   * - E5
     - engine
     - GDS, sign-off run
     - -16.0 (sign-off, one endpoint)
     - -16.0
     - +1.2 (sign-off)
     - 0
     - 0
     - 29,882
     - see E5
   * - T9
     - top
     - global route (not converged)
     - -133.2 at placement, -489.8 after the tree
     - -440.5 at placement
     - -88.4 after the tree
     - 347,248 after the first pass
     - not routed
     - 31,795 placed, 45,897 after the tree
     - 6,182 cells placed
   * - E6
     - engine
     - GDS, sign-off run
     - -18.2 (sign-off, one endpoint)
     - -18.2
     - -0.8 (sign-off, two endpoints)
     - 0
     - 0
     - 30,239
     - see E6
   * - E7
     - engine
     - GDS, sign-off run (SIGNOFF PASS)
     - +1.1 (sign-off)
     - 0
     - +0.07 (sign-off)
     - 0
     - 0
     - 30,239
     - see E7
   * - T10
     - top
     - placement, global route (15 rounds, scratch)
     - not read (placed engine views)
     - not read
     - not read
     - 327,600 after the first pass, 119,815 after 15 rounds
     - not routed
     - 31,282
     - not read
   * - T11
     - top
     - clock tree (stopped by the buffer limit)
     - +8.5 at placement, -301.2 after the tree's setup repair
     - 0 at placement
     - -23.0 at placement, -286.4 after 9,661 hold buffers
     - 129,776 after 15 rounds (scratch, placed database)
     - not routed
     - 32,287 placed
     - 5,883 cells placed
   * - T11c
     - top
     - clock tree on T11's placement (scratch)
     - -110.6 after the tree's repair
     - not read
     - -9.4 after 12,818 hold buffers
     - not routed
     - not routed
     - 46,462 after the tree
     - not read
   * - T12
     - top
     - placement (taken out)
     - -515.8 at placement
     - -3,813.2
     - -23.2
     - not routed
     - not routed
     - not read
     - not read
   * - T13
     - top
     - clock tree
     - -37.8 at placement, -202.3 after the tree
     - -585.1 at placement
     - -23.7 at placement, -10.4 after 12,512 hold buffers
     - global route stopped by hand in its second pass of 15 rounds
     - not routed
     - 46,048 after the tree
     - not read
   * - T14
     - top
     - clock tree
     - -312.0 at placement, -342.9 after the tree
     - -4,919.3 at placement
     - -24.5 at placement, -20.4 after 10,504 hold buffers
     - not read: its global route after the tree (scratch, 15 rounds a pass) ran into a third pass and was stopped by hand
     - not routed
     - 30,920 placed, 42,721 after the tree
     - not read
   * - T15
     - top
     - clock tree
     - -237.4 at placement, -356.3 after the tree
     - -3,805.7 at placement
     - -24.4 at placement, -9.8 after 10,394 hold buffers
     - not run
     - not routed
     - 30,783 placed, 42,525 after the tree
     - not read
   * - T16
     - top
     - clock tree
     - -81.6 at placement, -203.0 after the tree
     - -550.3 at placement
     - -24.1 at placement, -12.1 after 13,145 hold buffers
     - 247,549 at the first pass after the tree (scratch)
     - not routed
     - 30,877 placed, 45,326 after the tree
     - not read
   * - T17a
     - top
     - placement
     - -126.1 (the core reset into the column-B repeater's credit register)
     - not read
     - -23.8
     - not run
     - not routed
     - 30,663
     - 5,954
   * - T17b
     - top
     - placement
     - -106.4 (a counter's input register by its far source)
     - -2,517.4
     - -24.2
     - not run
     - not routed
     - 30,541
     - 5,963
   * - T17
     - top
     - detailed route
     - +9.4 at placement, -175.6 after the tree, -495.5 at global route (no repair there)
     - 0.0 at placement, -24,699.4 after the tree
     - -24.9 at placement, -19.9 after 11,264 hold buffers, -251.2 at global route
     - 47,317 after 12 rounds
     - 198,919 after three rounds of detailed routing
     - 30,638 placed, 45,317 after the tree
     - 5,969 placed
   * - E7b
     - engine
     - whole sign-off rerun on the frozen RTL (E7's database and GDS)
     - +1.1
     - 0.0
     - +0.07
     - none
     - none
     - 20,094 synthesized
     - 4,366 (cells)

T4 is recorded in runs/bier_fwd_place.rst (its congestion table was replaced by T9's):
rows under soft blockages in the channels, so that repair buffers stay near
their nets, and ``scan_en`` left free during repair. Its global route stopped
after ten rounds with overflow, so review finding DR-9 is still open.

T2 predates the broadcast repeaters (run T1's fix). T3 is the first placement
with them (23,321 cells and 8,503 flip-flops at synthesis, 37 SLVT cells).

T5 to T7: the top's global route diagnosed
------------------------------------------

These runs used TOP_THREADS=6. T5 rebuilt the top with run T4's flow on the
placed engine's views (27,739 cells, setup +13.0 ps and hold -9.6 ps at
placement). A three-round global route of it, in a scratch script with the
flow's layers and adjustment, left 361,932 overflow (M4 192,899, M2 125,387,
M6 37,469). Two causes showed.

The global router blocks every routing layer over an instance whose master is
a BLOCK, M7 included, although the engine's abstract obstructs only M1 to M6.
Its resource table gave M7 1,364,942 tracks, against 4,075,453 with the same
master typed CORE. Taking the obstructions off the master did not change the
table. With the master typed CORE in a scratch run, the same placement routed
in ten rounds to 43,736 overflow, against 70,864 in T4. The flow has not been
changed for this.

The guides also held 1,787 nets that ran through an engine's interior on M2 to
M6. Each joins the two sides of an engine column at a height with no channel:
column A's replica buffers in the vertical channel to east skid entries placed
beside an engine (556 nets), west-strip cells to the west pins of column-B
engines, whose broadcast stages the placer had put in the west strip (681),
and header tree buffers that serve one engine of each column (440). No pattern
route has a legal shape for such a net, and rip-up did not finish the detours
of up to 67 um.

T6 put the broadcast stages, the east skid entries and a branch buffer for each
west-to-column-B net in placement regions beside their engines' pins. The
global placer diverged at once (GPL-0304), with any one kind of region alone
too. T7 placed every cell freely and then moved the same groups into their
boxes, legalized and fixed them there. On the routed engine's views it gave
32,177 cells, setup -244.2 ps and hold -65.0 ps at placement, far from T4. Its
three-round global route (scratch script, M2 and M3 at 0.25, M4 to M7 at 0.10,
engine master typed CORE) left 211,109 overflow, 186,150 of it on M6. The nets
across the middle of column A now kept to the channels, but 637 still crossed
column B through an engine, 615 of them to column A's east port registers,
which the boxes had left out. A placement that also holds those registers (T8)
was stopped in its first buffer repair after nearly two hours, with no
figures.

Even with every group boxed, each channel's column-A half would carry about
490 to 520 nets against about 480 tracks (M4 and M6 full): a column-B header
branch (331), that engine's broadcast inputs (155) and a scan link (64). The
next fix proposed is to move the engine's ``tbl_``, ``bist_``, ``scan_in``,
``scan_en`` and ``rst_n`` pins to its south edge and ``scan_out``,
``bist_fail`` and ``stat_`` to its north edge on M5, so that a column-B
engine's broadcast and scan wires drop from M7 into its edge instead of
crossing a channel half (about 220 nets fewer in each). That changes the
planned pin sides and needs a review entry; it has not been made.

A first clock tree of the top, tried on T5's placement only, gave 398 to
1,020 ps of latency at SS and 621 ps of skew: the tree builder put the 33 clock
gates on a tree of their own and delayed the ungated registers by 270 ps to
match. The top's clock tree, routing and GDS scripts are drafts that have not
run as written and are not in the flow. None of
T6 and T7 has been committed to the flow, which stays at T4's placement
script with the scan_out rename. Review finding DR-9 stays open.

T10 and T11: one header copy for column B, and the core reset by location
-------------------------------------------------------------------------

Review finding R4-1 gave column B one header repeater (``u_header_stage``) in
the south strip at the foot of the vertical channel, in place of a branch of
the header bus across each channel's column-A half. The bench passes with it
(first replica 10 cycles). T10 placed the top on the views of a placed engine
(a first start of E6, before its strap change) and routed it globally in a
scratch copy (6 threads):

.. list-table::
   :header-rows: 1

   * - Region
     - T9, first pass
     - T10, first pass
     - T10, 15 rounds
   * - channels, column-A half (M2, M4, M6)
     - 101%, 102%, 99%
     - 66%, 59%, 45%
     - 66%, 57%, 55%
   * - channels, column-B half (M2, M4, M6)
     - 86%, 84%, 82%
     - 87%, 87%, 83%
     - 101%, 101%, 100%
   * - over column B, M6 overflow
     - 74,178
     - 88,361
     - 92,632
   * - total overflow
     - 347,248
     - 327,600
     - 119,815

The column-A halves are clear now. What is left is column B: after 15 rounds
its channel halves are full on all three horizontal layers and about 500 wires
still run across its engines on M6, each worth about 180 gcells of overflow.
Only about 1,100 nets span column B, most of them column A's replica buses, so
something beside those buses fills each 11.3 um lane. One trial (T10b) split
each column-A bus between the lanes below and above its engine by placing each
bit's port register beside its lane. It read 147,113 after 15 rounds, worse, and
was taken out. A lane profile by x, to find the cut that fills (column B's
broadcast stages stand in those lanes, in front of its ``tbl_`` pins), has not
been read.

T10's placement also showed the synchronized core reset reaching far flops
1.1 ns late (-309.6 ps at SS): synthesis had built its tree of BUFx2 and
inverters by fan-out, and placement spread each branch over the die. T11
rebuilds that tree by location, like the scan enable's (311 loads under 46 leaf
and 22 trunk buffers), and resets each broadcast stage with its engine's own
reset copy. T11 is the first top placement that meets setup at SS on the routed
engine's views (E6):

::

   placement    setup +8.5 ps (column_b_data to u_engine_4)   hold -23.0 ps   32,287 cells
   clock tree   registers' mean 864.3 ps at SS, engine pins -17 to -57 ps from their target
                setup -448.0 ps before repair, -301.2 ps after (clock gate enables of the
                east ports and broadcast stages); hold -373.2 ps on 4,620 endpoints, most of
                them scan links; repair stopped at 9,661 hold buffers (RSZ-0060)

The tree builder puts the 34 clock gates on the engines' macro tree (42
sinks), and each gate drives 139 to 331 registers. The gated registers and the
register tree then differ by hundreds of picoseconds, which no buffer repair
can take up. The top's clock tree needs gates cloned beside their registers or
a tree of its own for each gated group. That has not been built, so T11 has no
routed database. runs/bier_fwd_route_congestion.txt is T11's 15-round global
route (129,776); the picture runs/bier_fwd_place.png is now T16's placement.

T11c to T14: a clock tree that converges, and column B's lanes emptied
----------------------------------------------------------------------

These runs used scratch folders and six threads for placement and the tree
(four for the scratch global routes), on run E7's engine views unless noted.

**T11c, the clock tree on T11's placement (E6 views).** T11's tree hung the 34
clock gates on the engines' macro tree. A first trial cloned each gate for
every 32 registers that lie together and placed each clone at its group's
centre: the tree builder put the 255 gates on the macro tree again and balanced
them against the engines' insertion delay with chains of up to ten delay
buffers, and the registers spread from 1,005 to 1,251 ps at SS (p1 to p99).
The flow now takes each gate's clock pin off the clock while the tree is built
and puts a stub flop in its place, so that the gates hang on the register tree;
the gates then drive their 32 registers directly. That left the gated
registers about 68 ps behind the free ones (the gate's own delay), so each
group of free registers on one leaf net, and each engine's clock pin, gets
buffers in series until its late arrival at SS is within 20 ps of its target
(the gated registers' mean; for an engine, its insertion delay ahead of the
registers' mean as the port budgets read it). With the full flow stage:

::

   before repair   setup -254.6 ps at SS (clock gate enables), hold -129.4 ps at FF
   after repair    setup -110.6 ps (u_engine_4/hdr_valid), hold -9.4 ps after 12,818 hold
                   buffers and legalization; 46,462 cells

T11 had stopped at the buffer limit with hold at -373.2 ps, so this is the
first top clock tree whose repair converges.

**T12, one branch buffer a broadcast net below column B.** The lane profile of
T11's first-pass global route (nets that cross a vertical cut through column B,
by channel) showed each channel's column-B half carrying its column-A replica
bus (320 wires) and, beside it, about 120 table and BIST nets that branch from
column A's broadcast tree to column B's stage in that channel. T12 gave each of
those 171 nets a buffer in the south strip below column B's stages. Placement
then read setup -515.8 ps: the placer's repair put the branch's buffers in the
east strip, and the path from the middle of the die down to the strip and up to
the north stage took 1.3 ns. Taken out.

**T13, two relays in column B.** Each broadcast net (150; the stages' reset is
left to the core reset tree) now crosses into column B once, in the second
channel, to a relay buffer beside that channel's stage; the relay drives its
stage, the stage in the channel below and a second relay beside the stage in
the third channel, which drives that stage and the north one. The legs are
kept from repair, so every leg runs north or south over column B and is at most
one engine long. Placement setup -37.8 ps (the replica counter's adder), hold
-23.7 ps. The first-pass cut counts, though, rose in the second and third
channels (656 and 617 wires at x = 192 um): the selects of column A's port
registers and their buffers stood in those channels, between the bus and the
skid entries in the east strip.

**T14, column A's port logic held in the east strip.** Column A's port
registers and three levels of gates back from the data pins of its skid
entries and port registers (about 1,360 cells a port) now stand in the port's
east box. Wires crossing a vertical cut through column B at the first pass of
global route (M2, M4 and M6, ``GRT_ITER=0``):

.. list-table::
   :header-rows: 1

   * - Channel
     - T11, x = 192 um
     - T13, x = 192 um
     - T14, x = 192 um
     - T14, x = 235 um
   * - first
     - 317
     - 289
     - 281
     - 268
   * - second
     - 525
     - 656
     - 493
     - 327
   * - third
     - 545
     - 617
     - 443
     - 401
   * - north strip
     - 602
     - 564
     - 272
     - 209
   * - guide length across column B's x range
     - 257,234 um
     - 268,943 um
     - 175,425 um
     -

Each channel holds about 650 tracks on those layers after the router's
adjustments. T14's placement read setup -312.0 ps (the core reset's tree to
``engine_hdr_valid``, whose legs the larger boxes lengthened) and hold -24.5 ps,
30,920 cells.

**T15 and T16, the trees of scan_en and the core reset.** T14's placement miss
was the core reset: a reset leaf in the south strip hung under a trunk in the
east strip, 370 um away, because the incremental placement after the trees were
built carried their loads (and, in T14, the leaves) elsewhere. T15 kept the
trees' buffers fixed during that placement, which did not help (setup -237.4 ps,
reset trunks at the east strip with leaves more than 150 um away). T16 takes the
trees down after the incremental placement, with the buffers that repair had put
on them, and clusters them again where their loads stand: no leaf is now more
than 150 um from its trunk, and placement reads setup -81.6 ps (the reset into
the replica counter) and hold -24.1 ps. The picture runs/bier_fwd_place.png is
T16 after placement, runs/bier_fwd_cts.txt excerpts its clock-tree reports and
runs/bier_fwd_grt_first_pass.txt the first pass of its global route.

After T16's clock tree (full flow stage, E7 views):

::

   engines' clock pins   -31 to +20 ps from their target at SS, -43 to -64 ps at FF
   before repair         setup -307.5 ps at SS, hold -147.8 ps at FF
   after setup repair    -181.2 ps (clock gate clone enables: the core reset reaches the
                         clock gates across the die, and a gate's enable must settle
                         before its clock, which runs about 68 ps ahead of its registers)
   after hold repair     setup -203.0 ps (hdr_data[46]: 14 hold buffers on a header input,
                         whose minimum input delay is 0 against the registers' mean arrival),
                         hold -12.1 ps after 13,145 hold buffers; 45,326 cells, SLVT 3.3%

The first pass of T16's global route after the tree (scratch, ``GRT_ITER=0``)
left 247,549 overflow, against 327,600 and 347,248 at the first pass of T10 and
T9 on their placed databases: the channels' column-B halves at 75%, 74% and 74%
on M2, M4 and M6 (T10: 87%, 87% and 83%), the vertical channel under 76% on
every layer, and the overflow over the engines, where the first pass runs wires
across blocked gcells, still to be taken out by the router's rounds.

The clock tree converges at every run from T11c on. Setup after the tree does
not: the reset's reach to the clock gates in one cycle and the hold buffers on
the header inputs are what is left, and both call for a change to the design or
its constraints (a registered reset copy for each region of the top; a minimum
input delay that the parser's clock-to-output gives) rather than to the flow.
Neither has been made.

T17: the core reset taken off the cross-die paths, and a first detailed route
----------------------------------------------------------------------------

These runs used the flow's make targets in build/bier_fwd (six threads, twelve
for detailed routing) on run E7's engine views.

**RTL.** The top's core reset reached the east ports' clock gates and the
counters' input registers across the die in one cycle (run T16 after the tree,
read on its database: -117.5 ps into the replica counter's input register,
-37.9 ps into the east ports' gates). Each east port's two clock gates, whose
registers have no reset, now open on a copy of the reset registered beside the
port, and the counters' input registers lost their reset (doc/plan.rst, resets).
Placement T17a then read -126.1 ps on the column-B header repeater's credit
register, whose reset met the credits from the far engines; that register lost
its reset too. Placement T17b read -106.4 ps: the counter's single input
register stood by its far source and the adder's path crossed the die, so the
pulses now pass two registers. Each change passed the bench, coverage, the
mutation check and the four-state RTL check. T17 is placed on commit 49fe3ac,
which this record takes as the RTL freeze.

**Placement and tree.** T17's placement reads setup +9.4 ps and hold -24.9 ps,
the first top placement to meet setup since the channels were emptied. After
the tree (11,264 hold buffers) setup misses by 175.6 ps and hold by 19.9 ps.
The worst setup path is the column-B repeater's valid register into engine 4's
``hdr_valid``: one inverter drives it 450 um without a buffer, 1,698 ps of slew
at the pin, because the engine's timing view gives its input pins no slew limit
and repair never looks at them. A query of the tree's database found 560 engine
input pins over 320 ps. Next are the header inputs (-153.0 ps), whose hold
buffers the minimum input delay of 0 calls for.

**Global route.** The stage now takes the tree's non-default rule off its 21
trunk nets first: with overflow left, the router had restarted all its rounds
once for each such net (T14 and T16 were stopped in those restarts). A trial on
T16's tree showed rounds after the twelfth taking two to five minutes each, so
the stage stops after twelve and goes on with the overflow it reports (review
finding DR-9 stays open). T17 ended at 47,317 overflow (T11: 129,776 after 15
rounds): 17,373 on M6 over column B, 14,845 on the east strip's vertical layers
and 2,984 on M6 over column A (runs/bier_fwd_route_congestion.txt). Timing on
the global routes, with no repair in that stage, read setup -495.5 ps and hold
-251.2 ps, the latter between registers of one broadcast stage whose clock
arrivals differ by 345 ps: the clock nets' routes detour round the congestion.
A first run of the stage stopped after the route (EST-0005 in the estimate that
followed an antenna repair); the routes are now written first.

**Detailed route, fill and GDS.** The router ran three rounds (``-droute_end_iter
2`` counts from round 0; the cap was set for time), 26, 29 and 20 minutes
at twelve threads, with a peak of 22.6 GB. Violations: 247,829 after the first round,
204,574 after the second and 198,919 after the third, mostly shorts and
end-of-line keep-outs on M2 to M7 where the global route handed over overflow.
The final report's count, 57,251, reads the router's DRC report, which lists at
most 10,000 of each kind, so it understates; the router's own figure is the one
above. The check for antennas found none (the kit's technology LEF has no
antenna rules). Fill, the final database and the GDS followed
(build/bier_fwd/6_final.gds, the engine's GDS merged in, the SRAMs left as
abstracts since the kit has no layout for them). The final report, on
placement-style estimates of the routed nets, reads setup -175.8 ps and hold
-12.8 ps; 45,317 cells, SLVT 2.3%. runs/bier_fwd_route.png is T17's routed
top: M7 runs over both columns, and the east strip and the channels' column-B
halves are the crowded parts.

**Whole sign-off run of the top** (``signoff run signoff/bier_fwd.toml -j 10``,
about 61 minutes; summary in runs/bier_fwd_signoff.txt): SIGNOFF FAIL, 10 checks
passed. The nine checks that read FAIL (equiv, rtl, structure, placement, macros,
grid, antenna, corners, parasitics) failed only because their pending rows no
longer failed; those checks passed and the rows are out. Open on their rows:
routing (44,191 shorts, 83,203 rule markers, no open net), drc (23 of 26 items),
lvs (493 shorts in the GDS, 4,952 n-wells with no tap), slack (setup -527.0 ps at
SS, output setup -375.4 ps, hold -208.5 ps at FF), clocks (port registers up to
79.3 ps from the mean, clock-pin slew up to 90.6 ps at TT), electrical (2,065
pins over the slew limit), crossings (the entries named the handshake registers
by their RTL paths, and the final netlist by their output nets), gatesim, power
and ir (the workload run's 1 ns pclk), levels (the engine's run E7 predates the
freeze's top RTL change) and record. Gate simulation of the synthesized top stops
at cycle 0 of the power-on phase on the engine's replica-queue assertion, before
the bench's reset has acted; the engine's reset there comes from top registers
that start unknown. Lock, design, bench, coverage, size, mutants, constrained,
exceptions, sdc and goals passed.

**The project's own checks on T17's final netlists.** Scan shift: 72 engine
chains of 81 or 82 flops and 73 top chains (72 of 771 to 780 flops through a
segment in every engine, the pclk chain of 90), all shift, 576 lockup latches.
Four-state: passes on the RTL and on the final netlists, both sequences. BIST:
all 32 macros pass, and the planted fault reads back as macro 25 at address 142.
Utilization 73.8% (cells and macros), SLVT 2.3%. Clock insertion at the port
registers (``make check-clock-ports``) fails: engines 3 to 7 stand 54.5 to 78.1
ps from the top's port registers at SS, engines 4 to 7 53.5 to 94.3 ps at FF,
against 44.4 ps. Flat timing (``make check-flat-timing``, sign-off's netlists and
parasitics of T17 and E7): setup -537.4 ps at SS and hold -208.5 ps at FF in func
and mbist, shift setup met by 306.9 ps and shift hold -208.5 ps. The IR split was
not run, since the top's sign-off run computed no drop.

**E7b, the engine's whole run again.** The top's run read ``levels`` open: the
engine's run E7 had the top's RTL among its inputs, and the freeze changed it.
``signoff run signoff/bier_engine.toml --record`` on E7's database and GDS gave
SIGNOFF PASS again, 27 checks, with the same figures (setup +1.1 ps, hold
+0.07 ps, 28.84 mW); runs/signoff.csv came out unchanged.

**Follow-up runs of single checks on T17** (each with its own ``--out``).
``--only crossings`` with the entries renamed to the final netlist's register
names (``request``, ``acknowledge``, ``core_alive``; the hold and response
registers): the check passed, failing only on its then stale pending row, now
removed. ``--only power,ir,levels`` with ``[power]`` naming the workload at the
10 ns pclk, after E7b: power 237.9 mW at TT (each engine counted at its own run's
28.84 mW), static drop 1.62% on VDD and 2.25% on VSS against 2.5% (ideal supplies
on the M9 pin shapes, no bump plan), levels passed; all three failed only on
their stale pending rows, now removed. An earlier ``--only power,ir`` made while
E7b was running counted no engine power (7.2 mW) and is not used. The own IR sum
over both levels from these runs (``tclsh scripts/measure/ir_split_signoff.tcl``
with ``MEASURE_TOP_IR`` on that run's folder) reads 1.79% on VDD and 1.81% on VSS
against 3%.

E6: the engine's supply straps doubled, and a timing ECO
--------------------------------------------------------

Run E5's drop peaked at clock buffers beside the macro columns. An own
analysis of E6's placement after its clock tree (``analyze_power_grid`` at TT
with 0.2 input activity, 46.6 mW, so about 1.6 times the sign-off power) put
the worst points at clock buffers of the queue slots, 2 to 3 um from the
nearest M5 pair, and tried three grids on the same placement:

::

   M5 pairs every 20 rows (E5)             VDD 0.97%   VSS 0.99%
   one more pair beside each macro face    VDD 0.97%   VSS 0.93%
   M5 pairs every ten rows                 VDD 0.43%   VSS 0.39%

The grid now has a pair every ten rows, and the south and north pins keep off
the new pairs (the count still fits). The same run gave repair a fan-out limit
of 32, which took apart the 108-load net of E5, and a 35 ps setup margin at
global route. Its sign-off (``make signoff-engine``):

.. list-table::
   :header-rows: 1

   * - Item
     - E5
     - E6
   * - setup at SS
     - -16.0 ps, one endpoint
     - -18.2 ps, one endpoint (``hdr_data[2]`` to ``intake_header[58]``)
   * - hold at FF
     - +1.2 ps
     - -0.8 ps, two scan links between header queue slots
   * - slew over 0.32 ns
     - 70 pins
     - 2 pins (scan inputs of ``u_intake``), up to 0.3456 ns
   * - static drop
     - VSS 0.647%
     - VDD 0.177%, VSS 0.206%
   * - cells
     - 29,882
     - 30,239, SLVT 1.0%

The run read SIGNOFF FAIL only because two rows of the project were stale:
the pending row for the drop, which now passes, and the recorded figures
(first replica 10 cycles since the header repeater, wire length 2.0% over).

The ECO stage (flow/engine/eco.tcl, between detailed routing and fill) reads
the routed wires back from extraction, where its timing equalled sign-off's
(-18.2 ps and -0.8 ps), repairs with margins and routes again. A detailed
route that kept the untouched nets' wires reported 937,016 markers in its first
round, as run E4's ECO had, so the stage takes every signal and clock wire off
and routes the repaired placement afresh. With a 4 ps hold margin the new route
left setup at +6.5 ps but hold at -10.6 ps, on scan links between queue slots
whose gated clocks the new clock wires had moved apart by up to 50 ps. With a
15 ps hold margin it added 3,823 cells and the new route read -43.4 ps setup and
-4.8 ps hold. Full re-routes were given up.

E7: the ECO by threshold-voltage swaps
--------------------------------------

Cells of one size share footprint and pins across LVT, RVT and SLVT, so the
ECO stage now swaps flavors on the routed database and touches no wire. It
puts every cell of a path short of setup into SLVT (9 cells), tries the
launching cell of a path short of hold in RVT and then LVT, keeping a swap only
if hold improves and setup stays met (2 cells), and puts the drivers of pins
over the slew limit into SLVT (2 cells). Two faults showed on the way. Swapping
a cell while later timing paths of the same search were still being read
crashed the tool (exit 139), so the launching cells are gathered first. The
first E7 sign-off failed LVS on nine M2 shapes missing from the GDS, because
extraction in the ECO's own session had dropped the router's patches from the
database that it then wrote; extraction now runs in a session of its own.

::

   flow, E6's routed database   setup -18.2 ps   hold -0.8 ps   2 slew misses
   flow, after the swaps        setup +1.0 ps    hold +0.1 ps   no slew miss
   sign-off run E7              SIGNOFF PASS, 27 checks passed
                                setup +1.1 ps (hdr_data[136] to intake_header[192])
                                hold +0.07 ps, slew 0.3164 ns worst (limit 0.32)
                                drop VDD 0.177%, VSS 0.206%, power 28.84 mW

The excerpt is runs/bier_engine_signoff.txt, and runs/signoff.csv holds the run's
figures (``--record``). The margins are a picosecond or less. Flat timing on
another block read hold inside a partition 4 to 6 ps worse than the partition
alone, so the top's flat timing may find hold misses here. It has not run.

E5: engine pins on the south and north edges
--------------------------------------------

Review finding R3-1 moved the engine's ``tbl_``, ``bist_`` inputs,
``scan_in``, ``scan_en`` and ``rst_n`` to its south edge and ``scan_out``,
``bist_fail`` and ``stat_`` to its north edge, on M5 between the macro columns.
The pins keep 0.1 um clear of the engine's own M5 straps and of the top's
straps in front of either column. A first run (E5a) put two pins one track too
close to a strap and detailed routing left two M5 spacing markers, so the
clearance was measured from the strap edges and the engine run again. The same
run has a 1.08 um gap between the stacked macros (E4's M4 markers), repairs
hold with every data input seen 25 ps early, and repairs setup with 15 ps and
slew with 10% of margin at global route.

::

   after global route repair   setup +15.0 ps   hold +4.9 ps (flow estimates, E5a)
   sign-off, run E5            setup -16.0 ps at SS on one endpoint, hold +1.2 ps
                               routing clean, 70 pins up to 0.3957 ns of slew
                               VSS drop 0.647% (limit 0.5%), VDD passes

.. list-table::
   :header-rows: 1

   * - Item
     - E4
     - E5
   * - setup at SS
     - -12.2 ps, one endpoint
     - -16.0 ps, one endpoint (header queue to the map address)
   * - hold
     - -15.1 ps at FF, 51 endpoints
     - +1.2 ps
   * - routing markers
     - 2
     - 0
   * - slew over 0.32 ns
     - 1 pin, 0.3202 ns
     - 70 pins, up to 0.3957 ns
   * - static drop
     - passes, worst 0.42%
     - VSS 0.647%
   * - cells
     - 28,867
     - 29,882

The slew misses are the AND2 loads of one BUFx6f that drives 108 of them along
the west edge, which the global-route repair left. The drop peaks at a clock
buffer beside the west column. pdngen now removes the M5 vias of the lowest
VSS strap beside the south pins (PDN-0195), which has not been traced as the
cause. Neither has been fixed. The excerpt is runs/bier_engine_signoff.txt.

T9: the top on the new engine pins
----------------------------------

T9 is the top built on E5a's abstract and views (the same pins as E5), with
the stages of flow/top/ (TOP_THREADS 6). Both columns start on a multiple of
0.048 um, so the engine's M5 pins meet the top's tracks, and the top's M5
straps run in step with column A's engine straps. The floorplan chose the
mirrored orientation for all four column-B copies by wirelength. Its count
of the vertical channel now peaks at 331 wires against 772 tracks (494 before).

Four placement faults showed and were fixed in the flow:

* With every SE pin on one net, the repair after stitching re-estimated that
  net after each change and ran for over an hour, as in run P4. The
  placement now builds a scan-enable tree by location (87 leaf and 17 trunk
  buffers), and the repair took minutes.
* The timing-driven placement kept its repair buffers, laid out where the
  cells stood in mid-placement. Once the held cells moved into their boxes,
  one replica net of ``u_engine_3`` ran down the vertical channel to the south
  strip and back up, 800 ps in all (-85.6 ps). No placement buffer is kept
  now. Taking them out with remove_buffers instead removed every buffer of the
  design (14,717) and stalled the repair again.
* Holding the port registers and their select gates in the east boxes also
  stalled the first repair (run P4). Only the skid entries are held now.
* The first mirrored column-B copy stood a few nanometres off column A's row,
  which gave a negative channel height and inverted boxes. Rows are now taken
  from column A.

::

   placement     setup -133.2 ps   TNS -440.5 ps   hold -58.0 ps   31,795 cells, SLVT 1.0%
   worst paths   table and BIST stage inputs of u_engine_4 and u_engine_5, about 600 um from
                 the south strip, their buffers legalized off the straight line over column B

The clock tree tried first took the engines off the tree and fed each from a
tapped net near its clock pin. The engines' pins then came 19 to 384 ps later
than the top registers' mean less the engine's insertion delay. Left on the
tree, the tree builder balanced them by their views' insertion delay, within
-38 to +15 ps at SS. That version is in the flow. The tree itself is slow: the
33 clock gates form a macro tree of their own, and balancing delays every
register to a mean of 870 ps at SS, with the east ports' ``engine_ready``
registers at up to 1,069 ps. A port path into a clock gate's enable then has
the gate's early clock against the registers' mean. After repair:

::

   after the tree   setup -489.8 ps   TNS -21,843 ps   hold -88.4 ps   45,897 cells
   worst            rep_ready[0] (input, 356 ps budget) to g_east[0].u_east_port.u_out_gate ENA,
                    behind 14 hold buffers

The global route of the flow (50 rounds) had not converged when this record
was written, 20 rounds in. A scratch copy with no rip-up rounds gave 347,248
overflow (runs/bier_fwd_route_congestion.txt). The column-A halves of the
horizontal channels read 99 to 102% on M2, M4 and M6 and the column-B halves
82 to 86%. The vertical channel stays below 71%. Most overflow is wires that
the first pass ran straight across an engine on M4 and M6 (133,601 over column
B, 46,769 over column A) and the east strip's M3 and M5 (36,319). The next
fixes are a placement of column A's port registers next to their skid
entries, the east strip's pins spread over two layers, and a clock tree built
per region with the gates cloned beside their registers. Review finding DR-9
stays open.

The engine's port budgets read back from this placement are in
runs/bier_fwd_port_budgets.txt (``make port-budgets``). Seven of twelve groups
exceed their budget: the header inputs of column B (667 ps against 491), the
replica outputs of column A (380 against 178), ``rep_ready`` (359 against
238), ``hdr_credit``, ``bist_fail``, ``stat_`` and ``scan_en``, which every
engine mode holds constant. The first chain input of ``u_engine_0`` comes
straight from the top's ``scan_in`` port, 15 ps after the clock at FF against
the half period that the budget assumes. The budgets have not been changed.

E4: engine clock tree, routing and GDS
--------------------------------------

The first clock tree hung the four SRAMs on the nearest leaf nets, which
turned out to lie below clock gates (``u_loop.k_clock`` and the header queue's
slot clocks). The leaf search now follows each buffer chain back to the ``clk``
port and takes only leaves that pass no gate.

The second tree asked for hold repair on 5,585 endpoints and stopped at the
buffer limit (RSZ-0060) after 5,069 buffers. The paths showed three causes.
``scan_en`` was free during repair, so every SE pin had a hold check against a
port with no delay. Every QN to SI link carried a 10 ps margin on top of the
8 ps uncertainty. Two SRAMs on one leaf slowed that leaf by 45 ps. The flow now
sets a false path from ``scan_en`` for repair (sign-off holds it by case
analysis in every mode), uses a 5 ps hold margin, and gives each SRAM a leaf
buffer of its own beside its clock pin, fed from the nearest leaf's parent.

The third tree needed 6,192 hold buffers (+5.8% area), most on scan links and
on the SRAMs' 50 ps hold. The SRAM hold buffers sit on the loop's address
paths, so setup fell to -102.1 ps at SS. A setup repair that keeps the buffers
(sizing and Vt only) brought it back to -3.5 ps.

.. list-table::
   :header-rows: 1

   * - Step
     - Setup at SS (ps)
     - Hold at FF (ps)
     - Note
   * - after the tree
     - -56.0
     - -40.3
     - placement estimates
   * - after tree repair
     - -3.5
     - +1.7
     - 28,342 cells
   * - global route
     - -54.6
     - -28.7
     - no overflow
   * - after route repair
     - +0.2
     - +4.0
     - 523 more hold buffers
   * - final database
     - +25.3
     - +1.1
     - placement estimates on routed nets, 28,867 cells, SLVT 0.6%

Detailed routing ended with two M4 spacing markers where the rdata[0] pins of
the mask macros meet the obstruction of the macro stacked on them
(``u_map`` above ``u_mask_low``, ``u_port`` above ``u_mask_high``). The router
left them in every round after the fourth, so the run stops at twelve rounds.
The fix is a wider gap between the stacked macros in the floorplan, which has
not been run.

The whole sign-off run of the engine on this database (``make signoff-engine``)
left setup -12.2 ps at SS on one endpoint (``u_loop.k_position[1]`` to
``u_replica_queue.count[2]``), hold -15.1 ps at FF on 51 endpoints, all from
the ``tbl_`` input ports, one pin 0.2 ps over the slew limit, and the two
routing markers. A timing ECO on the routed database (extracted wires, repair,
``dbWire_destroy`` on the 3,932 nets whose cells changed, incremental global
and detailed routing) crashed in detailed routing with a segmentation fault
(exit 139) after its first round reported 639,289 markers. It was taken out of
the flow, so these misses stand.

In that first sign-off run, gate simulation also failed the BIST run with a
planted fault: the sign-off flattener renames the macro instances
(``u_u_mask_high.u_macro``), so the macro model never matched the fault's path
and planted nothing. The models now compare paths without escapes and leading
``u_``. The second whole run, on the same layout with the timing views read
back with their extracted wires, gave SIGNOFF OPEN: 24 checks passed, and only
routing, slack and electrical stay open, each on its pending row
(runs/bier_engine_signoff.txt; figures in runs/signoff.csv, written by
``signoff run --record``). Gate simulation, equivalence, LVS, DRC, IR drop
(0.42% on VDD), power (28.7 mW in the workload run), crossings, coverage and
mutants passed. The kit ships no layout of the fakeram macros, so their cells in
the GDS are empty. The engine's clock insertion delay in its routed SS view is
214 to 247 ps (``min_clock_tree_path`` and ``max_clock_tree_path``).

E1 and E2: queue depth
----------------------

The first synthesis of the engine at the planned depth of 4 gave 16,378 cells
and 4,545 flip-flops, well below the planned 24,000 cells. Depth 6, the largest
that the specification accepts, gave 20,098 cells and 5,869 flip-flops, so the
depth was set to 6 (rtl/bier_pkg.sv). At 64 chains the engine segments would
then hold 92 flip-flops and the chains 852, over the limit of 800, so the core
chains were raised to 72 (82 an engine segment).

E3: engine placement
--------------------

The engine was placed on its floorplan at 53.0% starting utilization (core
101.74 x 135.0 um). Setup repair found nothing to fix and no SLVT cell was
used. The worst path runs from the contexts' entropy registers through the
six-slot flow compare and the oldest-eligible select to the M stage's header
register, 15 cells deep, with about 125 ps in the select's fan-out
(runs/bier_engine_place_worst_path.txt). The three loop paths have +88.6 ps
(find-first to the map address), +110.7 ps (mask output through the clear) and
+170 ps (map output to the mask address).

::

   setup at SS  WNS      0.0 ps  TNS        0.0 ps
                worst slack     64.6 ps
   hold at FF   WNS     -5.2 ps  TNS      -28.0 ps
   cells 20199 (taps and end caps aside), 3443.0 um2
   SLVT 0 cells, 0.0%
   utilization 53.9% (cells, taps and macros over the core)

Hold misses on the SRAM write-data pins are left to the clock-tree stage,
which has not been run.

T1 and T2: top placement and the broadcast buses
------------------------------------------------

The first top placement missed by 138.7 ps before repair, and repair made it
worse (-522.7 ps) by stringing rebuffer cells along the nets. Every failing
endpoint was an engine input of the ``tbl_`` or ``bist_`` buses at
``u_engine_3`` and ``u_engine_4``, driven by one register each across the die:

::

   u_engine_3/bist_enable (bier_engine)  752.76  891.51 -138.75 (VIOLATED)
   u_engine_3/tbl_select[2] (bier_engine)  779.27  909.90 -130.63 (VIOLATED)
   u_engine_3/tbl_data[122] (bier_engine)  785.69  907.17 -121.48 (VIOLATED)
   hdr_ready$_SDFF_PN0_/D (SDFHx3_ASAP7_75t_L)  837.51  927.85  -90.33 (VIOLATED)

The floorplan and placement changes of T2 brought the miss to -34.0 ps, still
on ``tbl_data`` into the same two engines. The RTL fix is a repeater register
for the table and BIST broadcast beside each engine
(rtl/top/bier_broadcast_stage.sv), which adds a cycle to table writes and to
BIST commands. The BIST controller's result delay went from 4 to 5 cycles, and
the bench then measured 5,129 BIST cycles instead of 5,128. ``hdr_ready`` now
follows the registered forwarding enable.

T3 placed the top with the repeaters. The broadcast paths now meet, and the
worst path is the synchronized core reset, one register whose buffer tree
crosses the die to the replica counter's event registers and back
(runs/bier_fwd_place_worst_path.txt):

::

   worst slack max -44.4
   worst slack min -9.6
   tns max -82.8

   core_rst_n$_DFF_P_/QN (SDFHx4_ASAP7_75t_SL)          43.4
   place11201/Y (BUFx24_ASAP7_75t_SL)                  539.5
   _31950_/Y (AND3x1_ASAP7_75t_SL)                      622.7
   u_rep_counter.events_q[4]$_SDFF_PN0_/D               858.8  -44.4 (VIOLATED)

This is at the edge of the aim of -44 ps. The next fix is a registered reset
tree in the top (a copy of the reset register for each region), which has not
been made. The hold misses before the clock tree (-9.6 ps) are left to that
stage.

Vertical channel
----------------

The top's floorplan script counts, at every height of the 12 um vertical
channel, the wires that must run in it for each allowed orientation of the
column-B engines (runs/bier_fwd_channel_tracks.txt). With the chosen
orientations the peak is 494 wires against 770 vertical tracks on M3, M5 and
M7. No global route of the top has been run, so review finding DR-9 is still
open.

Function
--------

``signoff run --only lock,design,bench,mutants`` at both levels, after the
tests for the surviving mutants were added: the top caught 26 of 30 mutants
over all modules and 19 of 20 in control logic, the engine 29 of 30 and 19 of
20. The survivors left are in the same-flow bits of the header queue, the
queue's empty flag, the owed-credit counter's settled flag and two fairness
rank cases, none shown by a test so far and none proved redundant.
