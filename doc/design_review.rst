Design review
=============

The plan was reviewed against the Worksop-BFR block implementation
specification by reading only. Each finding below was shown
with a concrete failing case, and the plan was then changed as the fix column
says. Findings DR-1 to DR-17 come from the first review of the architecture.
R2-1 to R2-3 come from a second review of the changed plan, R3-1 from
the top's global-route runs T5 to T8, and R4-1 from run T9.

A finding is serious when the design as first planned would fail its
specification, and minor when it would fail a check or lose margin. The last
column names the bench run of the test plan or the flow run that shows the fix
works. It reads "passed" where that run has passed on the current RTL (the
bench runs, at queue depth 6, through ``make bench``), "partly" where part of
it has run, and "open" where nothing has run yet. Figures are in runs/.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-1
     - With ``rep_ready`` only into a flip-flop and ``rep_valid`` only from
       one, the engine sees a transfer a cycle late. Replica R1 is taken in
       cycle 1 and again in cycle 2, or R4 is lost when the top's skid buffer
       fills.
     - serious
     - ``rep_ready`` comes from a flip-flop in the top's east skid buffer and
       enters the engine's pop logic directly, with its own budget. Headers
       cross on credits. A two-entry west skid buffer keeps ``hdr_ready`` on
       a flip-flop.
     - bench run ``+test=backpressure`` (passed)
   * - DR-2
     - BitString {0, 2}, where bit 0 maps to neighbor 0 with mask {1, 2}.
       Clearing ``mask | lowest`` empties the BitString, and bit 2 is never
       served.
     - serious
     - If the mask holds the lowest bit, send ``bits & mask`` and clear the
       mask. Otherwise send nothing, clear only the lowest bit and count a
       miss.
     - bench run ``+test=directed``, case ``miss`` (passed)
   * - DR-3
     - H1 of flow E runs six iterations. H2 of flow E may not start, and H3
       and H4 of other flows wait behind it, so two contexts idle for 18
       cycles and the full queue stalls every engine's dispatch.
     - serious
     - A context takes the oldest waiting header whose entropy matches no
       context and no older waiting header. Queue entries keep their
       find-first result and contexts their entropy.
     - bench run ``+test=directed``, case ``order`` (passed)
   * - DR-4
     - A replica queue entry is held four cycles from F to the pop. At depth 3
       an engine gives 0.75 replicas a cycle, at depth 2 0.5, and at depth 4
       with a free count updated a cycle late 0.8.
     - serious
     - Depth 4 or more, and a pop frees its entry for a reservation in the same
       cycle.
     - bench run ``+test=workload``, figure ``replicas_per_cycle`` at least
       7.8 at the depth used (passed: 8.00 at depth 6)
   * - DR-5
     - A core reset while a context holds bits {40, 200}. The clock gate's
       enable falls with the reset, the bank keeps its bits, and after the
       reset the context sends replicas with a stale handle.
     - serious
     - The clock-gate wrapper opens on the functional enable or the local
       reset.
     - bench run ``+test=core_reset``, four-state reset check, gate
       simulation from random starts (partly: the bench run passed, and the
       engine's gate simulation passed in sign-off run E4; the four-state
       check passed on the RTL, and its first run on placed netlists found a
       power-on fault, a request from an APB half not yet reset, now fixed by
       the core's 64-cycle settle window; not run on the final netlists)
   * - DR-6
     - An APB read of a failing address is loaded and acknowledged, then a core
       reset clears the held data, and the read completes with PRDATA 0 and
       OKAY.
     - serious
     - The address and data that cross are held by the handshake and have no
       reset. Reads have no side effects and table writes are idempotent, so a
       cut access may be repeated. An access while the core is in reset ends
       with PSLVERR. A reading of the RTL found a window where a reset that
       acted after the APB half had taken the acknowledge still ended the
       access OKAY with the reset value, which a simulation sweep confirmed.
       The reset now sets the error flag and no longer reloads the read word.
     - bench runs ``+test=core_reset`` (a reset in each phase of a read and a
       write) and ``+test=apb_reset`` (passed); formal proof
       ``tests/formal/apb_reset`` that every access a core reset cuts ends
       with PSLVERR, seen failing on the earlier core half (passed)
   * - DR-7
     - After power-on, a core reset or BIST, ``hdr_ready`` rises and headers
       use random tables. A variant count of 0 or above 4 gives ``hash mod 0``
       or reads another set's table.
     - serious
     - Variant counts are stored as count minus one in two bits. A forwarding
       enable, cleared by a core reset and by BIST, holds ``hdr_ready`` low
       until software sets it.
     - bench runs ``+test=core_reset`` and ``+test=mbist`` (no header before
       the enable), ``+test=directed``, cases ``variants`` to ``variants3``
       (passed)
   * - DR-8
     - The last header has just entered a context, the queues look empty, BIST
       starts, and the context sends a replica with March data. With
       ``rep_ready[3]`` held low, engine 3 never drains and BIST waits
       forever.
     - serious
     - Each engine sends a registered ``stat_idle``. A start clears the enable,
       flushes queued and in-context headers as counted drops, waits for every
       engine idle and every east skid buffer empty, shows the wait over APB
       and can be aborted.
     - bench run ``+test=bist_traffic`` (start in traffic, stuck ``rep_ready``
       and abort), ``+test=mbist`` with a planted fault (passed)
   * - DR-9
     - Beside a column-A engine's top edge the vertical channel carries column
       B's inputs (about 489 wires), that engine's replica jog (322) and
       return lines (18), about 830 wires on 770 tracks.
     - serious
     - The inputs of column B leave the vertical channel beside column A's
       replica exits. See R2-3 for how.
     - top floorplan track count, top global route with no overflow and its
       congestion map (partly: with the pins of R3-1 the track count gives a
       peak of 331 wires on 772 tracks, and run T11's global route keeps the
       vertical channel below 73%; after 15 rounds it still leaves 129,776
       overflow over column B. Run T14 relays column B's broadcast nets and
       holds column A's port logic in the east strip, which cuts the wires
       across column B to at most 493 a channel at the first pass. Run T17's
       global route of its clock-tree database ends at 47,317 overflow after
       12 rounds, mostly on M6 over column B and on the east strip's vertical
       layers. The engine's abstract now leaves M6 open where the routed
       engine has no wire, and hold repair uses delay cells, so run T19 ends
       at 6,591 overflow, mostly on M6 in the north strip and the channels
       (runs/bier_fwd_route_congestion.txt), and detailed routing leaves
       34,128 violations. Run T20 gives column B's east port registers boxes
       of their own and spreads each box's cells over it: its global route
       ends at 4,001 overflow, the east strip's 9 of them, the north strip's
       M6 2,131 and the channels' M6 1,015. On the corridor abstract, run T31
       ends its global route at 36 overflow, 4 of it open, and its detailed
       route at 675 violations after five rounds, 242 of them beside broadcast
       stage 2's box. Run T32 clears every stage's box in placement and ends
       its global route at 48 overflow, 3 of it open, and its detailed route
       at 441 violations, none beside stage 2, so the finding stays open)
   * - DR-10
     - A mask or port write in the skipped M cycle collides with another
       context's K read on the single-port macro.
     - minor
     - Map writes use the skipped M cycle, mask and port writes the cycle
       after it.
     - bench run ``+test=tables`` (passed)
   * - DR-11
     - A mirrored column-A engine sends its replicas into the channel below,
       which then carries two replica buses, 644 wires on about 440 tracks on
       M4 and M6.
     - minor
     - Column A is unrotated. Only column B's orientation is chosen by
       wirelength.
     - floorplan check on the top's final database in ``make signoff``
       (``make floorplan-check-top``, run T35: column A R0 and column B MX,
       passed; its planted R180 engine of column B fails)
   * - DR-12
     - With find-first beside the mask outputs and the map address at the far
       end of the column, about 105 um of wire lay on the find-first path.
     - minor
     - Masks below the map in both columns, so the long wire moves to the map
       output to mask address path.
     - engine placement timing at SS, sign-off slack (partly: placed with +88.6
       ps on find-first and +170 ps on the map-to-mask path; the engine's
       sign-off run E4 misses setup by 12.2 ps on one replica-queue path,
       not on these two)
   * - DR-13
     - At about 1.3 W/mm2 the top's share of 2.2% had no margin, and the
       engine's 0.8% was several times what it needs.
     - minor
     - 0.5% in the engine and 2.5% in the top, with bumps modeled as feed
       points on the straps under each bump.
     - sign-off ir check at both levels (partly: the engine's drop is 0.42%
       in sign-off run E4; the top is not routed)
   * - DR-14
     - With a stock M6 pitch, the engine's supply pins do not land on one top
       strap pattern in every row and in mirrored copies.
     - minor
     - M7 straps over the engines, and an engine M6 pin pitch that repeats
       with the rows and is symmetric about the middle.
     - sign-off grid check at the top (partly: the engine's M6 pins are checked
       symmetric in its power-grid stage and the engine's grid check passed
       in sign-off run E4; the top's grid is not judged yet)
   * - DR-15
     - March C- with the usual eight backgrounds for 128-bit words takes 20,480
       cycles, over the limit.
     - minor
     - Two backgrounds, solid and checkerboard, 5,120 operations.
     - bench run ``+test=mbist``, figure ``bist_cycles`` below 20,000
       (passed: 5,129 cycles)
   * - DR-16
     - A table write while BIST owns the macros is lost with OKAY, and a
       pass/fail bit reads its reset value when BIST never ran.
     - minor
     - PSLVERR for table writes during BIST, and a state for each macro (not
       run, running, passed, failed).
     - bench run ``+test=tables`` (passed)
   * - DR-17
     - The kit's SRAM models OR each write into the old word, so every
       simulation that uses them fails March at the first address.
     - minor
     - The project's own models of the three macros, used by every simulation.
     - bench run ``+test=mbist`` on those models, gate simulation (partly:
       the bench passed, and the project's BIST run on the placed netlists
       found the planted fault; the top's gate simulation waits for its final
       netlist)
   * - R2-1
     - ``rep_ready`` high one cycle in three (or six). Each pop frees an entry
       in the F cycle of the same context, which takes it, and the other two
       contexts starve without limit.
     - serious
     - Hold the next free entry for the context refused longest.
     - bench run ``+test=fairness`` with ``rep_ready`` periods of 3 and 6
       (passed, on every engine at once, gaps at most 3N + 3)
   * - R2-2
     - BIST starts while an accepted header is still in the top's west skid,
       hash or dispatch stage. It reaches the loop after BIST has taken the
       macros, or runs on the destroyed tables afterwards.
     - serious
     - Flush those stages too, as counted drops. Start March only when they
       are empty, every credit has returned and every ``stat_idle`` is high,
       and hold the enable clear until BIST ends.
     - bench run ``+test=bist_traffic``, start one cycle after a header is
       accepted (passed for a header taken four cycles before START; the
       exact cycle cannot be chosen from the ports)
   * - R2-3
     - M7 over the engines does not relieve the vertical channel. Its 770
       tracks already include M7, the engines block M1 to M6 and M8 is power,
       so a bus over an engine cannot turn. The roughly 500 input wires of
       column B still meet column A's 322 replica wires there.
     - serious
     - Bring each column-B engine's inputs through the column-A half of the
       channel below it, place its west pins away from column A's replica
       exits, and count the tracks at every height for each orientation. The
       count in the plan (Floorplan, Top) keeps the broadcast ``tbl_`` and
       ``bist_`` buses in the vertical channel as one trunk, because all
       inputs together would fill 126% of a horizontal channel.
     - top floorplan track count, top global route (partly: track count done;
       run T9's global route has not converged)
   * - R3-1
     - Even with every top group placed beside its engine, each horizontal
       channel's column-A half must carry a column-B header branch (331
       wires), that engine's ``tbl_`` and ``bist_`` inputs (155) and a scan
       link (64), about 490 to 520 wires on about 480 tracks.
     - serious
     - Move the engine's ``tbl_``, ``bist_``, ``scan_in``, ``scan_en`` and
       ``rst_n`` pins to its south edge and ``scan_out``, ``bist_fail`` and
       ``stat_`` to its north edge, on M5. Each broadcast stage stands in the
       channel in front of its engine's pins and is fed on M7 over the
       engines, and scan links run straight between rows.
     - top floorplan track count, top global route with no overflow (partly:
       pins moved in run E5, floorplan check in CI passes; run T9's column-A
       channel halves still read 99 to 102% on M2, M4 and M6 after the
       router's first pass)
   * - R4-1
     - With the pins of R3-1, each column-B engine still took its own copy of
       the header bus (331 wires) from the west strip across column A in the
       channel below it. Run T9's first global-route pass read 99 to 102% on
       M2, M4 and M6 in every channel's column-A half, and the port budgets
       read back from it gave column B's header inputs 667 ps against the
       engine's 491 ps.
     - serious
     - One header repeater for column B (``u_header_stage``), placed in the
       south strip at the foot of the vertical channel: one copy of the bus
       crosses column A in the south strip and rises in the channel to the
       four engines' west pins, a cycle later than column A's, with the
       credits returned through it. Corner buffers at the west strip's south
       end keep the repeater's inputs in the south strip.
     - bench (latency 10 cycles, within 15; passed), top global route with no
       overflow (open)
   * - R5-1
     - The top's M6 strap pairs at a fixed 5.4 um pitch across the vertical
       channel and the east strip stand across some corridor mouths in every
       row, because the rows repeat every 146.88 um.
     - serious
     - In the channel and the east strip, each row band's pairs are replaced
       by straps in line with column B's own, with the same M5 and M7 vias;
       pdngen's pieces that ran on into an engine are cut back 0.5 um short
       of it (run T20 had 318 of them, 4.1 mm of top M6 over the engines).
     - top power grid stage, which counts the free M6 tracks at all 50 gap
       mouths of each column-B engine on both sides and stops on any loss
       (reports/3_pdn_corridor_mouths.rpt; runs T21 and T22: every mouth keeps
       its tracks; passed); top global route with the corridor abstract (open:
       T21 6,423 and T22 5,318 overflow, about 1,500 of it in the gcells of the
       engines' east-edge pins; T25 57 after the channel width, pin plan and
       north strip changes of runs/README.rst, 45 of it in gcells at the
       engines' pins; T31 36, 32 of it there); top ir check after the change
       (run T31's sign-off: VDD 1.86%, VSS 1.60% against 2.5%; passed)
   * - R5-2
     - Neither level's extraction sees the other's shapes, so a corridor wire
       and an engine wire below it read a few fF low each.
     - serious
     - Flat timing takes its parasitics over the engines from an extraction
       with both levels' shapes, or carries an allowance measured on one.
     - flat timing run (open: the allowance is measured on one engine with
       every corridor track filled, ``make check-coupling``, engine WNS 33.3 to
       32.4 ps and +0.021 fF/um on a corridor edge wire, but flat timing does
       not read it yet)
   * - R5-3
     - A set of corridors stepping evenly across the engine is not symmetric,
       since gap k mirrors onto gap 49 - k.
     - minor
     - Gaps 4 to 16 and 33 to 45 at a step of two, breaking at the middle
       (flow/engine/corridors.tcl).
     - engine global route and abstract, which stop on a set that has no
       mirror image; floorplan check in CI, seen failing on a planted
       blockage over gap 5 alone (passed)
   * - R5-4
     - Corridors inside the BitString band (48 to 84 um) leave the engine's
       own M6 too few tracks there.
     - minor
     - No corridor in the band or in its mirror image (gaps 17 to 32 free).
     - engine global route with the corridors (run E11: no overflow, M6 at
       26.8%; passed); vertical channel track count (run T21's floorplan:
       peak 331 wires against 772 tracks; passed)
   * - R5-5
     - Column A's port boxes sat away from the corridor exits.
     - minor
     - Column A's box spans the upper corridors' exits (89.5 to 124.3 um
       above its engine's foot). A bus of 322 wires needs more than the seven
       corridors of one half (245 tracks), so some of it leaves column B
       through the lower half, at the height of column B's own port box.
     - top detailed route with no violation in the east strip (open: T31's
       detailed route leaves 5 of its 675 violations in the east strip, and
       its global route no overflow there)
