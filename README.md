# Worksop-BFR BIER forwarder

An entropy-hashed ECMP BIER forwarder for a router ASIC, in ASAP7 at 1.125 GHz (888 ps).
Headers arrive one a cycle on a 320-bit stream. The top hashes each header's entropy with
CRC-16 and dispatches it to one of eight copies of the engine partition (`bier_engine`), which
runs the mask-and-clear loop over its four SRAMs and sends one replica a cycle to its own
east port. The top (`bier_fwd`) also holds the APB registers, table broadcast, memory BIST
over all 32 SRAMs and the counters. Full scan, clock gating and synchronous resets throughout.

<img src="runs/bier_engine_route.png" width="240" alt="routed engine partition">
<img src="runs/bier_fwd_route.png" width="120" alt="routed top with its eight engines (run T17, not clean)">

The routed engine (run E7): mask low and map on the west, mask high and port table on the
east, datapath between, the broadcast and scan inputs on the south edge and the scan, BIST
and status outputs on the north edge. The routed top (run T17, not clean): column A on the west,
column B (mirrored) on the east, M7 running over both columns, the east strip with the 2,576
replica pins, and the channels and strips holding the top's logic.

**Status: not signed off.** The engine is routed, has a GDS and has had a whole sign-off
run (run E7): SIGNOFF PASS, 27 checks passed, by margins of 1.1 ps for setup and 0.07 ps for
hold, which flat timing may not keep. The top has had its first full pass (run T17): placed
with setup +9.4 ps, clock tree, global route (47,317 overflow left after 12 rounds, review
finding DR-9), three rounds of detailed routing (198,919 violations left), fill, a GDS and a
whole `signoff run` (see `runs/README.rst`, T17). It is far from clean: after the tree setup
misses by 175.6 ps and hold by 19.9 ps, and the routing violations come from the overflow
that the global route hands over. Every miss is listed in `signoff/pending`.

**RTL freeze: declared at commit 49fe3ac** (the top's core reset taken off its cross-die
paths, the last RTL change before the top's first full pass). The T17 pass is built on it.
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
| Engine cells | about 24,000 (ceiling 48,000) | 20,094 synthesized, 30,239 routed | runs E7 |
| Top cells | about 15,000 (ceiling 30,000) | 24,352 synthesized, 30,638 placed, 45,317 after the clock tree | run T17 |
| Engine setup at SS | no miss | +1.1 ps | sign-off run E7 |
| Engine hold at FF | no miss | +0.07 ps | sign-off run E7 |
| Top setup at SS, placed | within 44 ps of 888 ps | +9.4 ps | run T17 |
| Top after the clock tree | no miss | setup -175.6 ps, hold -19.9 ps | run T17 |
| Top global route | no overflow | 47,317 after 12 rounds | run T17 |
| Top detailed route | no violation | 198,919 after three rounds | run T17 |
| Top whole sign-off | SIGNOFF PASS | SIGNOFF FAIL: 10 checks passed, nine failed only on stale pending rows (now removed), the rest open (`runs/bier_fwd_signoff.txt`) | sign-off run T17 |
| Flat timing, both levels | no miss | func setup -537.4 ps at SS, hold -208.5 ps at FF; shift setup met | `make check-flat-timing` (T17, E7) |
| Port registers' clock against the engines | within 44.4 ps | engines 3 to 7 at 54.5 to 78.1 ps (SS), 4 to 7 at 53.5 to 94.3 ps (FF) | `make check-clock-ports` (T17) |
| Starting utilization | 53% | engine 53.0% | runs E3 |
| SLVT share | at most 32% | engine 1.0%, top 2.3% (routed) | runs E7, T17 (`make check-slvt`) |
| Scan chains | at most 800 flops | 72 chains of 8 x 81 or 82 engine flops and 123 or 124 top flops, 771 to 780 a chain; pclk chain 90; all shift | `make check-scan-shift` on the final netlists (E7, T17) |
| Four-state reset | no control output unknown after reset | passes on the RTL and the final netlists, both sequences | `make check-four-state` (T17) |
| BIST on the final netlists | all 32 macros; planted fault read back | 32 pass; the fault in macro 25 reads back at address 142 | `make check-bist-netlist` (T17) |
| Top utilization | none set for the top | 73.8% (cells and macros over the core) | `make check-utilization` (T17) |
| Line and branch coverage | 90% | 100% and 100% at both levels | `signoff run --only coverage` |
| Mutants caught | 26 of 30, 14 of 20 | top 27 and 20, engine 29 and 20; the survivors change no port (test plan) | `make bench` |
| Static IR drop | 0.5% engine, 2.5% top, 3% together | engine VDD 0.177%, VSS 0.206%; top VDD 1.62%, VSS 2.25% (ideal supplies on the M9 pin shapes); both levels 1.79% and 1.81% | sign-off runs E7, T17 (`--only power,ir,levels`), own IR sum |
| Power, workload at TT | none set | engine 28.84 mW; top with its eight engines 237.9 mW | sign-off runs E7, T17 |
| Engine routing | no marker | none | sign-off run E7 |

Figures on paths through an SRAM rest on its typical-only view and are estimates.

## Build and test

The tools are those of the machine: Yosys with `read_slang`, OpenROAD, Verilator, Icarus,
Python 3 with pytest, and the `signoff` command, which is the project's sign-off and is
needed to run the tests. The ASAP7 platform is read in place from `$FLOW_HOME/platforms/asap7`.

The test command, which CI runs through `.ci/run`:

    make ci

A clean-clone trial of commit ab4f3bf (the RTL at the freeze) took about 21 minutes on this
machine (4 of 4 parts passed, four threads, with other runs going on the same machine). It runs the reference model's tests,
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
| `make signoff` | both levels to GDS and both whole sign-off runs; the top's whole run T17 ended in SIGNOFF FAIL, nine checks on pending rows that no longer failed (now removed); it has not been rerun whole since |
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

- The top's timing (run T17, runs/README.rst). Placement meets setup (+9.4 ps) since the
  core reset was taken off the cross-die paths (RTL at the freeze). After the tree setup
  misses by 175.6 ps: the worst path drives engine 4's `hdr_valid` 450 um through one
  inverter (1,698 ps of slew), because the engine's timing view gives its input pins no slew
  limit and repair never looks at them (560 engine inputs over 320 ps). A design-wide slew
  limit in the flow's repair would answer it; not yet made. Next are the header inputs
  (-153.0 ps), whose hold buffers the minimum input delay of 0 (a locked budget) calls for,
  and the east ports' `rep_ready` into their clock gates.
- The top's routing (review finding DR-9). T17's global route ends at 47,317 overflow after
  12 rounds (M6 over column B 17,373; the east strip's vertical layers 14,845), and three
  rounds of detailed routing leave 198,919 violations. The global route's clock nets detour
  round the congestion: hold read -251.2 ps on the global routes between registers of one
  broadcast stage whose clock arrivals differ by 345 ps.
- Gate simulation of the synthesized top (sign-off run T17) stops at cycle 0 of the power-on
  phase, before the bench's reset has acted, on the engine's replica-queue assertion: the
  engine's reset there comes from top registers that start unknown, and the assertion checks
  whenever that reset is low. Not mended; the engine passes gate simulation on its own.
- The top's detailed route stops after three rounds as a time cap, and its final report's
  violation count (57,251) reads the router's DRC report, which lists at most 10,000 of each
  kind; the router's own count is the figure above.
- The engine's port budgets read back from the placed top of run T11 (`make port-budgets`,
  runs/bier_fwd_port_budgets.txt) still exceed seven of twelve groups, column B's header
  inputs by 225 ps (716 against 491) even behind the header repeater, and `scan_en` and the
  status and BIST outputs by more. The budgets in constraints/bier_engine_ports.sdc still stand
  on estimated wires and have not been changed (issue 2).
- The top's static drop (run T17, `--only power,ir,levels`) is figured with ideal supplies on
  its M9 pin shapes and no bump plan, so it may read low; the IR sum of both levels is 1.81% on
  VSS against 3%.
- Three mutants survive in the mutation check (the header queue's `same_flow`, a credit
  counter's `settled` and one broadcast stage's `bist_compare` stuck); none changes a port in
  any bench run, and the first was shown equivalent at the queue by a formal check
  (doc/test_plan.rst).
- The throughput figure comes from balanced traffic (each engine once in every eight
  headers). With headers in random engine order, one shared dispatch register blocks behind
  a full engine, and a rough queueing estimate (not a simulation, and not kept in the
  repository) gave about 6 to 7 replicas a cycle. The specification does not say which traffic it assumes.
