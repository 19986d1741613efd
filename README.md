# Worksop-BFR BIER forwarder

An entropy-hashed ECMP BIER forwarder for a router ASIC, in ASAP7 at 1.125 GHz (888 ps).
Headers arrive one a cycle on a 320-bit stream. The top hashes each header's entropy with
CRC-16 and dispatches it to one of eight copies of the engine partition (`bier_engine`), which
runs the mask-and-clear loop over its four SRAMs and sends one replica a cycle to its own
east port. The top (`bier_fwd`) also holds the APB registers, table broadcast, memory BIST
over all 32 SRAMs and the counters. Full scan, clock gating and synchronous resets throughout.

<img src="runs/bier_engine_route.png" width="240" alt="routed engine partition">
<img src="runs/bier_fwd_place.png" width="120" alt="top with its eight engines after its clock tree">

The routed engine (run E7): mask low and map on the west, mask high and port table on the
east, datapath between, the broadcast and scan inputs on the south edge and the scan, BIST
and status outputs on the north edge. The placed top (run T11): column A on the west, column
B (mirrored) on the east, the header repeater and the broadcast stages in the strips and
channels in front of the engines' pins.

**Status: not signed off.** The engine is routed, has a GDS and has had its second whole
sign-off run (run E5, SIGNOFF FAIL with 23 checks passed), which leaves one setup miss of
16 ps, 70 pins over the slew limit and a VSS drop of 0.647%. The top has a clock tree, but
its global route has not converged (review finding DR-9), so it has no GDS, no whole
sign-off run, no flat timing and no own checks on a final netlist. Every miss is listed in
`signoff/pending`.

RTL freeze is not declared. The top has not been routed, and its congestion (review finding
DR-9) comes from nets that must cross a column of engines, which may still need repeater
registers in the RTL. The outlines that the freeze would fix, derived from 53% starting
utilization (the top from run T9, whose columns sit on the M5 grid):

| Level | Die (um) | Die area (um2) | Core (um) |
|---|---|---|---|
| Engine | 102.816 x 135.54 | 13,936 | 101.736 x 135.0 |
| Top | 266.178 x 618.57 | 164,650 | 261.858 x 614.250 |

## Targets and results

| Target | Limit | Measured | Run |
|---|---|---|---|
| Replicas a cycle, every engine loaded | at least 7.8 | 8.00 | bench `+test=workload` |
| First replica, west port register to east port register | at most 15 cycles | 9 | bench `+test=latency` |
| Loop iteration | at most 3 cycles | 3 | bench `+test=latency` |
| BIST of all 32 macros | under 20,000 cycles | 5,129 | bench `+test=mbist` |
| Engine cells | about 24,000 (ceiling 48,000) | 20,094 synthesized, 29,882 routed | runs E5 |
| Top cells | about 15,000 (ceiling 30,000) | 23,321 synthesized, 31,795 placed, 45,897 after the clock tree | runs T9 |
| Engine setup at SS | no miss | -16.0 ps on one endpoint | sign-off run E5 |
| Engine hold at FF | no miss | +1.2 ps | sign-off run E5 |
| Top setup at SS, placed | within 44 ps of 888 ps | -133.2 ps (T9, new engine pins); +14.4 ps in T4 | runs T9, T4 |
| Top global route | no overflow | 347,248 after the first pass; 50 rounds not finished | run T9 |
| Starting utilization | 53% | engine 53.0% | runs E3 |
| SLVT share | at most 32% | engine 0.5% (routed), top 1.0% (placed) | runs E5, T9 |
| Scan chains | at most 800 flops | 72 chains of 8 x 81 or 82 engine and 116 or 117 top flops, at most 773; pclk chain 90 | `make check-scan-shift` on the placed databases |
| Line and branch coverage | 90% | 100% and 100% at both levels | `signoff run --only coverage` |
| Mutants caught | 26 of 30, 14 of 20 | top 26 and 19, engine 29 and 20 | `make bench` |
| Static IR drop | 0.5% engine, 2.5% top, 3% together | engine VSS 0.647% (E4: 0.42%); top not run | sign-off run E5 |
| Engine routing | no marker | none | sign-off run E5 |

Figures on paths through an SRAM rest on its typical-only view and are estimates.

## Build and test

The tools are those of the machine: Yosys with `read_slang`, OpenROAD, Verilator, Icarus,
Python 3 with pytest, and the `signoff` command, which is the project's sign-off and is
needed to run the tests. The ASAP7 platform is read in place from `$FLOW_HOME/platforms/asap7`.

The test command, which CI runs through `.ci/run`:

    make ci

It took 27 minutes in a clean clone on this machine. It runs the reference model's tests,
`signoff run --only lock,design,bench,coverage,mutants` at both levels, the engine's flow
through placement (global placement stops on an unconstrained endpoint, a constraint that
matches nothing, an illegal macro or an unconnected supply), the placed engine's timing
views, `signoff run --early` on both levels, and the floorplan and scan check with its
planted-fault test. Other targets:

| Target | What it does |
|---|---|
| `make engine-place`, `make top-place` | a level through placement, stage by stage in `build/` |
| `make engine-final` | the engine through its clock tree, global and detailed routing, fill, GDS and timing views |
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

- The top's global route does not converge (review finding DR-9). With the engine's
  broadcast, scan and reset pins on its south and north edges (finding R3-1) the vertical
  channel is no longer short, but the column-A halves of the horizontal channels are full
  on M2, M4 and M6, the east strip overflows on M3 and M5, and the router's first pass runs
  many wires across an engine (run T9, runs/README.rst).
- The top's clock tree puts its registers 870 ps late on average at SS, because the clock
  gates form a tree of their own that every other register is balanced against. After
  repair the flow reads setup -489.8 ps and hold -88.4 ps (run T9).
- The engine's sign-off run E5 misses setup by 16.0 ps on one endpoint, has 70 pins over
  the slew limit (one buffer driving 108 loads) and a VSS drop of 0.647% against 0.5%.
- The engine's port budgets were read back from the placed top (`make port-budgets`, run
  T9): seven of twelve groups exceed them, so the budgets in
  constraints/bier_engine_ports.sdc still stand on estimated wires (issue 2).
- Flat timing, the top's whole sign-off run, and the scan, four-state and BIST simulations on
  the final netlists wait for the top's routed database.
- The own IR analysis of the placed top, with the engine's drop added, read 3.10% on VSS,
  over the 3% that the two levels share (earlier placement, default activity, no bump plan).
- The throughput figure comes from balanced traffic (each engine once in every eight
  headers). With headers in random engine order, one shared dispatch register blocks behind
  a full engine, and a rough queueing estimate (not a simulation, and not kept in the
  repository) gave about 6 to 7 replicas a cycle. The specification does not say which traffic it assumes.
