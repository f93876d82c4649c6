Yamuna-TXLL
===========

Yamuna-TXLL is the transmit half of the CXL 2.0 link layer of a
memory-expansion and cache controller. It packs CXL.cache device-to-host and
CXL.mem subordinate-to-master messages into 68-byte flits, one per clock,
appends CRC-16 and drives each 528-bit flit on four forwarded-clock lanes
toward the ARB/MUX. The block `yamuna_txll` is implemented flat in ASAP7 at
1.0625 GHz (941 ps) with eight `fakeregfile_128x64` SRAM macros.

<img src="runs/images/revc-1.png" width="640" alt="yamuna_txll, release 1.4 (revision C, run revc-1), M4 to M7 with the used spares and the rerouted nets in black">

Main builds release 1.4, revision C: release 1.3's databases, rebuilt byte
for byte, and on them a change in metal alone that wires seven spare cells.
`STALLS` then counts a stalled cycle only when a flit would otherwise have
been sent, and `STATUS` bits 7 to 4 read 2 (specification, Revision C). The
change is a patch in `eco/` that make applies to copies of `rtl/`, `tb/`
and `model/`, which stay release 1.3's. Release 1.4 is signed off in run
signoff-13: `make signoff THREADS=8` from a clean checkout of commit 36a38d5
with an empty `build/` rebuilt release 1.3 byte for byte and gave `SIGNOFF
PASS` on both with their own checks, and the record and release runs of the
change and the own check faults (24 of 24) on that build passed. The earlier releases are 1.3 (run
signoff-12, commit fcef16b), 1.2 (signoff-11, ab18233), 1.1 (signoff-10,
5bfd2d4) and 1.0 (signoff-6, built from 6660718). Each is built from its
own commit with `git checkout COMMIT && make signoff THREADS=8` and an empty
`build/`, and `runs/release-history.md` keeps their figures.

Targets
-------

Figures of release 1.4's release run signoff-13 at commit 36a38d5
(`runs/signoff-13.rst`, equal to the first run `runs/revc-1.rst`), worst
over corners and modes, with release 1.3's where it differs.

| Target | Limit | Release 1.4 | Source |
|---|---|---|---|
| Setup, 5% OCV, 28/8 ps uncertainty | 941 ps | +6.02 ps (SS; 1.3: +6.63), +18.3 (TT), +20.1 (FF) | sign-off `slack` |
| Hold, both modes | 0 ps | +18.1 ps (SS), +4.61 (FF, shift; 1.3: +7.26) | sign-off `slack` |
| Cells added, removed, resized, moved | 0 | 0 | sign-off `goals` |
| Nets rerouted | 17 predicted | 17 | sign-off `goals` |
| Flits per 1000 cycles | 1000 | 1000 | bench `workload` |
| DRS lines per 1000 cycles | 800 | 834 | bench `drs_stream` |
| Header / line latency | 7 / 9 cycles | 6 / 7 | bench `latency` |
| Insertion, every sink | 350 ps | 310.0 ps, 333.0 late (SS) | own clock check |
| Skew, flops and SRAMs | 80 ps | 57.3 ps (SS), 59.0 (FF) | own clock check |
| Clock slew (TT) | 60 ps | 32.2 ps | sign-off `clocks` |
| Pin slew | 320 ps | 298.8 ps (FF) | sign-off `electrical` |
| Lane setup / hold | 410 ps | 425.3 / 428.1 ps (SS), 0.0 ps moved | own lane checks |
| IR drop | 3% | 2.08% | sign-off `ir` |
| Power (TT, workload) | reported | 75.09 mW | sign-off `power` |
| DRC, LVS | clean | clean | sign-off `drc`, `lvs` |
| SLVT share, utilisation | 28%, 58% | 8.0%, 50.3% | own design check |
| Mutants | 85%, 70% | 28/30, 19/20 | sign-off `mutants` |
| Coverage | 90% | 99.05%, 99.15% | sign-off `coverage` |

Build and test
--------------

The project needs on the path the machine's `signoff` command, which is the
project's sign-off, and Verilator 5, Icarus Verilog, Yosys with `read_slang`,
OpenROAD, OpenSTA, KLayout and Python 3, with the ASAP7 platform of
OpenROAD-flow-scripts under `$FLOW_HOME`. The protocol models need Debian's
`rumur`. A build is signed off only when `signoff` prints `SIGNOFF PASS` and
the own checks pass.

| Command | What it does |
|---|---|
| `make test` | unit tests, reference model, the bench through sign-off groups `lock`, `design`, `bench` |
| `make ci` | what `.ci/run` runs: the above, four-state check, coverage, mutants, placement with the floorplan check, early sign-off |
| `make model` | both Murphi models, outside CI |
| `make place` | synthesis, floorplan, power grid, spares, scan and placement into `build/flow` |
| `make signoff` | every stage to GDS, the hand-off views, the sign-off command, the own checks and the reports, for release 1.3 and then revision C |
| `make revc`, `make revc-own-checks` | revision C on release 1.3's database in `build/revc`, and its own checks |
| `make own-checks`, `make own-checks-faults` | own checks (specification, Project scripts), and each on a bad input |
| `make handoff`, `make update-views` | views in `build/handoff/` and their check, then copied to `views/` |
| `make reports`, `make tie-nets`, `make two-corner-arcs` | reports in `build/reports/` |
| `make integration-doc FLOW_BUILD=build/revc RUN_NAME=... COMMIT=...` | pin order, lane table and spare table of revision C into the integration manual |

A stage is redone when its inputs' checksums change. `doc/` holds the
specification, interface, integration and model manuals and the design
review, and `runs/` the run records.

Closed and open
---------------

Closed: releases 1.0 to 1.3; revision C in metal alone (17 nets, no cell
changed, 7 spares of 2 groups used) with the stage scripts' metal-only
mode; the counter hold in the RTL; spare cells in the flow with their
checks; the lane registers at the derived 219.3 ps. No miss stands in
`signoff/pending`.

Open:

- No mutant draw (default, seeds 1 to 6) lands in revision C's logic, so
  eight hand-made faults stand in. Seed 1 catches 25 of 30, below the bar,
  with five survivors outside the change (specification, Revision C).
- Lane output hold at FF in shift mode fell from +7.26 to +4.61 ps because
  the port budgets' mean-arrival register moved (`runs/revc-1.rst`).
- The spare grid reaches 15 um for 92.2% of the standard cells, 33.2 um at
  most at the north-east corner and 47.3 um at the SRAM row's pin buffers.
- Skew at FF is 59.0 ps (49.8 in release 1.2): the flavour step tunes the
  lane taps at SS alone.
- No draw put a mutant in the counter hold logic, and the seed 4 draw of
  release 1.3 leaves five survivors (`runs/signoff-12.rst`).
- Two-corner flow sessions read FF input hold up to 5.8 ps tight and drop
  FF arcs of 2,930 RVT XOR2x2 and XNOR2x2 cells (STA-1111).
- The Liberty views carry no OCV, so a parent derates them.
- The Murphi models were not run here (`rumur` is not installed).
- The design check has no utilisation floor, and the seed 2 survivor
  `snapshot_ack_q` of release 1.0 has no test (specification, Testbench).
