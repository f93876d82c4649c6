Yamuna-TXLL
===========

Yamuna-TXLL is the transmit half of the CXL 2.0 link layer of a
memory-expansion and cache controller. It packs CXL.cache device-to-host and
CXL.mem subordinate-to-master messages into 68-byte flits, one per clock,
appends CRC-16 and drives each 528-bit flit on four forwarded-clock lanes
toward the ARB/MUX. The block `yamuna_txll` is implemented flat in ASAP7 at
1.0625 GHz (941 ps) with eight `fakeregfile_128x64` SRAM macros.

![yamuna_txll release 1.2 in run signoff-11: M4 to M7, with the 73 cells of the counter hold change outlined in black](runs/images/signoff-11.png)

**Release 1.2 is the signed-off release: run signoff-11, `make signoff
THREADS=8` from a clean checkout of commit ab18233 with an empty `build/`.**
Release 1.2 is release 1.1 with the counter hold (`CTRL` bit 1, interface
manual, Counter hold), written as a functional change onto release 1.1's
final database (specification, Release 1.2 change). `make signoff` builds
release 1.1 from its unchanged RTL and flow, signs it off, then applies the
change in `eco/` and signs off the result with its own configuration,
`signoff/yamuna_txll_eco1.toml`. In that run the sign-off command gave
`SIGNOFF PASS` on release 1.1 (30 checks passed; not applicable: frozen,
antenna, levels, faults). On the change 30 checks passed and only `record`
failed, because the change's configuration had no row in `runs/signoff.csv`
until a run on the release build wrote it. On that build the change's
`--record` run passed and wrote the row, and the `--release` runs of both
configurations gave `SIGNOFF PASS` (30 checks passed on release 1.1 and 31
on the change). The own checks passed 8
of 8 on release 1.1 and 9 of 9 on the change, and each of the 17 fault
cases of the own checks failed its check as it should (run record of
signoff-11).
The commits after ab18233 add only documents, run records, the slew column
of a report outside `make signoff` (`make tie-nets`), and the patched
reference model's self-test to `make ci`. Release 1.1 (run signoff-10, commit 5bfd2d4) and
release 1.0 (run signoff-6, built from commit 6660718 and released at commit
709165e) stay buildable from their commits; their figures are kept in
`runs/release-history.md`.

Targets
-------

Release 1.2's figures against the specification's targets, from run
signoff-11 (the sign-off command on the change's configuration, the own
checks on the change's database, and the bench that the sign-off command
runs on the patched RTL).

| Target (specification) | Limit | Measured (signoff-11) | Source |
|---|---|---|---|
| Clock, SS with 5% OCV, 28/8 ps uncertainty | 941 ps | setup +6.47 ps at SS (lane output), +6.88 ps between registers, +14.7 ps at TT, +18.9 ps at FF | sign-off `slack` |
| Hold, SS and FF, both modes | no violation | +5.1 ps at SS (lane output), +2.85 ps at FF (lane scan link) | sign-off `slack` |
| Throughput, sustained workload | 1000 flits per 1000 cycles | 1000 | bench `workload` |
| DRS-only stream | at least 800 lines per 1000 cycles | 834 | bench `drs_stream` |
| Header latency (data headers included) | at most 7 cycles | 4, data headers 6 | bench `latency` |
| Line latency | at most 9 cycles | 7 | bench `latency` |
| Counter hold: one set of four counters while held, events after a core reset within the interface manual's bound | 90 `clk_core` cycles | one set in every round; hold back about 23 to 27 edges after the reset | bench `count_hold`, `count_hold_resets` |
| clk_core insertion, every flop, SRAM and lane clock pin | at most 350 ps | 323.0 ps nominal, 348.4 ps late (SS) | own clock check |
| Skew over flops and SRAM clock pins | at most 80 ps | 66.3 ps at SS, 49.8 ps at FF | own clock check |
| Port registers from their mean clock arrival | 47.05 ps | 15.9 ps at SS, 21.4 ps at FF | sign-off `clocks` |
| Clock pin slew at TT | at most 60 ps | 35.0 ps | sign-off `clocks` |
| Pin slew | at most 320 ps | 310.8 ps worst (FF), 0 pins over | sign-off `electrical` |
| SRAM `wmask_in` slew | the flow's 290 ps | 136.4 ps worst (SS), 0 of 512 over | `make tie-nets` |
| Lane registers (derived in the specification, Margins) | at most 219.3 ps, target 216 ps | unchanged from release 1.1: 212.7 to 221.3 ps at SS, 2.0 ps past the derived figure (open) | release 1.1's ECO stage log |
| Lane setup and hold at the pins, both corners | at least 410 ps each | 416.5 ps setup, 415.1 ps hold (SS); 428.9 and 435.2 ps (FF) | own lane check |
| Lane table against release 1.1 | within 0.5 ps | 0.2 ps at most | own lane change check |
| Lane clock skew | at most 100 ps | 2.0 ps at SS, 2.3 ps at FF | own lane check |
| Static IR drop, bump sites | at most 3% per rail | 2.07% on VDD (14.5 mV), 1.97% on VSS | sign-off `ir` |
| Power at TT, workload | (reported) | 74.97 mW: clock 9.68 mW, SRAMs 47.1 mW, leakage 1.18 mW | sign-off `power` |
| DRC, LVS | clean | 0 router and 0 deck violations; GDS equal to the database | sign-off `drc`, `lvs`, `routing` |
| Change against release 1.1 | no start cell moved; at most 100 cells added, 13 removed, 300 nets rerouted | 0 moved, 73 added, 13 removed, 214 rerouted; ports, pins, pin order, outline, placement and clock tree kept | sign-off `frozen`, `goals` |
| Vt mix | SLVT at most 28% of cells | 8.3% (3,522 of 42,338) | own design check |
| Outline | 2.2:1 at 53%, fixed at RTL freeze | die 213.84 x 97.2 um, core 209.088 x 95.04 um as frozen; 49.9% of the core routed (58% at most) | own design check |
| Size | 41,398 placed instances before the tree at depth 24 | release 1.1's 41,657; 42,338 cells routed, of them 1,521 hold buffers and 1,883 clock-tree cells | own design check |
| Mutants, patched RTL | 85% of all, 70% in control | 28 of 30 (1 set aside), 19 of 20 | sign-off `mutants` |
| Coverage, patched RTL | 90% of lines and branches | 99.05% and 99.15% | sign-off `coverage` |

Release 1.1 against release 1.2
-------------------------------

The change adds the counter hold and a tie cell for each SRAM, and keeps
every start cell where it was (specification, Release 1.2 change).

| Figure | Release 1.1 (signoff-10) | Release 1.2 (signoff-11) |
|---|---|---|
| Cells, routed | 42,278 | 42,338: 73 added (60 copied from the cones, 3 flops, 1 input buffer, 8 tie cells, 1 delay cell), 13 removed |
| Nets rerouted | | 214 (118 with changed pins or DRT-1231, 96 beside them) |
| Setup, worst (SS / TT / FF) | +6.46 / +14.6 / +18.9 ps | +6.47 / +14.7 / +18.9 ps |
| Setup between registers (SS) | +7.09 ps | +6.88 ps |
| Hold, worst (SS / FF) | +5.2 / +2.85 ps | +5.1 / +2.85 ps |
| Insertion at the lane clock pins, nominal / late (SS) | 322.9 / 348.3 ps | 323.0 / 348.4 ps |
| Skew, flops and SRAM pins (SS / FF) | 66.3 / 49.8 ps | 66.3 / 49.8 ps |
| Lane table, setup / hold (SS) | 416.5 / 415.2 ps | 416.5 / 415.1 ps |
| SRAM `wmask_in` slew, worst (SS) | 3,218 ps, 448 of 512 pins over 290 ps | 136.4 ps, none over |
| IR drop | 2.07% VDD, 1.97% VSS | 2.07% VDD, 1.97% VSS |
| Power at TT, workload | 74.96 mW | 74.97 mW |
| Cell area / utilisation | 7,663 um2 / 49.9% | 7,669 um2 / 49.9% |
| Run time at 8 threads | flow to extraction 60.7 min | change to GDS 24.2 min |

Documents
---------

`doc/` holds the *Yamuna-TXLL specification*, the *Yamuna-TXLL interface*
(what is seen at the ports and registers), the *Yamuna-TXLL integration*
manual (outline, clocks, budgets, power, scan, the east-edge pin order and
the lane table), the *Yamuna-TXLL protocol and reference models* and the
*Design review* table. `views/` holds the LEF abstract and the SS and FF
timing models of release 1.1, and `views/eco1/` those of release 1.2, which
the sign-off command compares with each new build. `eco/` holds the change
of release 1.2: the patch to `rtl/`, `tb/` and `model/`, the design
description of the patched copy, and the stage scripts. `runs/` keeps the
run table (`runs/runs.rst`), a record of each run and the history of the
releases (`runs/release-history.md`).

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
| `make ci` | what CI runs (`.ci/run` calls it): the unit tests, the reference model, the four-state check, the testbench with coverage and mutants, the patched copy's `lock`, `design` and `bench`, the flow through global placement with the floorplan check, and the sign-off command's early check on the placed database |
| `make model` | both Murphi models (outside CI, about five minutes) |
| `make place` | synthesis, floorplan, power grid, scan and placement into `build/flow` |
| `make signoff` | every stage to GDS, the hand-off views, then the sign-off command, the own checks and the reports, first for release 1.1 and then for the release 1.2 change on its database; each step runs even when one fails, and any failing fails the target |
| `make eco` | the release 1.2 change: the patched copy in `build/eco1/src`, its synthesis, the change stages on release 1.1's final database, extraction, GDS and the layout picture in `build/eco1` |
| `make eco-handoff`, `make eco-own-checks` | the change's hand-off views in `build/eco1/handoff` and their check, and the own checks on its database with the lane table held to release 1.1's (`build/eco1/own/`); `make eco-update-views` copies the views into `views/eco1/` |
| `make own-checks` | the project's own checks on the final database (specification, Project scripts), reports in `build/own/` |
| `make own-checks-faults` | feeds each own check a deliberately bad database, netlist or view and expects it to fail |
| `make reports` | hold buffers by cause and power by part (`build/reports/`) |
| `make tie-nets`, `make two-corner-arcs` | reports behind two items of the specification: the tie cells' nets with the slew at each SRAM pin, and the FF arcs that sessions with both corners drop (`build/reports/`, outside `make signoff`; `OWN_FLOW=build/eco1` reads the change's database) |
| `make handoff` | the hand-off views in `build/handoff/` and their check; `make update-views` copies them into `views/` |
| `make integration-doc RUN_NAME=... COMMIT=...` | writes the east-edge pin order and the lane table of the final database into the integration manual |

`make signoff` takes about 2 h 15 min at 8 threads on a machine of 15 cores
(run signoff-11): 1 h 29 min for release 1.1 and its sign-off, 24 min for
the change to GDS and 22 min for the change's views, sign-off and own
checks. `build/` may be a link to a folder elsewhere, so that results
survive a clean checkout. A stage is redone when the checksums of its
scripts and sources change, not their dates. At a fixed thread count the
flow repeats its databases exactly: signoff-11 repeated signoff-10's
databases and run eco-1's change byte for byte.

The sign-off command's `record` check compares a run's main figures with
`runs/signoff.csv`, within 2%. Its rows are written by `signoff run
signoff/yamuna_txll.toml --record` and `signoff run
signoff/yamuna_txll_eco1.toml --record` on a release build (signoff-11 wrote
the change's row and left release 1.1's as signoff-10 wrote it), and are
written again whenever a change is meant to move those figures.

The sign-off command does not measure every target, so the project checks
the rest itself: the clock tree and the lane windows at SS and FF, the cells
and the frozen outline, four-state reset, scan order and shift, the hand-off
views, the change's lane table against release 1.1's and, in CI, the
floorplan (specification, Project scripts).

The RTL logic of release 1.1 is frozen at commit 6f27bb8 (commit 2a4d33d
changed only immediate assertions), and release 1.2 changes it only through
the patch in `eco/`. The outline was fixed at the freeze at 53% utilisation
and 2.2:1: die 213.84 x 97.2 um, core 209.088 x 95.04 um (specification,
Floorplan).

Closed and open
---------------

Closed in release 1.2: the counter hold, signed off as a change on release
1.1's routed database that moved no start cell. Each SRAM has its own tie
cell, and every `wmask_in` pin now has under 290 ps of slew at SS (136.4 ps
worst, against 3,218 ps on release 1.1's single tie net). `signoff/pending`
is empty.

Open:

- The lane registers span 212.7 to 221.3 ps at SS (release 1.1's ECO stage
  log; the change keeps the tree), 2.0 ps past the 219.3 ps that the
  specification's Margins table derives for the latest lane register. The
  target that figure comes from, late insertion at the lane clock pins of at
  most 350 ps, passes at 348.4 ps.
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
- Mutants that survive (specification, Testbench): release 1.1's one of 30
  and one of 20, and on the patched RTL two of 30 and one of 20 in the same
  scheduler logic, taken as equivalent at the ports with a reason, and in
  the seed 2 draw `snapshot_ack_q` in the APB registers, a real difference at
  the copy edge that a zero-delay simulation at the ports cannot show, so it
  stays open. The draw of the patched RTL placed no mutant in the new logic;
  nine faults put there by hand were each caught by the bench, in a copy
  that the project does not keep.
- The change's netlist stage checks that each new flop's leaf is driven by a
  buffer, not that the whole tree above it is free of clock gates; that was
  read from the database once (specification, Release 1.2 change).
- The bound on rerouted nets rests on one run's count of the router's
  neighbours (96 beside 118 routed nets in eco-1), since they cannot be
  counted before the run.
- Icarus prints a failed immediate assertion and still exits 0; the unit
  runs and the four-state check fail on its ERROR line instead.
