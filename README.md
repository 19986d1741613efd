# Worksop-BFR BIER forwarder

An entropy-hashed ECMP BIER forwarder for a router ASIC, in ASAP7 at 1.125 GHz (888 ps).
Headers arrive one a cycle on a 320-bit stream. The top hashes each header's entropy with
CRC-16 and dispatches it to one of eight copies of the engine partition (`bier_engine`), which
runs the mask-and-clear loop over its four SRAMs and sends one replica a cycle to its own
east port. The top (`bier_fwd`) also holds the APB registers, table broadcast, memory BIST
over all 32 SRAMs and the counters. Full scan, clock gating and synchronous resets throughout.

<img src="runs/bier_engine_route.png" width="240" alt="routed engine partition (run E19)">
<img src="runs/bier_fwd_route_t31.png" width="120" alt="routed top with its eight engines (run T31, detailed route, 675 markers)">
<img src="runs/bier_fwd_place_t25.png" width="120" alt="top placed on the corridor abstract (run T25)">

The routed engine (run E19, with its M6 corridors; SIGNOFF PASS): mask low and map on the west, mask high and port table on the
east, datapath between, the broadcast and scan inputs on the south edge and the scan, BIST
and status outputs on the north edge. The routed top (run T31 after its detailed route, 675
markers left): column A on the west, column B (mirrored) on the east, M7 and the M6 corridors
running over both columns, the east strip with the 2,576 replica pins, and the channels and strips
holding the top's logic. The placed top on the corridor abstract (run T25):
each engine's M6 is blocked but for its 14 corridors, seven in each half, the east
strip holds the port boxes, and the chain-link buffers stand in the north strip above the
vertical channel.

**Status: not signed off.** The engine keeps M6 corridors free for the top's wires (the
plan's revision after the first full pass). Run E19, the committed engine flow with the
chain outputs over their inputs and its clocks routed on M5 and M6, passes the engine's whole
sign-off (SIGNOFF PASS, recorded: setup +8.7 ps, hold +2.7 ps, port registers within 20.3 ps
of their mean against 44.4 ps). Run T31, the committed top flow on
E19's views, repairs after global route on the first route's SPEF and routes again (setup
-108.7 ps, 36 overflow, 4 of it open), and its detailed route left 675 markers after five rounds
(T20: 22,687). It moves the south strip's cells out of the header repeater's box before
legalization: in T30 they had been packed against the box's edge, where 95% of the 9,015 markers
of its route lay. T31's timing ECO (SLVT swaps, 665 hold buffers, 150 slew splits) reads setup
-114.9 ps and hold -10.1 ps, and its detailed route, which goes over the whole die again, leaves
2,360 markers. The top's whole sign-off on T31 (recorded) ends in SIGNOFF OPEN: 23 checks pass, hold
is met in every mode and corner, no net is open, and routing (153 shorts, 711 markers), drc, lvs,
slack (setup -118.4 ps), clocks and electrical stay open on their pending rows (T20: SIGNOFF FAIL,
5,681 shorts, setup -190.7 ps, hold -33.4 ps). Every miss is listed in `signoff/pending`. Release 1.0 is not made.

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
| Engine cells | about 24,000 (ceiling 48,000) | 20,094 synthesized; 29,702 placed and routed (taps and fill aside), 396 of them hold buffers from the ECO | run E19 |
| Top cells | about 15,000 (ceiling 30,000) | 24,412 synthesized, 40,148 after the clock tree, 41,272 at global route | run T31 |
| Engine setup at SS | no miss | +8.7 ps (E15, from E10's clock tree and the earlier pin plan: +38.4 ps) | sign-off run E19, recorded |
| Engine hold at FF | no miss | +2.7 ps | sign-off run E19, recorded |
| Port register clocks in the engine | within 44.4 ps of their mean | 20.3 ps at SS, 18.5 ps at TT, 17.0 ps at FF (E16, clocks also on M4: 49.7 ps at SS) | sign-off run E19, recorded |
| Engine port budgets against the placed top | every group met | on T29's placement (the committed top flow) with E19's views `rep_valid` 60.7 ps over into engine 3 and `rep_ready`'s earliest arrival 53.5 ps short at FF (engine 6); the header inputs met (10.5 ps to spare) and `rep_ready`'s latest met (339.2 of 405 ps) (`runs/bier_fwd_port_budgets_t29.txt`; T25 with E16's views: `hdr_data[230]` 27.8 ps over) | `make port-budgets` (T29, E19 views) |
| Top setup at SS, placed | within 44 ps of 888 ps | +13.3 ps | run T22 |
| Top after the clock tree | no miss | setup -133.1 ps, hold -22.5 ps on E19's views (T29: -171.0 and -11.8 ps) | run T31 |
| Top global route | no overflow | 36 after the repair's second route, 32 of it in gcells at the engines' pins and 4 open, none in the south strip; setup -108.7 ps, hold -24.4 ps after the repair (T30 without the placement fix: 61 and 17 open; T25: 57 with 12 open; T20 with M6 open over the engines: 4,001) | runs T31, T30 |
| Top detailed route | no violation | 675 after five rounds, 242 of them beside broadcast stage 2's box and 126 beside stage 0's; setup -127.0 ps and hold -15.3 ps on the extracted route (T30c: 9,015; T20: 22,687) | run T31 |
| Top whole sign-off | SIGNOFF PASS | SIGNOFF OPEN: 23 checks passed; routing (153 shorts, 711 markers, no open net), drc, lvs (73 shorts, 5,088 untapped n-wells), slack (setup -118.4 ps, hold met), clocks and electrical (38 slew pins) open, each on its pending row (`runs/bier_fwd_signoff.txt`; T20: SIGNOFF FAIL) | sign-off run T31, recorded |
| Flat timing, both levels | no miss | func and mbist setup -85.9 ps at SS (`rep_ready` into east port 3's read select), hold -18.3 ps at FF (the hash's input registers); shift hold -12.4 ps; shift setup met (T20 with E10: -194.9 and -44.2 ps) | `make check-flat-timing` (T31, E19) |
| Port registers' clock against the engines | within 44.4 ps | every engine early: -11.0 to -65.7 ps at SS (engines 0, 2 and 3 over), -31.4 to -62.5 ps at FF (engines 1 to 6 over); T20 with E10: -49.8 to +38.9 and -53.6 to +4.9 ps | `make check-clock-ports` (T31, E19) |
| Starting utilization | 53% | engine 53.0% | runs E3 |
| SLVT share | at most 32% | engine 1.0%, top 3.2% after its ECO's swaps; `make check-slvt` passes | runs E19, T31 |
| Scan chains | at most 800 flops | 72 clk chains of 8 x 81 or 82 engine flops and the top's segment, up to 782 a chain; pclk chain 90; all 73 shift, with 576 lockup latches at the top and 72 in each engine | `make check-scan-shift` on the final netlists (E19, T31) |
| Four-state reset | no control output unknown after reset | passes on the RTL and the final netlists, both sequences | `make check-four-state` (E19, T31) |
| BIST on the final netlists | all 32 macros; planted fault read back | 32 pass in 5,129 cycles; the fault in macro 25 reads back at address 142 | `make check-bist-netlist` (E19, T31) |
| Top utilization | none set for the top | 74.3% (cells, taps and macros over the core) | `make check-utilization` (T31) |
| Line and branch coverage | 90% | 100% and 100% at both levels | `signoff run --only coverage` |
| Mutants caught | 26 of 30, 14 of 20 | top 27 and 20, engine 29 and 20; the three survivors (`same_flow`, a credit counter's `settled`, a broadcast stage's `bist_compare`) proved equivalent (test plan) | `make bench`, `make formal`, `make formal-long` |
| Static IR drop | 0.5% engine, 2.5% top, 3% together | engine VDD 0.180%, VSS 0.168% (E19); top VDD 1.86%, VSS 1.60% on the corridor straps (T31; T20: 1.61% and 2.00%), ideal supplies on the M9 pin shapes; both levels at the engines' pins 1.79% on VDD, 1.76% on VSS (E10 and T20) | sign-off runs E19, T31; own IR sum (`make check-ir-split-signoff`, E10 and T20) |
| Power, workload at TT | none set | engine 28.67 mW (E19); top with its eight engines 236.7 mW (T31) | sign-off runs E19, T31 |
| Engine routing | no marker | sign-off's routing, drc and lvs pass; the flow's router reports 456 markers after E19's ECO, which sign-off does not read (E16: 0) | sign-off run E19 |

Figures on paths through an SRAM rest on its typical-only view and are estimates.

## Build and test

The tools are those of the machine: Yosys with `read_slang`, OpenROAD, Verilator, Icarus,
Python 3 with pytest, and the `signoff` command, which is the project's sign-off and is
needed to run the tests. The ASAP7 platform is read in place from `$FLOW_HOME/platforms/asap7`.

The test command, which CI runs through `.ci/run`:

    make ci

A clean-clone trial of commit bdfc7c5 passed 5 of 5 parts in about 50 minutes at three
threads under nice, beside the top's ECO and sign-off runs; one of bca2664 at eight threads, CI's
default, took 26.5 minutes. It runs the reference model's tests,
`signoff run --only lock,design,bench,coverage,mutants` at both levels, four formal proofs
(`make formal`), the engine's flow
through placement (global placement stops on an unconstrained endpoint, a constraint that
matches nothing, an illegal macro or an unconnected supply), the placed engine's timing
views, `signoff run --early` on both levels, and the floorplan and scan check with its
planted-fault test. Other targets:

| Target | What it does |
|---|---|
| `make engine-place`, `make top-place` | a level through placement, stage by stage in `build/` |
| `make engine-final` | the engine through its clock tree, global and detailed routing, a timing ECO on the routed database (threshold-voltage swaps, hold buffers, a split of any net over the slew limit, and the changed nets routed again), fill, GDS and timing views |
| `make top-final` | the top through its clock tree, global route (a repair on the first route's SPEF, then a second route), detailed route (five rounds while the global route leaves open overflow), the same kind of timing ECO (`flow/top/eco.tcl`, run on T30c; T31's running), fill and GDS |
| `make engine-views` | the engine's abstract LEF and timing views for the top, from the routed engine (CI takes the placed one's with `ENGINE_VIEW_STAGE=4_place`) |
| `make signoff-engine` | the engine to GDS, then its whole `signoff run` into `build/signoff/bier_engine` |
| `make -k signoff` | the bist_compare proof, both levels to GDS, both whole sign-off runs, then flat timing, the simulations on the final netlists, the measurements, the hand-off views and the BIST and scan map (`signoff-checks`, which names each check that failed); `-k` lets the checks run after a level whose run ends in SIGNOFF FAIL |
| `make check-sim` | the project's simulations on the final netlists: scan shift through every chain, the four-state reset check (Icarus) and BIST on all 32 macros; reports in `build/check_sim/` |
| `make check-sim-faults` | each of those checks on a planted fault (a cut chain link, an enable without reset, an unannounced macro fault), which must fail |
| `make check-measure` | utilization, SLVT share, clock insertion at the port registers and the IR sum of both levels, on each level's final database |
| `make check-measure-faults` | each of those checks on a planted fault |
| `make port-budgets` | the engine's port budgets against the placed top (`PORT_BUDGETS_ODB`, with the engine views it was placed with); `port-budgets-fault` must fail on a cut budget |
| `make check-flat-timing` | flat timing across both levels in every mode (setup at SS, hold at FF) from the two sign-off runs' netlists and parasitics; `check-flat-timing-fault` must stop on a missing input |
| `make cases` | regenerates `tests/cases/` from the reference model |
| `make formal` | four formal proofs (east port against its earlier form, the header queue's `same_flow` mutants, the credit counter's `settled` mutant, an APB access cut by a core reset), each also run on a planted difference that must fail; part of `make ci` |
| `make formal-long` | the broadcast stage's `bist_compare` mutant proved equivalent, and its planted difference failing (24 to 37 minutes at two threads on this machine); part of `make signoff` |
| `make handoff` | the hand-off views of both levels into `build/handoff/` (GDS, netlists, LEF, Liberty at SS/TT/FF, SPEF, SDC per mode, port budgets, flat timing results); fails on a missing or empty view, and `handoff-fault` plants five |
| `make bist-scan-map` | writes `doc/bist_scan_map.rst` from the final netlists and checks it against the scan shift and BIST simulations; `bist-scan-map-fault` plants three mismatches |
| `make check-gds-placement` | each engine reference in the top's merged GDS against the DEF (transform, boundary, pins); `check-gds-placement-fault` plants a 36 nm shift and a dropped mirror |
| `make check-coupling` | the coupling between a top's corridor and M7 wires and the engine, measured on one engine with every corridor track filled; `check-coupling-fault` plants three bad inputs |

The project's own checks stand in for what `signoff` does not measure: the scan shift
simulation, the four-state check, flat timing, and the utilization, SLVT, clock and IR-split
figures. None of them repeats a check that `signoff` makes.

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

- The top's routing (review finding DR-9). T31's sign-off reads 153 shorts and 711 rule
  markers with no open net (T20: 5,681 shorts and 22,374 markers). T31's detailed route
  left 675 markers after five rounds (the stage's cap while the global route leaves open
  overflow; T31's leaves 4): 242 in the channel beside broadcast stage 2's box (x 60 to 80 um,
  y 300 to 320 um) and 126 beside stage 0's, the rest spread. T30, without the placement fix,
  left 9,015, 95% of them in the wedge of cells packed against the header repeater's box. Full
  rounds on T29's route took off only 2 to 3% a round after the fourth (run T29R, stopped).
- The top's timing. T31 reads setup -108.7 ps and hold -24.4 ps after the global route
  stage's repair, and -127.0 ps and -15.3 ps on its extracted detailed route. The worst path
  is the APB read crossing into the core (`hold_address` to `response_data`, bounded by
  `set_max_delay 888`). T31's sign-off reads setup -118.4 ps (an engine's `scan_out` into a
  BIST failure register's scan input, timed in func although func holds `scan_en` low) with
  hold met, and flat timing -85.9 ps setup and -18.3 ps hold.
- The top's ECO (`flow/top/eco.tcl`) on T31: setup -127.0 to -114.9 ps (732 cells to SLVT),
  hold -15.3 to -10.1 ps (665 hold buffers in three rounds), 150 slew splits, and 2,360 markers
  after its detailed route's five rounds where the route had left 675. It ran first on T30c: 1,052 cells to SLVT (-203.9 to
  -194.1 ps), 783 hold buffers (-37.2 to -6.0 ps) and 128 slew splits, but its detailed route
  left 11,037 markers where the route had left 9,015, and T31's first ECO read 17,535 after one
  round where its route had left 675. The router's rounds in an ECO go over the whole die
  again, so the ECO now takes the route stage's five. The incremental global route inside the
  ECO ran for over 30 minutes until it was given its rounds at each call: `global_route`
  resets its round count and congestion setting at every call, the incremental ones too.
- The flow's router reports 456 markers after E19's ECO (shorts and spacing on M2 and M3,
  spread over the block, a third of them on a hold buffer's net and a quarter on a clock
  net), the same after routing every signal net again from its guide. Sign-off's `routing`,
  `drc` and `lvs` pass on the same layout. Why the two disagree was not found.
- LVS: T31 reads 73 shorts and 5,088 n-wells without a tap (T20: 454 shorts, all from the
  router's leftover shorts, and 5,040 n-wells). A geometric count of T20's GDS found every
  n-well tapped and every engine placed as the DEF says (`make check-gds-placement`), so the
  n-well count is not explained. T20's GDS
  also had a 0.13 um gap in the drawn metal at every engine pin; `flow/stream.py` now draws
  each pin's metal.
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
