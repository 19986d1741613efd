# Worksop-BFR BIER forwarder

An entropy-hashed ECMP BIER forwarder for a router ASIC, in ASAP7 at 1.125 GHz (888 ps).
Headers arrive one a cycle on a 320-bit stream. The top hashes each header's entropy with
CRC-16 and dispatches it to one of eight copies of the engine partition (`bier_engine`), which
runs the mask-and-clear loop over its four SRAMs and sends one replica a cycle to its own
east port. The top (`bier_fwd`) also holds the APB registers, table broadcast, memory BIST
over all 32 SRAMs and the counters. Full scan, clock gating and synchronous resets throughout.

<img src="runs/bier_engine_place.png" width="240" alt="placed engine partition">
<img src="runs/bier_fwd_place.png" width="120" alt="placed top with its eight engines">

The placed engine (run E3): mask low and map on the west, mask high and port table on the
east, datapath between. The placed top (run T3): column A on the west, column B on the east.

**Status: not signed off.** Both levels are synthesized and placed on their designed
floorplans. Clock trees, routing, GDS and the whole sign-off run are the next work, and
every miss is listed in `signoff/pending`.

## Targets and results

| Target | Limit | Measured | Run |
|---|---|---|---|
| Replicas a cycle, every engine loaded | at least 7.8 | 8.00 | bench `+test=workload` |
| First replica, west port register to east port register | at most 15 cycles | 9 | bench `+test=latency` |
| Loop iteration | at most 3 cycles | 3 | bench `+test=latency` |
| BIST of all 32 macros | under 20,000 cycles | 5,129 | bench `+test=mbist` |
| Engine cells | about 24,000 (ceiling 48,000) | 20,199 placed | runs E3 |
| Top cells | about 15,000 (ceiling 30,000) | 23,321 synthesized, 27,770 placed | runs T3 |
| Engine setup at SS, placed | within 44 ps of 888 ps | +64.6 ps | runs E3 |
| Top setup at SS, placed | within 44 ps of 888 ps | +14.4 ps | runs T4 |
| Starting utilization | 53% | engine 53.0% | runs E3 |
| SLVT share | at most 32% | engine 0.0%, top 0.1% | runs E3, T3 |
| Scan chains | at most 800 flops | 72 chains of 8 x 82 engine and 116 or 117 top flops, at most 773; pclk chain 90 | engine and top placement, stitched by location |
| Mutants caught | 26 of 30, 14 of 20 | top 26 and 19, engine 29 and 19 | `make bench` |
| Static IR drop | 0.5% engine, 2.5% top | not run | none |
| Hold at FF | no miss | engine -5.2 ps before the clock tree | runs E3 |

Figures on paths through an SRAM rest on its typical-only view and are estimates.

## Build and test

The tools are those of the machine: Yosys with `read_slang`, OpenROAD, Verilator, Icarus,
Python 3 with pytest, and the `signoff` command, which is the project's sign-off and is
needed to run the tests. The ASAP7 platform is read in place from `$FLOW_HOME/platforms/asap7`.

The test command, which CI runs through `.ci/run`:

    make ci

It took 25 minutes in a clean clone on this machine. It runs the reference model's tests, `signoff run --only lock,design,bench,mutants` at both
levels, the engine's flow through global placement (which stops on an unconstrained endpoint,
a constraint that matches nothing, an illegal macro or an unconnected supply), the engine's
timing views, `signoff run --early` on both levels, and the floorplan and scan check with its
planted-fault test. Other targets:

| Target | What it does |
|---|---|
| `make engine-place`, `make top-place` | a level through placement, stage by stage in `build/` |
| `make engine-views` | the engine's abstract LEF and timing views for the top |
| `make cases` | regenerates `tests/cases/` from the reference model |
| `make signoff` | both levels to GDS and the whole sign-off; fails today, since routing is not written |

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

- Scan shift simulation, the four-state reset check on the final netlist, flat timing, IR
  drop and the BIST run on the final netlist wait for routed databases.
- The top's global route (run T4) ends with 70,864 overflow, mostly over the engines and at the south
  end of the vertical channel.
- No global route of the top yet, so the vertical channel (review finding DR-9) is open.
- The throughput figure comes from balanced traffic (each engine once in every eight
  headers). With headers in random engine order, one shared dispatch register blocks behind
  a full engine, and a rough queueing estimate (not a simulation, and not kept in the
  repository) gave about 6 to 7 replicas a cycle. The specification does not say which traffic it assumes.
