Yamuna-TXLL
===========

Yamuna-TXLL is the transmit half of the CXL 2.0 link layer of a
memory-expansion and cache controller. It packs CXL.cache device-to-host and
CXL.mem subordinate-to-master messages into 68-byte flits, one per clock,
appends CRC-16 and drives each 528-bit flit on four forwarded-clock lanes
toward the ARB/MUX. The block `yamuna_txll` is implemented flat in ASAP7 at
1.0625 GHz (941 ps) with eight `fakeregfile_128x64` SRAM macros.

![yamuna_txll after the clock stage of run signoff-10: the SRAM row, the units and the clock trunks](runs/images/signoff-10-units.png)

**Release 1.1 is the signed-off release: run signoff-10, `make signoff
THREADS=8` from a clean checkout of commit 5bfd2d4 with an empty `build/`.**
The sign-off command gave `SIGNOFF PASS` (30 checks passed; not
applicable: frozen, antenna, levels, faults), and so did its `--record` and
`--release` runs on that build. The project's own checks passed all eight, and
each of the 16 fault cases of the own checks failed its check as it
should (run record of signoff-10). The commits after 5bfd2d4 add only documents, run records and
two reports outside `make signoff`. Release 1.0 (run signoff-6, built from commit
6660718 and released at commit 709165e) stays buildable from that commit.

Targets
-------

Release 1.1's figures against the specification's targets, all from run
signoff-10 (the sign-off command, the own checks, the flow's logs and the bench
that the sign-off command runs).

| Target (specification) | Limit | Measured (signoff-10) | Source |
|---|---|---|---|
| Clock, SS with 5% OCV, 28/8 ps uncertainty | 941 ps | setup +6.46 ps at SS (lane output), +7.09 ps between registers, +14.6 ps at TT, +18.9 ps at FF | sign-off `slack` |
| Hold, SS and FF, both modes | no violation | +5.2 ps at SS (lane output), +2.85 ps at FF (lane scan link) | sign-off `slack` |
| Throughput, sustained workload | 1000 flits per 1000 cycles | 1000 | bench `workload` |
| DRS-only stream | at least 800 lines per 1000 cycles | 834 | bench `drs_stream` |
| Header latency (data headers included) | at most 7 cycles | 4, data headers 6 | bench `latency` |
| Line latency | at most 9 cycles | 7 | bench `latency` |
| clk_core insertion, every flop, SRAM and lane clock pin | at most 350 ps | 322.9 ps nominal, 348.3 ps late (SS) | own clock check |
| Skew over flops and SRAM clock pins | at most 80 ps | 66.3 ps at SS, 49.8 ps at FF | own clock check |
| Port registers from their mean clock arrival | 47.05 ps | 15.8 ps at SS, 21.3 ps at FF | sign-off `clocks` |
| Clock pin slew at TT | at most 60 ps | 35.0 ps | sign-off `clocks` |
| Pin slew | at most 320 ps | 310.8 ps worst (FF), 0 pins over | sign-off `electrical` |
| Lane registers (derived in the specification, Margins) | at most 219.3 ps, target 216 ps | 212.7 to 221.3 ps at SS, 2.0 ps past the derived figure (open) | ECO stage log |
| Lane setup and hold at the pins, both corners | at least 410 ps each | 416.5 ps setup, 415.2 ps hold (SS); 428.9 and 435.2 ps (FF) | own lane check |
| Lane clock skew | at most 100 ps | 2.0 ps at SS, 2.3 ps at FF | own lane check |
| Static IR drop, bump sites | at most 3% per rail | 2.07% on VDD (14.5 mV), 1.97% on VSS | sign-off `ir` |
| Power at TT, workload | (reported) | 74.96 mW: clock 9.68 mW, SRAMs 47.1 mW, leakage 1.18 mW | sign-off `power`, `make reports` |
| DRC, LVS | clean | 0 router and 0 deck violations; GDS equal to the database | sign-off `drc`, `lvs`, `routing` |
| Vt mix | SLVT at most 28% of cells | 8.3% (3,509 of 42,278) | own design check |
| Outline | 2.2:1 at 53%, fixed at RTL freeze | die 213.84 x 97.2 um, core 209.088 x 95.04 um as frozen; release 1.1 fills 49.9% of the core routed (58% at most), release 1.0 filled 53.4% (signoff-6), because 7,046 hold buffers are gone | own design check, sign-off `goals` |
| Size | 41,398 placed instances before the tree at depth 24 | 41,657 (38,499 synthesised cells); 42,278 cells routed, of them 1,520 hold buffers and 1,883 clock-tree cells | own design check |
| Mutants | 85% of all, 70% in control | 29 of 30, 19 of 20 (default draw) | sign-off `mutants` |
| Coverage | 90% of lines and branches | 99.0% and 99.1% | sign-off `coverage` |

Release 1.0 against release 1.1
-------------------------------

Release 1.1 keeps the RTL, the outline and every limit. Its flow orders the
scan chains along the clock tree, splits the scan enable trees in the clock
stage, repairs hold on calibrated global routes, routes the block in detail
once and then changes only cell flavours.

| Figure | Release 1.0 (signoff-6) | Release 1.1 (signoff-10) |
|---|---|---|
| Hold buffers, routed | 8,566 of 49,326 cells (17.4%) | 1,520 of 42,278 cells (3.6%) |
| of them on scan links / input ports / between taps | 5,361 / 1,149 / 1,364 | 436 / 217 / 770 |
| Detailed routing | twice (route stage, then the ECO stage again) | once, 0 violations |
| Setup, worst (sign-off) | +5.2 ps SS | +6.46 ps SS |
| Hold, worst (sign-off) | +2.2 ps SS, +2.4 ps FF | +5.2 ps SS, +2.85 ps FF |
| Insertion at the lane clock pins, nominal / late (SS) | 323.7 / 347.9 ps | 322.9 / 348.3 ps |
| Skew, flops and SRAM pins (SS / FF) | 71.2 / 57.5 ps | 66.3 / 49.8 ps |
| Lane table, setup / hold (SS) | 415.2 / 412.2 ps | 416.5 / 415.2 ps |
| Pin slew, worst | 302.4 ps | 310.8 ps |
| IR drop | 2.13% VDD, 1.98% VSS | 2.07% VDD, 1.97% VSS |
| Power at TT, workload | 76.7 mW, clock 9.6 mW | 74.96 mW, clock 9.68 mW |
| SLVT share | 10.0% | 8.3% |
| Cell area / utilisation | 8,362 um2 / 53.4% | 7,663 um2 / 49.9% |
| Mutants caught | 28 of 30, 19 of 20 | 29 of 30, 19 of 20 |

Documents
---------

`doc/` holds the *Yamuna-TXLL specification*, the *Yamuna-TXLL interface*
(what is seen at the ports and registers), the *Yamuna-TXLL integration*
manual (outline, clocks, budgets, power, scan, the east-edge pin order and
the lane table), the *Yamuna-TXLL protocol and reference models* and the
*Design review* table. `views/` holds the LEF abstract and the SS and FF
timing models of release 1.1, which the sign-off command compares with each
new build. `runs/` keeps the run table (`runs/runs.rst`), a record of each
run and the history of both releases (`runs/release-history.md`).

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
| `make ci` | what CI runs (`.ci/run` calls it): the unit tests, the reference model, the four-state check, the testbench with coverage and mutants, the flow through global placement with the floorplan check, and the sign-off command's early check on the placed database |
| `make model` | both Murphi models (outside CI, about five minutes) |
| `make place` | synthesis, floorplan, power grid, scan and placement into `build/flow` |
| `make signoff` | every stage to GDS, the hand-off views, then the sign-off command, the own checks and the reports; each step runs even when one fails, and any failing fails the target |
| `make own-checks` | the project's own checks on the final database (specification, Project scripts), reports in `build/own/` |
| `make own-checks-faults` | feeds each own check a deliberately bad database, netlist or view and expects it to fail |
| `make reports` | hold buffers by cause and power by part (`build/reports/`) |
| `make tie-nets`, `make two-corner-arcs` | reports behind two open items: the tie cells' nets, and the FF arcs that sessions with both corners drop (`build/reports/`, outside `make signoff`) |
| `make handoff` | the hand-off views in `build/handoff/` and their check; `make update-views` copies them into `views/` |
| `make integration-doc RUN_NAME=... COMMIT=...` | writes the east-edge pin order and the lane table of the final database into the integration manual |

`make signoff` takes about 1 h 21 min at 8 threads on a machine of 15 cores
(run signoff-10). `build/` may be a link to a folder elsewhere, so that results
survive a clean checkout. A stage is redone when the checksums of its
scripts and sources change, not their dates. At a fixed thread count the
flow repeats its databases exactly: signoff-10 repeated signoff-9's figures to the
last digit.

The sign-off command's `record` check compares a run's main figures with
`runs/signoff.csv`, within 2%. That row is written by
`signoff run signoff/yamuna_txll.toml --record` on a release build (signoff-10
wrote it equal to the committed file) and is written again whenever a change is meant to move
those figures.

The sign-off command does not measure every target, so the project checks
the rest itself: the clock tree and the lane windows at SS and FF, the cells
and the frozen outline, four-state reset, scan order and shift, the hand-off
views and, in CI, the floorplan (specification, Project scripts).

The RTL logic is frozen at commit 6f27bb8 (commit 2a4d33d changed only
immediate assertions). The outline was fixed at the freeze at 53%
utilisation and 2.2:1: die 213.84 x 97.2 um, core 209.088 x 95.04 um
(specification, Floorplan).

Closed and open
---------------

Closed in release 1.1: hold buffers fell from 17.4% to 3.6% of cells, power
at TT from 76.7 to 74.96 mW, the block is detail-routed once, and every
check of the sign-off command and every own check passes on the release
build. `signoff/pending` is empty.

Open:

- The lane registers span 212.7 to 221.3 ps at SS (ECO stage log), 2.0 ps
  past the 219.3 ps that the specification's Margins table derives for the
  latest lane register. The target that figure comes from, late insertion at
  the lane clock pins of at most 350 ps, passes at 348.3 ps, because the lane
  clock branch is 101.6 ps here against the 106.3 ps of the derivation.
- One TIEHIx1 cell drives all 512 `wmask_in` pins of the eight SRAMs on one
  net across the SRAM row, and the flow's slew report lists 448 of them up to
  3.24 ns (specification, Memories; `make tie-nets`). A tie cell for each
  macro beside its pins is open for the next change of the flow; release
  1.1's layout keeps the single net.
- Sessions of the flow with both corners read input hold budgets at FF up to
  5.8 ps tight, and drop the FF non-unate arcs of 2,930 RVT XOR2x2 and
  XNOR2x2 cells (STA-1111), which reads their FF delays up to 6.2 ps longer
  and 14.4 ps shorter than FF alone (specification, Known costs of the
  two-corner sessions; `make two-corner-arcs`). The sign-off figures, one
  corner at a time, stand.
- Skew over flops and SRAM clock pins is 66.3 ps at SS, against the 65 ps of
  the plan; the request queue's clock gates stay late. 770 hold buffers
  remain between taps, and the tree was not tightened.
- The Liberty views carry no on-chip variation (`write_timing_model` ignores
  the derates), so a parent applies its own derate to their arcs.
- The design check has no utilisation floor since the outline is frozen
  (specification, Floorplan), so its fault case that removes a third of the
  cells no longer fails on utilisation; lost logic is left to the
  equivalence check, the bench and the size item.
- Mutants that survive (specification, Testbench): one of 30 and one of 20
  in signoff-10's draws, both taken as equivalent at the ports with a
  reason, and in the seed 2 draw `snapshot_ack_q` in the APB registers, a
  real difference at the copy edge that a zero-delay simulation at the ports
  cannot show, so it stays open.
- Icarus prints a failed immediate assertion and still exits 0; the unit
  runs and the four-state check fail on its ERROR line instead.
