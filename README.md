# Worksop-BFR BIER forwarder

An entropy-hashed ECMP BIER forwarder for a router ASIC, in ASAP7 at 1.125 GHz (888 ps).
Headers arrive one a cycle on a 320-bit stream. The top hashes each header's entropy with
CRC-16 and dispatches it to one of eight copies of the engine partition (`bier_engine`), which
runs the mask-and-clear loop over its four SRAMs and sends one replica a cycle to its own
east port. The top (`bier_fwd`) also holds the APB registers, table broadcast, memory BIST
over all 32 SRAMs and the counters. Full scan, clock gating and synchronous resets throughout.

<img src="runs/bier_engine_route.png" width="240" alt="routed engine partition">
<img src="runs/bier_fwd_place.png" width="120" alt="placed top with its eight engines">

The routed engine (run E7): mask low and map on the west, mask high and port table on the
east, datapath between, the broadcast and scan inputs on the south edge and the scan, BIST
and status outputs on the north edge. The placed top (run T16): column A on the west, column
B (mirrored) on the east, the header repeater, the broadcast stages and column B's broadcast
relays in the strips and channels in front of the engines' pins, and column A's port logic in
the east strip.

**Status: not signed off.** The engine is routed, has a GDS and has had a whole sign-off
run (run E7): SIGNOFF PASS, 27 checks passed, by margins of 1.1 ps for setup and 0.07 ps for
hold, which flat timing may not keep. The top is placed, and its clock tree now converges
(runs T11c to T15: hold -9.8 ps after repair in T15), but setup after the tree misses by
about 350 ps on the core reset's paths, and its global route has not been brought to zero
overflow (review finding DR-9), so it has no GDS, no whole sign-off run, no flat timing and
no own checks on a final netlist. Every miss is listed in `signoff/pending`.

RTL freeze is not declared. The core reset's reach across the top in one cycle may still call
for an RTL change (a registered reset copy for each region). The outlines that
the freeze would fix, derived from 53% starting utilization (the top from runs T9 to T11, whose
columns sit on the M5 grid):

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
| Top cells | about 15,000 (ceiling 30,000) | 24,526 synthesized, 30,877 placed, 45,326 after the clock tree | run T16 |
| Engine setup at SS | no miss | +1.1 ps | sign-off run E7 |
| Engine hold at FF | no miss | +0.07 ps | sign-off run E7 |
| Top setup at SS, placed | within 44 ps of 888 ps | -81.6 ps (the core reset; T11 had +8.5 ps with the channels full) | run T16 |
| Top after the clock tree | no miss | setup -203.0 ps, hold -12.1 ps | run T16 |
| Top global route | no overflow | 247,549 at the first pass after the clock tree; not finished | run T16 |
| Starting utilization | 53% | engine 53.0% | runs E3 |
| SLVT share | at most 32% | engine 1.0% (routed) | run E7 |
| Scan chains | at most 800 flops | 72 chains of 8 x 81 or 82 engine and 116 or 117 top flops, at most 773; pclk chain 90 | `make check-scan-shift` on the placed databases |
| Line and branch coverage | 90% | 100% and 100% at both levels | `signoff run --only coverage` |
| Mutants caught | 26 of 30, 14 of 20 | top 27 and 20, engine 29 and 20; the survivors change no port (test plan) | `make bench` |
| Static IR drop | 0.5% engine, 2.5% top, 3% together | engine VDD 0.177%, VSS 0.206%; top not run | sign-off run E7 |
| Engine routing | no marker | none | sign-off run E7 |

Figures on paths through an SRAM rest on its typical-only view and are estimates.

## Build and test

The tools are those of the machine: Yosys with `read_slang`, OpenROAD, Verilator, Icarus,
Python 3 with pytest, and the `signoff` command, which is the project's sign-off and is
needed to run the tests. The ASAP7 platform is read in place from `$FLOW_HOME/platforms/asap7`.

The test command, which CI runs through `.ci/run`:

    make ci

It took 22 minutes in a clean clone on this machine (4 of 4 parts passed, four threads, with
other runs going on the same machine). It runs the reference model's tests,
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
| `make signoff` | both levels to GDS and both whole sign-off runs; the top's back end is not finished, so this fails today |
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

- The top's clock tree (runs T11c to T16, runs/README.rst): each clock gate is cloned for
  every 32 registers and hangs on the register tree through a stub flop while the tree is
  built; free registers and engine pins are delayed to the gated registers. Repair now
  converges (T16: hold -12.1 ps after 13,145 buffers), but setup after the tree misses by
  203.0 ps: the core reset reaches the clock gates' enables across the die in one cycle
  (-181.2 ps before hold repair), and hold repair puts up to 14 buffers on header inputs,
  whose minimum input delay is 0. A registered reset copy for each region of the top and a
  minimum input delay from the parser's clock-to-output would answer these; neither is made.
- The top's global route (review finding DR-9). Column B's broadcast nets now cross into
  column B once, through two relays, and column A's port logic stands in the east strip, so
  the wires crossing column B at the first pass fell from up to 602 to at most 493 a channel
  (run T14, against about 650 tracks). No global route of a clock-tree database has yet
  finished at zero overflow: T14's ran into a third pass of 15 rounds and was stopped, and
  T16's first pass after the tree left 247,549 (T10's first pass, before any tree: 327,600).
- The engine's port budgets read back from the placed top of run T11 (`make port-budgets`,
  runs/bier_fwd_port_budgets.txt) still exceed seven of twelve groups, column B's header
  inputs by 225 ps (716 against 491) even behind the header repeater, and `scan_en` and the
  status and BIST outputs by more. The budgets in constraints/bier_engine_ports.sdc still stand
  on estimated wires and have not been changed (issue 2).
- Flat timing, the top's whole sign-off run, and the scan, four-state and BIST simulations on
  the final netlists wait for the top's routed database.
- The own IR analysis of the placed top, with the engine's drop added, read 3.10% on VSS,
  over the 3% that the two levels share (earlier placement, default activity, no bump plan).
- Three mutants survive in the mutation check (the header queue's `same_flow`, a credit
  counter's `settled` and one broadcast stage's `bist_compare` stuck); none changes a port in
  any bench run, and the first was shown equivalent at the queue by a formal check
  (doc/test_plan.rst).
- The throughput figure comes from balanced traffic (each engine once in every eight
  headers). With headers in random engine order, one shared dispatch register blocks behind
  a full engine, and a rough queueing estimate (not a simulation, and not kept in the
  repository) gave about 6 to 7 replicas a cycle. The specification does not say which traffic it assumes.
