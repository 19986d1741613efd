# Worksop-BFR BIER forwarder

An entropy-hashed ECMP BIER forwarder for a router ASIC, in ASAP7 at 1.125 GHz (888 ps).
Headers arrive one a cycle on a 320-bit stream. The top hashes each header's entropy with
CRC-16 and dispatches it to one of eight copies of the engine partition (`bier_engine`), which
runs the mask-and-clear loop over its four SRAMs and sends one replica a cycle to its own
east port. The top (`bier_fwd`) also holds the APB registers, table broadcast, memory BIST
over all 32 SRAMs and the counters. Full scan, clock gating and synchronous resets throughout.

<img src="runs/bier_engine_route.png" width="240" alt="routed engine partition">
<img src="runs/bier_fwd_route.png" width="120" alt="routed top with its eight engines (run T20, not clean)">

The routed engine (run E10): mask low and map on the west, mask high and port table on the
east, datapath between, the broadcast and scan inputs on the south edge and the scan, BIST
and status outputs on the north edge. The routed top (run T20, not clean): column A on the west,
column B (mirrored) on the east, M6 and M7 running over both columns, the east strip with the 2,576
replica pins, and the channels and strips holding the top's logic.

**Status: not signed off.** The engine is routed, has a GDS and has had a whole sign-off
run on the port budgets derived from the placed top (run E10): SIGNOFF PASS, 27 checks
passed, by margins of 25.6 ps for setup and 0.69 ps for hold. The top has been taken through
three full passes. The latest, run T20 on E10's views, is placed, has its clock tree, a global
route (4,001 overflow left after 12 rounds, review finding DR-9), three rounds of detailed
routing (22,687 violations left), fill, a GDS and a whole `signoff run` with `--record`
(SIGNOFF FAIL: 22 checks passed; `ir` failed only on its pending row, since the drop now
passes, and the row is removed; the rest open; see `runs/README.rst`, T20). It is not clean:
setup misses by 190.7 ps and hold by 33.4 ps at sign-off, and the routing violations come from
the overflow that the global route hands over and from the east strip's port boxes. Every
miss is listed in `signoff/pending`.

**RTL freeze: declared at commit 49fe3ac** (the top's core reset taken off its cross-die
paths, the last RTL change before the top's first full pass). Runs T17 to T20 are built on it.
Later RTL changes need a reason from a report, a review or a failing test. The outlines,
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
| First replica, west port register to east port register | at most 15 cycles | 10 (column B, behind the header repeater) | bench `+test=latency` |
| Loop iteration | at most 3 cycles | 3 | bench `+test=latency` |
| BIST of all 32 macros | under 20,000 cycles | 5,129 | bench `+test=mbist` |
| Engine cells | about 24,000 (ceiling 48,000) | 20,094 synthesized, 28,461 routed | run E10 |
| Top cells | about 15,000 (ceiling 30,000) | 24,344 synthesized, 37,528 after the clock tree | run T20 |
| Engine setup at SS | no miss | +25.6 ps | sign-off run E10 |
| Engine hold at FF | no miss | +0.69 ps | sign-off run E10 |
| Engine port budgets against the placed top | every group met | 10 of 12 groups on T20's placement: `rep_ready` 117.1 ps over, `stat_miss` 4.7 ps (`runs/bier_fwd_port_budgets.txt`) | `make port-budgets` (T20, E10) |
| Top setup at SS, placed | within 44 ps of 888 ps | +12.3 ps | run T20 |
| Top after the clock tree | no miss | setup -156.8 ps, hold -14.8 ps | run T20 |
| Top global route | no overflow | 4,001 after 12 rounds (T19: 6,591, T17: 47,317) | run T20 |
| Top detailed route | no violation | 22,687 after three rounds (T19: 34,128, T17: 198,919) | run T20 |
| Top whole sign-off | SIGNOFF PASS | SIGNOFF FAIL: 22 checks passed; `ir` only on its stale pending row (removed); routing, drc, lvs, slack, clocks and electrical open (`runs/bier_fwd_signoff.txt`) | sign-off run T20, recorded |
| Flat timing, both levels | no miss | func setup -194.9 ps at SS, hold -44.2 ps at FF; shift hold -31.2 ps; shift setup met | `make check-flat-timing` (T20, E10) |
| Port registers' clock against the engines | within 44.4 ps | engines at -49.8 to +38.9 ps (SS, engine 3 over) and -53.6 to +4.9 ps (FF, engines 1, 2 and 6 over) | `make check-clock-ports` (T20, E10) |
| Starting utilization | 53% | engine 53.0% | runs E3 |
| SLVT share | at most 32% | engine 1.3%, top 1.0% (final reports); `make check-slvt` passes | runs E10, T20 |
| Scan chains | at most 800 flops | 72 chains of 8 x 81 or 82 engine flops and 123 or 124 top flops, up to 780 a chain; pclk chain 90; all shift | `make check-scan-shift` on the final netlists (E10, T20) |
| Four-state reset | no control output unknown after reset | passes on the RTL and the final netlists, both sequences | `make check-four-state` (T20) |
| BIST on the final netlists | all 32 macros; planted fault read back | 32 pass; the fault in macro 25 reads back at address 142 | `make check-bist-netlist` (T20) |
| Top utilization | none set for the top | 73.7% (cells and macros over the core) | `make check-utilization` (T20) |
| Line and branch coverage | 90% | 100% and 100% at both levels | `signoff run --only coverage` |
| Mutants caught | 26 of 30, 14 of 20 | top 27 and 20, engine 29 and 20; the survivors change no port (test plan) | `make bench` |
| Static IR drop | 0.5% engine, 2.5% top, 3% together | engine VDD 0.182%, VSS 0.170%; top VDD 1.61%, VSS 2.00% (ideal supplies on the M9 pin shapes); both levels at the engines' pins 1.79% on VDD, 1.76% on VSS | sign-off runs E10, T20; own IR sum (`make check-ir-split-signoff`, E10 and T20) |
| Power, workload at TT | none set | engine 28.70 mW; top with its eight engines 236.0 mW | sign-off runs E10, T20 |
| Engine routing | no marker | none | sign-off run E10 |

Figures on paths through an SRAM rest on its typical-only view and are estimates.

## Build and test

The tools are those of the machine: Yosys with `read_slang`, OpenROAD, Verilator, Icarus,
Python 3 with pytest, and the `signoff` command, which is the project's sign-off and is
needed to run the tests. The ASAP7 platform is read in place from `$FLOW_HOME/platforms/asap7`.

The test command, which CI runs through `.ci/run`:

    make ci

A clean-clone trial of commit 5180b2d took about 22 minutes on this machine (4 of 4 parts
passed, four threads, with no other run on the machine). It runs the reference model's tests,
`signoff run --only lock,design,bench,coverage,mutants` at both levels, the engine's flow
through placement (global placement stops on an unconstrained endpoint, a constraint that
matches nothing, an illegal macro or an unconnected supply), the placed engine's timing
views, `signoff run --early` on both levels, and the floorplan and scan check with its
planted-fault test. Other targets:

| Target | What it does |
|---|---|
| `make engine-place`, `make top-place` | a level through placement, stage by stage in `build/` |
| `make engine-final` | the engine through its clock tree, global and detailed routing, a timing ECO by threshold-voltage swaps on the routed database, fill, GDS and timing views |
| `make engine-views` | the engine's abstract LEF and timing views for the top, from the routed engine (CI takes the placed one's with `ENGINE_VIEW_STAGE=4_place`) |
| `make signoff-engine` | the engine to GDS, then its whole `signoff run` into `build/signoff/bier_engine` |
| `make signoff` | both levels to GDS and both whole sign-off runs; the top's whole run T20 (with `--record`) ended in SIGNOFF FAIL, `ir` only on its stale pending row (removed) |
| `make check-sim` | the project's simulations on the final netlists: scan shift through every chain, the four-state reset check (Icarus) and BIST on all 32 macros; reports in `build/check_sim/` |
| `make check-sim-faults` | each of those checks on a planted fault (a cut chain link, an enable without reset, an unannounced macro fault), which must fail |
| `make check-measure` | utilization, SLVT share, clock insertion at the port registers and the IR sum of both levels, on each level's final database |
| `make check-measure-faults` | each of those checks on a planted fault |
| `make port-budgets` | the engine's port budgets against the placed top (`PORT_BUDGETS_ODB`, with the engine views it was placed with); `port-budgets-fault` must fail on a cut budget |
| `make check-flat-timing` | flat timing across both levels in every mode (setup at SS, hold at FF) from the two sign-off runs' netlists and parasitics; `check-flat-timing-fault` must stop on a missing input |
| `make cases` | regenerates `tests/cases/` from the reference model |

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

- The top's timing (run T20, runs/README.rst). Placement meets setup (+12.3 ps); after the
  tree setup misses by 156.8 ps and hold by 14.8 ps. At sign-off setup misses by 190.7 ps
  (column A's broadcast stage into column B's relay register, whose clock comes about 150 ps
  before its source's), shift setup by 139.5 ps on the bounded pclk-to-clk paths into the
  BIST failure registers, and hold by 33.4 ps at the east port registers behind engine 5
  (T19: 117.5 ps). The engines are now balanced on both corners; clock insertion at the port
  registers still misses on four engines by up to 9.2 ps (`make check-clock-ports`).
- The top's routing (review finding DR-9). T20's global route ends at 4,001 overflow after
  12 rounds (the north strip's M6 2,131; the channels' M6 1,015; the south strip 801; the
  east strip 9), and three rounds of detailed routing leave 22,687 violations; sign-off reads
  5,681 shorts and 22,374 rule markers, of which 12,215 lie in the east strip (most in
  engine 5's port box, whose cells the mapping into the box squeezed together) and 9,678 in
  the south strip. The detailed route stops after three rounds as a time cap.
- The top's clock-pin slew (98.0 ps at TT against 60 ps), 367 pins over the 320 ps slew
  limit, and 154 input and output ports that meet logic with no buffer between (`electrical`).
- LVS reads about 5,000 n-wells that reach no tap in every top run so far (T20: 5,040). The five that the
  report names are centred at x = 192.576 um, the middle of column B, inside engines 4 and 5;
  not diagnosed further.
- The engine's abstract leaves the top M6 over the engines, so top wires there couple to the
  engine's own M6 wires. Neither the engine's sign-off run nor flat timing (each level's
  parasitics apart) sees that coupling.
- The engine's port budgets are derived from the placed top (doc/plan.rst, engine ports):
  each latest arrival midway between the top's share on T18's placement and the engine's
  limit through E7's views, each input's earliest four fifths of what T18 delivers at FF.
  E10 meets them (sign-off). Read back on T20's placement (`make port-budgets`,
  runs/bier_fwd_port_budgets.txt), two groups are over: `rep_ready` by 117.1 ps (the east
  port registers moved east in T20) and `stat_miss` by 4.7 ps (`stat_idle` 4.3 ps). The
  engine's limit is read through its views with ideal clocks, which count from the view's
  least clock tree path and read more than the engine's own timing (a scratch check on
  `hdr_data[104]`: 656 ps through E7's view, 565 ps in E7's own timing).
- Three mutants survive in the mutation check (the header queue's `same_flow`, a credit
  counter's `settled` and one broadcast stage's `bist_compare` stuck); none changes a port in
  any bench run, and the first was shown equivalent at the queue by a formal check
  (doc/test_plan.rst).
- The throughput figure comes from balanced traffic (each engine once in every eight
  headers). With headers in random engine order, one shared dispatch register blocks behind
  a full engine, and a rough queueing estimate (not a simulation, and not kept in the
  repository) gave about 6 to 7 replicas a cycle. The specification does not say which traffic it assumes.
