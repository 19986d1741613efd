# Worksop-BFR BIER forwarder

An entropy-hashed ECMP BIER forwarder for a router ASIC, in ASAP7 at 1.125 GHz (888 ps).
Headers arrive one a cycle on a 320-bit stream. The top hashes each header's entropy with
CRC-16 and dispatches it to one of eight copies of the engine partition (`bier_engine`), which
runs the mask-and-clear loop over its four SRAMs and sends one replica a cycle to its own
east port. The top (`bier_fwd`) also holds the APB registers, table broadcast, memory BIST
over all 32 SRAMs and the counters. Full scan, clock gating and synchronous resets throughout.

<img src="runs/bier_engine_route.png" width="240" alt="routed engine partition (run E21)">
<img src="runs/bier_fwd_route_t35.png" width="120" alt="routed top with its eight engines, M2 to M7 (run T35, final GDS)">
<img src="runs/bier_fwd_place_t25.png" width="120" alt="top placed on the corridor abstract (run T25)">

The routed engine (run E21, with its M6 corridors; SIGNOFF PASS): mask low and map on the west, mask high and port table on the
east, datapath between, the broadcast and scan inputs on the south edge and the scan, BIST
and status outputs on the north edge. The routed top (run T35's final GDS, M2 to M7 shown): column A on the west, column B (mirrored) on the east, M7 and the M6 corridors
running over both columns, the east strip with the 2,576 replica pins, and the channels and strips
holding the top's logic. The placed top on the corridor abstract (run T25):
each engine's M6 is blocked but for its 14 corridors, seven in each half, the east
strip holds the port boxes, and the chain-link buffers stand in the north strip above the
vertical channel.

**Status: not signed off.** The engine keeps M6 corridors free for the top's wires (the
plan's revision after the first full pass). Run E21, the committed engine flow on the pin plan of
the 11.760 um vertical channel, passes the engine's whole sign-off (SIGNOFF PASS, recorded: setup
+25.4 ps, hold +0.1 ps, port registers within 14.8 ps of their mean against 44.4 ps). Run T35,
the committed top flow on E21's views, narrows the vertical channel to 11.760 um (12.336 um from
T23 to T34), so `make floorplan-check-top` now passes. It leaves the core reset register
undelayed by the tree stage, and its timing ECO buffers no hold miss with less than 60 ps of
setup left. Its global route leaves 72 overflow (7 open) and its detailed route 574 markers after
five rounds. Its ECO (1,518 SLVT swaps, 1,828 hold buffers, 172 slew splits) routes the whole die
again in 13 rounds and leaves 2,667 markers. Both levels' shift modes time `scan_en` to every scan
enable and clock gate (1,883.9 ps after the port at worst, flat, against 3,000 ps). The top's
whole sign-off on T35 (recorded) ends in SIGNOFF OPEN: routing (134 shorts and 754 rule markers), drc (5 rules), lvs (51
shorts; its n-well count is a `tool:` row, with `make check-wells` standing in), slack (setup
-62.4 ps, hold -11.3 ps; shift met), clocks (port skew 72.6 ps, clock-pin slew at TT) and
electrical (59 slew pins at SS) stay open on their pending rows (T34: 165 shorts and 944
markers, 2 drc rules, 41 LVS shorts, setup -67.2 ps, hold -9.0 ps, shift setup -13.3 ps). Every
miss is listed in `signoff/pending`.
The top's GDS also has gaps under the kit's 18 nm on M2 and M3 that sign-off's drc does not show:
its deck leaves out every M1 to M3 spacing marker that touches an edge of 36 nm or less, and on the
top it reads only some windows. `make check-metal-gaps` measures them over the whole die: run
T36's final GDS (T35's flows, rebuilt from an empty build folder; not signed off) has 12, of 1
to 6 nm, 11 of them where top wires run into engines 7, 6 and 5 at column B's west edge, at the
places that issue 31 names on T35 (`runs/bier_fwd_metal_gaps_t36.txt`). Sign-off's drc with
`--seed 1` on T36 reads a window over the first of them and reports no spacing marker there. The
wires are left where the global route takes nets between repeaters from the channel onto M7 over
an engine by a hop on M6 inside it (`runs/README.rst`, "E21 again and T36"). With the ECO's detailed
route capped at 25 rounds instead of 13, as the flow now has it, run T37's ECO database (T36's
route; no final database was made) has 4, all on M3 inside engines 7 and 6 at column B's west edge
(`runs/bier_fwd_metal_gaps_t37.txt`). They are not mended; the `metal_gaps` row lists them.
Release 1.0 is not made.

**RTL freeze: declared at commit 49fe3ac** (the top's core reset taken off its cross-die
paths, the last RTL change before the top's first full pass). Runs T17 to T20 are built on it.
Later RTL changes need a reason from a report, a review or a failing test. Three were made,
each in the top and each with its proof and the function sign-off run again: the east port
as a two-entry buffer with sixteen copies of its read select (T20's flat timing, T21's
placement), the BIST commands registered once (T20's bounded pclk-to-clk paths), and an APB
access cut by a core reset ending with PSLVERR (review DR-6, which the RTL did not meet). T21
has the two-entry port alone, and T22 all three. The outlines,
derived from 53% starting utilization (the top from runs T9 to T11, whose columns sit on
the M5 grid):

| Level | Die (um) | Die area (um2) | Core (um) |
|---|---|---|---|
| Engine | 102.816 x 135.54 | 13,936 | 101.736 x 135.0 |
| Top | 266.178 x 618.57 | 164,650 | 261.858 x 614.250 |

## Targets and results

| Target | Limit | Measured | Run |
|---|---|---|---|
| Replicas a cycle, every engine loaded | at least 7.8 | 8.00 | bench `+test=workload` |
| Replicas a cycle, engines chosen by the hash | none set (a measurement) | 6.58 | bench `+test=workload +case=workload,random` |
| First replica, west port register to east port register | at most 15 cycles | 10 (column B, behind the header repeater) | bench `+test=latency` |
| Loop iteration | at most 3 cycles | 3 | bench `+test=latency` |
| BIST of all 32 macros | under 20,000 cycles | 5,129 | bench `+test=mbist` |
| Engine cells | about 24,000 (ceiling 48,000) | 20,094 synthesized; 30,235 placed and routed (taps and fill aside), 385 of them hold buffers from the ECO | runs E21 |
| Top cells | about 15,000 (ceiling 30,000) | 22,918 synthesized, 41,818 after the clock tree, 44,438 after the ECO (taps and fill aside) | run T35 |
| Engine setup at SS | no miss | +25.4 ps (E20: +8.7 ps) | sign-off run E21, recorded |
| Engine hold at FF | no miss | +0.1 ps (`scan_en` to an SE pin in shift; E20: +2.7 ps) | sign-off run E21, recorded |
| Port register clocks in the engine | within 44.4 ps of their mean | 14.8 ps at SS, 13.4 ps at TT, 12.3 ps at FF (E20: 20.3, 18.5 and 17.0 ps) | sign-off run E21, recorded |
| Engine port budgets against the placed top | every group met | on T29's placement (the committed top flow) with E19's views `rep_valid` 60.7 ps over into engine 3 and `rep_ready`'s earliest arrival 53.5 ps short at FF (engine 6); the header inputs met (10.5 ps to spare) and `rep_ready`'s latest met (339.2 of 405 ps) (`runs/bier_fwd_port_budgets_t29.txt`; T25 with E16's views: `hdr_data[230]` 27.8 ps over) | `make port-budgets` (T29, E19 views) |
| Top setup at SS, placed | within 44 ps of 888 ps | +13.3 ps | run T22 |
| Top after the clock tree | no miss | setup -72.7 ps, hold -18.8 ps on E21's views (T34: -78.7 and -70.2 ps) | run T35 |
| Top global route | no overflow | 72 after the repair's second route, 65 of it in gcells at the engines' edges and 7 open; setup -89.1 ps, hold +0.1 ps after the repair (T34: 60 with 3 open) | run T35 |
| Top detailed route | no violation | 574 after five rounds (T34: 457; T31: 675; T20: 22,687); setup -97.9 ps and hold -22.9 ps on the extracted route; 2,667 after the ECO's 13 rounds over the whole die (T34: 894 after five) | run T35 |
| Top whole sign-off | SIGNOFF PASS | SIGNOFF OPEN: routing (134 shorts and 754 rule markers), drc (5 rules), lvs (51 shorts; n-wells a `tool:` row), slack (setup -62.4 ps, hold -11.3 ps; shift met), clocks (port skew 72.6 ps at SS, clock-pin slew 64.5 ps at TT on 26 pins) and electrical (59 slew pins at SS) open, each on its pending row (`runs/bier_fwd_signoff.txt`; T34: 165 shorts, 944 markers, setup -67.2 ps, hold -9.0 ps, shift setup -13.3 ps) | sign-off run T35, recorded |
| Top M1 to M3 gaps under 18 nm, whole die | none | 4 of 2 to 6 nm, all on M3 at column B's west edge inside engines 7 and 6, on T37's ECO database with the ECO's 25 rounds, streamed in a scratch folder (`runs/bier_fwd_metal_gaps_t37.txt`); 12 on T36's final GDS with 13 rounds (`runs/bier_fwd_metal_gaps_t36.txt`), 21 on T36's detailed route | `check_metal_gaps.py` on T37's streamed ECO database; `make check-metal-gaps` on T36's final GDS |
| Flat timing, both levels | no miss | func and mbist setup -67.0 ps at SS (the header bus into engine 4's intake registers), hold -27.6 ps at FF (east port 4's read select, a hold miss that the ECO left for setup); shift setup met (+12.8 ps) and hold -27.6 ps (T34 with E20: -103.9 and -20.9 ps, shift setup -13.3 ps) | `make check-flat-timing` (T35, E21) |
| `scan_en` in shift | settled before the next edge, 3,000 ps after a change | every one of the 56,722 scan enables and clock gates timed: at most 1,883.9 ps after the port at SS (+834.3 ps), at least 144.6 ps at FF (hold -2.6 ps); in the engine alone 819.2 ps (+2,576.2 ps) and hold -1.2 ps, where the engine's sign-off reads +0.1 ps | `make check-flat-timing`, `make check-scan-en` (T35, E21) |
| Port registers' clock against the engines | within 44.4 ps | -58.0 to +14.2 ps at SS (engine 3 over), -66.9 to -15.9 ps at FF (engines 1 to 6 over); T34: -9.4 to +51.5 and -44.9 to +14.3 ps | `make check-clock-ports` (T35, E21) |
| Starting utilization | 53% | engine 53.0% | runs E3 |
| Top floorplan | headers west, replicas east, APB and test south; copies R0 or MX; plain channels at most 12 um | 3,130 signal pins on their sides and layers, column A R0 and column B MX, the column-to-column channels 11.760 um, chains of at most 783 flops; passes (T34: fails on its 12.336 um channels) | `make floorplan-check-top` (T35), planted faults caught |
| SLVT share | at most 32% | engine 1.2%, top 5.8% after its ECO's swaps; `make check-slvt` passes | runs E21, T35 |
| Scan chains | at most 800 flops | 72 clk chains of 8 x 81 or 82 engine flops and the top's segment, up to 782 a chain; pclk chain 90; all 73 shift, with 576 lockup latches at the top and 72 in each engine | `make check-scan-shift` on the final netlists (E21, T35) |
| Four-state reset | no control output unknown after reset | passes on the RTL and the final netlists, both sequences | `make check-four-state` (E21, T35) |
| BIST on the final netlists | all 32 macros; planted fault read back | 32 pass in 5,129 cycles; the fault in macro 25 reads back at address 142 | `make check-bist-netlist` (E21, T35) |
| Top utilization | none set for the top | 74.5% (cells, taps and macros over the core; T34: 74.5%) | `make check-utilization` (T35) |
| Line and branch coverage | 90% | 100% and 100% at both levels | `signoff run --only coverage` |
| Mutants caught | 26 of 30, 14 of 20 | top 27 and 20, engine 29 and 20; the three survivors (`same_flow`, a credit counter's `settled`, a broadcast stage's `bist_compare`) proved equivalent (test plan) | `make bench`, `make formal`, `make formal-long` |
| Static IR drop | 0.5% engine, 2.5% top, 3% together | engine VDD 0.177%, VSS 0.177% (E21); top VDD 1.61%, VSS 1.89% on the corridor straps (T35; T34: 2.25% and 1.60%), ideal supplies on the M9 pin shapes; both levels at the engines' pins 2.60% on VDD, 2.47% on VSS (the flow's own drop analysis of each level, T35 and E21) | sign-off runs E21, T35; own IR sum (`make check-ir-split`) |
| Power, workload at TT | none set | engine 28.69 mW (E21); top with its eight engines 237.8 mW (T35; T34: 237.6 mW) | sign-off runs E21, T35 |
| Engine routing | no marker | sign-off's routing, drc and lvs pass; the flow's router reports 296 markers after E21's ECO (E19, E20: 456), which sign-off does not read (E16: 0) | sign-off run E21 |

Figures on paths through an SRAM rest on its typical-only view and are estimates.

## Build and test

The tools are those of the machine: Yosys with `read_slang`, OpenROAD, Verilator, Icarus,
Python 3 with pytest, and the `signoff` command, which is the project's sign-off and is
needed to run the tests. The ASAP7 platform is read in place from `$FLOW_HOME/platforms/asap7`.

The test command, which CI runs through `.ci/run`:

    make ci

A clean-clone trial of commit 72d5386 passed 6 of 6 parts in 26 minutes at eight threads, CI's
default, on an otherwise idle machine (one of 9b34e32 took 33 minutes at two threads, beside the
engine's layout run). It runs the reference model's tests,
`signoff run --only lock,design,bench,coverage,mutants` at both levels, four formal proofs
(`make formal`), the engine's flow
through placement (global placement stops on an unconstrained endpoint, a constraint that
matches nothing, an illegal macro or an unconnected supply), the placed engine's timing
views, `signoff run --early` on both levels, and the floorplan and scan check with its
planted-fault test, and the scan hold-off check's planted faults. Other targets:

| Target | What it does |
|---|---|
| `make engine-place`, `make top-place` | a level through placement, stage by stage in `build/` |
| `make engine-final` | the engine through its clock tree, global and detailed routing, a timing ECO on the routed database (threshold-voltage swaps, hold buffers, a split of any net over the slew limit, and the changed nets routed again), fill, GDS and timing views |
| `make top-final` | the top through its clock tree, global route (a repair on the first route's SPEF, then a second route), detailed route (five rounds while the global route leaves open overflow), the same kind of timing ECO (`flow/top/eco.tcl`, up to six hold rounds, none on an endpoint with less than 60 ps of setup, and 13 detailed-route rounds), fill and GDS |
| `make engine-views` | the engine's abstract LEF and timing views for the top, from the routed engine (CI takes the placed one's with `ENGINE_VIEW_STAGE=4_place`) |
| `make signoff-engine` | the engine to GDS, then its whole `signoff run` into `build/signoff/bier_engine` |
| `make -k signoff` | the bist_compare proof, both levels to GDS, both whole sign-off runs, then the floorplan check on the top, the scan hold-off proof, the n-well check, flat timing, the `scan_en` report, the simulations on the final netlists, the measurements, the hand-off views, the BIST and scan map and the M1 to M3 gaps (`signoff-checks`, which names each check that failed); `-k` lets the checks run after a level whose run ends in SIGNOFF FAIL |
| `make check-sim` | the project's simulations on the final netlists: scan shift through every chain, the four-state reset check (Icarus) and BIST on all 32 macros; reports in `build/check_sim/` |
| `make check-sim-faults` | each of those checks on a planted fault (a cut chain link, an enable without reset, an unannounced macro fault), which must fail |
| `make check-measure` | utilization, SLVT share, clock insertion at the port registers and the IR sum of both levels, on each level's final database |
| `make check-measure-faults` | each of those checks on a planted fault |
| `make port-budgets` | the engine's port budgets against the placed top (`PORT_BUDGETS_ODB`, with the engine views it was placed with); `port-budgets-fault` must fail on a cut budget |
| `make check-flat-timing` | flat timing across both levels in every mode (setup at SS, hold at FF) from the two sign-off runs' netlists and parasitics, and in `shift` the `scan_en` lines below for the whole forwarder; `check-flat-timing-fault` must stop on a missing input |
| `make check-scan-en` | in the engine's `shift` mode, from its sign-off run: every scan enable (SE of each scan flop and clock gate) ends a timed path from `scan_en`, with the worst slack and the latest arrival after the port; `check-scan-en-fault` must fail on the shift constraints with `scan_en` held by case analysis (`tests/cases/scan_en`) |
| `make floorplan-check-top` | the floorplan and scan check on the top's final database: pin sides and layers, engine orientation, channels of at most 12 um, keep-outs and chain length; `floorplan-check-top-fault` plants column B's first engine turned R180 and `hdr_valid` on the east edge, which must both be caught |
| `make cases` | regenerates `tests/cases/` from the reference model |
| `make formal` | four formal proofs (east port against its earlier form, the header queue's `same_flow` mutants, the credit counter's `settled` mutant, an APB access cut by a core reset), each also run on a planted difference that must fail; part of `make ci` |
| `make formal-long` | the broadcast stage's `bist_compare` mutant proved equivalent, and its planted difference failing (24 to 37 minutes at two threads on this machine); part of `make signoff` |
| `make handoff` | the hand-off views of both levels into `build/handoff/` (GDS, netlists, LEF, Liberty at SS/TT/FF, SPEF, SDC per mode, port budgets, flat timing results); fails on a missing or empty view, and `handoff-fault` plants five |
| `make bist-scan-map` | writes `doc/bist_scan_map.rst` from the final netlists and checks it against the scan shift and BIST simulations; `bist-scan-map-fault` plants three mismatches |
| `make check-gds-placement` | each engine reference in the top's merged GDS against the DEF (transform, boundary, pins); `check-gds-placement-fault` plants a 36 nm shift and a dropped mirror |
| `make check-scan-hold-off` | the proof behind the top's setup false paths through the engines' chain pins: on the final netlists, every engine `scan_out` and engine `scan_in` reaches only scan inputs and chain ports, and every scan enable follows `scan_en`; `check-scan-hold-off-fault` plants ten faults (part of `make ci`) |
| `make check-wells` | every merged n-well piece of the top's GDS, inside the engines too, overlaps a tap's n-tap (stands in for sign-off's `wells` item at the top); `check-wells-fault` plants seven faults |
| `make check-metal-gaps` | every gap under 18 nm on M1, M2 and M3 of the top's merged GDS, engines included, over the whole die and at edges of any length (`check-metal-gaps-engine` on the engine's GDS); stands in where the flow's deck, which sign-off's drc runs, leaves out each M1 to M3 spacing marker that touches an edge of 36 nm or less (a `tool:` row in `signoff/pending`); `check-metal-gaps-fault` runs seven planted layouts (`tests/cases/metal_gaps`) and a missing file (part of `make ci`) |
| `make check-coupling` | the coupling between a top's corridor and M7 wires and the engine, measured on one engine with every corridor track filled; `check-coupling-fault` plants three bad inputs |

The project's own checks stand in for what `signoff` does not measure: the scan shift
simulation, the four-state check, flat timing, the `scan_en` report, the scan hold-off proof, the
floorplan check, and the utilization, SLVT, clock and IR-split figures. `make check-wells` stands in for sign-off's lvs `wells` item at the top, which is a
`tool:` row in `signoff/pending`. `make check-metal-gaps` stands in for the M1 to M3 gaps that the
flow's deck leaves out beside short edges (the `metal_gaps` row, also a `tool:` row), since sign-off's
drc reads only that deck, and only some windows of a die this large. None of them repeats a check that `signoff` makes.

Each stage is redone only when the content of its inputs changes.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog: `bier_pkg.sv`, `lib/` (wrappers), `engine/`, `top/` |
| `sim/` | behavioral models of the three SRAM macros, used by every simulation |
| `tb/` | the self-checking top-level testbench |
| `model/` | the Python reference model and the case generator |
| `tests/cases/` | generated test cases (see its README) |
| `constraints/` | SDC by level and mode |
| `flow/` | synthesis and OpenROAD scripts by stage, and their make files |
| `scripts/` | the project's own checks |
| `signoff/` | sign-off configurations, the locked limits and the pending list |
| `doc/` | plan, interface, review table, test plan, integration notes |
| `runs/` | run table, run records, pictures and report excerpts |

## Open items

- The top's routing (review finding DR-9). T35's sign-off reads 134 shorts and 754 rule markers with no open net
  (T34: 165 shorts and 944 markers). Its detailed route left 574 markers after five rounds, the
  stage's cap while the global route leaves open overflow (7). The ECO's detailed route goes over
  the whole die again (its first round read 25,588 markers on T35, 9,578 on T34), so the
  ECO's new cells decide the final count: T35's 2,000 new cells left 2,667 markers after 13 rounds,
  where T34's 802 had left 894 after five.
- The top's timing. T35's sign-off reads setup -62.4 ps (37 endpoints; the table broadcast's relay
  from stage 0 into stage 4 the worst, `rep_ready[3]` into east port 3's read selects at -33.5 ps)
  and hold -11.3 ps (engine 5's replica outputs into east port 5's registers); shift is met. Flat
  timing reads -67.0 ps setup (the header bus into engine 4) and -27.6 ps hold (one of the three
  hold misses that the ECO left for setup). Port skew at SS is 72.6 ps (T34: 84.5 ps), and 26
  port-register clock pins are over the 60 ps slew limit at TT. The engines now stand early at
  both corners against the top's port registers (engine 3 -58.0 ps at SS, engine 6 -66.9 ps at
  FF), where T34's stood late at SS.
- The top's ECO (`flow/top/eco.tcl`) on T35: 1,518 cells to SLVT (-97.9 to -50.5 ps on the
  flow's extraction), then 1,828 hold buffers in five rounds (-22.9 to -2.3 ps; T34: 673), since
  the swaps also sped up short paths, and 172 slew splits. Three hold misses with less than 60 ps
  of setup were left (east ports 4 and 7). The swap step takes every cell on a failing path, with
  no check of the hold that it costs.
- The flow's router reports a fixed count of markers after the engine's ECO, which no later round
  changes (E21: 296; E19 and E20: 456, shorts and spacing on M2 and M3, spread over the block).
  Sign-off's `routing`, `drc` and `lvs` pass on the same layout. Why the two disagree was not
  found.
- `make check-scan-en` reads the engine's `scan_en` hold at -1.2 ps at FF on E21 where the
  engine's sign-off reads +0.1 ps, and flat timing reads -2.6 ps. The project's timing script
  applies no OCV derate, which is one difference; the other was not looked for. The target judges
  that every scan enable is timed, not the slack.
- LVS: T35 reads 51 shorts (T34: 41, T33: 53), all from the router's leftover shorts.
  Sign-off's `wells` item reads 5,072 untapped n-wells at the top (8 x 634; T34: 5,088, read again
  with signoff 1.6d) where the engine's own sign-off passes the same GDS; on T34 its first point
  was a well inside `u_engine_4` that overlaps five n-taps. It is a `tool:` row, and `make
  check-wells` stands in (every one of the 8,978 merged n-well pieces of T35's GDS overlaps an
  n-tap).
- Coupling between the levels (review R5-2): measured on one engine with every corridor
  track filled (`make check-coupling`, runs/coupling_allowance.txt): engine nets gain up to
  1.84 fF and the engine's WNS falls from 33.3 to 32.4 ps; a corridor edge wire gains
  0.021 fF/um. Flat timing does not read it yet.
- The engine's port budgets on T29's placement with E19's views
  (runs/bier_fwd_port_budgets_t29.txt): `rep_valid` 60.7 ps over, and `rep_ready` reaches
  engine 6 at FF 53.5 ps before its earliest arrival; the header inputs are met (T25 with
  E16's views: `hdr_data[230]` 27.8 ps over). The engine's limit is still read through its views with ideal clocks
  (a scratch check on `hdr_data[104]`: 656 ps through E7's view, 565 ps in E7's own timing).
- The three surviving mutants are proved equivalent (tests/formal/same_flow,
  credit_settled and bist_compare). The two newer proofs cut some engine logic into free
  values and read two facts from the RTL rather than proving them (the forwarder's idle flag
  as an AND of its terms, and the loop taking read words only while it runs); the
  bist_compare proof abstracts the macros and takes a read to depend only on address and
  contents, as the testbench's macro models do. Each README lists them.
- Throughput with engines chosen by the hash: 6.58 replicas a cycle (bench case `random`), a
  measurement beside the balanced 8.00. The specification does not say which traffic it
  assumes.
- Release 1.0 is not made: it needs one `make signoff` from a clean checkout, which has not
  been run.
