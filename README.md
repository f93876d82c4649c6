Yamuna-TXLL
===========

Yamuna-TXLL is the transmit half of the CXL 2.0 link layer of a
memory-expansion and cache controller. It packs CXL.cache device-to-host and
CXL.mem subordinate-to-master messages into 68-byte flits, one per clock,
appends CRC-16 and drives each 528-bit flit on four forwarded-clock lanes
toward the ARB/MUX. The block `yamuna_txll` is implemented flat in ASAP7 at
1.0625 GHz (941 ps) with eight `fakeregfile_128x64` SRAM macros.

![placed yamuna_txll](runs/images/place-2.png)

The block is **not signed off**. The table below gives each target of the
specification with the best figure measured so far and the run that gave it.

| Target (specification) | Limit | Measured | Run |
|---|---|---|---|
| Clock, SS with 5% OCV, 28/8 ps uncertainty | 941 ps | worst setup slack +9.1 ps after placement, ideal clocks | place-2 (commit ca6c999) |
| Throughput, sustained workload | 1000 flits per 1000 cycles | 1000 | bench `workload` (commit 6f27bb8) |
| DRS-only stream | at least 800 lines per 1000 cycles | 834 | bench `drs_stream` |
| Header latency (data headers included) | at most 7 cycles | 4, data headers 6 | bench `latency`, `model_cases` |
| Line latency | at most 9 cycles | 7 | bench `latency`, `model_cases` |
| Vt mix | SLVT at most 28% of cells | 4.4% | place-2 |
| Outline | 2.2:1 at 53% | 2.200, 52.8% at floorplan, 53.8% placed | place-2, CI |
| Instances | about 49,000 | 41,398 placed at `HDR_QUEUE_DEPTH` 24 | place-2 |
| Mutants | 26 of 30, 14 of 20 in control | 27 and 19 (default draw) | sign-off `mutants` |
| Coverage | 90% of lines and branches | 99.0% and 99.1% | sign-off `coverage` |
| clk_core insertion, skew | at most 350 ps, 80 ps | 343 ps at the lane clock pins, 71.4 ps over flops and SRAM pins (placement parasitics, depth-16 placement) | cts-1 |
| Lane window at the pins, both corners | at least 410 ps setup and hold | clock-minus-data inside its window on every lane at SS and FF (placement parasitics); lane table not yet made | cts-1 |
| Lane clock skew | at most 100 ps | 3.2 ps at SS | cts-1 |
| Hold, SS and FF | no violation | -43.2 ps on 666 endpoints after the tree | cts-1 |
| Static IR drop | at most 3% per rail | not measured | |
| DRC, LVS, full sign-off | SIGNOFF PASS | not run | |

The documents in `doc/` are the *Yamuna-TXLL specification*, the
*Yamuna-TXLL interface* (what is seen at the ports and registers), the
*Yamuna-TXLL protocol and reference models* and the *Design review* table.
`runs/` keeps the run table and a record of each run.

Build and test
--------------

The project needs these tools on the path: the `signoff` command (the
project's sign-off), Verilator 5, Icarus Verilog, Yosys with `read_slang`,
OpenROAD, OpenSTA, KLayout and Python 3, with the ASAP7 platform of
OpenROAD-flow-scripts under `$FLOW_HOME`. The protocol models also need
Debian's `rumur` package.

| Command | What it does |
|---|---|
| `make test` | unit tests, the reference model's self-test and the testbench through the sign-off groups `lock`, `design` and `bench` |
| `make ci` | what CI runs (`.ci/run` calls it): the unit tests, the reference model, the testbench with mutants, the flow through global placement with the floorplan check, and the sign-off command's early check on the placed database |
| `make model` | both Murphi models (outside CI, about five minutes) |
| `make place` | synthesis, floorplan, power grid, scan and placement into `build/flow` |
| `make signoff` | every stage to GDS, the sign-off command and the project's own checks |

`build/` may be a link to a folder elsewhere, so that results survive a clean
checkout.

Own checks
----------

The sign-off command does not measure every target, so `make own-checks`
runs these on the final database with the flow's extracted parasitics and
writes its reports under `build/own/`. `make own-checks-faults` feeds each
check a deliberately bad input and expects it to fail.

| Check | Script | Limit |
|---|---|---|
| Clock tree, SS and FF | `scripts/clock_report.tcl` | insertion from `clk_core` to every flop, SRAM clock pin and lane clock pin at most 350 ps; skew over flops and SRAM clock pins at most 80 ps; lane clock skew at most 100 ps |
| Lane pins and the lane table, SS and FF | `scripts/lane_timing.tcl`, `scripts/lane_table.tcl` | setup and hold of every lane data bit and valid against its own lane clock at least 410 ps each; writes `build/own/lane_table.rst` |
| Cells and outline | `scripts/check_design.tcl` | SLVT at most 28% of cells; utilisation 53% (50 to 58); die and core 2.2:1 within 1%; placed instances against 49,000 with `HDR_QUEUE_DEPTH` from the RTL |
| Four-state simulation | `tests/xprop/run.sh` | from an all-X start, no unknown control output after reset and no unknown lane data while valid (also in CI) |
| Scan shift | `tests/scan/run.sh` | each of the eight chains returns its pattern after exactly its length and inversion |
| Floorplan and scan targets | `scripts/check_floorplan.tcl` | utilisation, aspect, macro row and orientation, halos and channel blockages, pin sides, chains and routing layers (in CI) |

Open items
----------

- The clock tree has been built on the depth-16 placement only, with hold
  still failing, and no routing or GDS has landed, so the lane table, IR
  drop, DRC and LVS are unmeasured and the full sign-off run has not been
  made.
- On the depth-24 placement the lane clock pins reach 378.5 ps against the
  350 ps limit (run cts-2), because the die grew by 14 um and the east trunk
  reaches the lane taps later. These misses stand in `signoff/pending`.
- Shift-mode timing has been checked only by the early sign-off check.
- Four mutants of the default draw survive (the aged-format mask in the
  scheduler, one bit of the request credit comparison, and bit 7 of the NDR
  age counter, which no load reaches because ties go to NDR). The bench found
  no input that shows them at the ports.
- Started from random register values, immediate assertions in the SRAM
  wrapper and the scheduler fire in the first `clk_core` edges, before the
  reset synchroniser has output a sampled value. The sign-off bench starts
  from zeros, and gate-level runs carry no assertions.
- The flow's make rules follow file dates, not contents.
