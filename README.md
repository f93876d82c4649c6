Yamuna-TXLL
===========

Yamuna-TXLL is the transmit half of the CXL 2.0 link layer of a
memory-expansion and cache controller. It packs CXL.cache device-to-host and
CXL.mem subordinate-to-master messages into 68-byte flits, one per clock,
appends CRC-16 and drives each 528-bit flit on four forwarded-clock lanes
toward the ARB/MUX. The block `yamuna_txll` is implemented flat in ASAP7 at
1.0625 GHz (941 ps) with eight `fakeregfile_128x64` SRAM macros.

<img src="runs/images/revb-2.png" width="640" alt="yamuna_txll, release 1.3 (runs revb-2 and signoff-12), M4 to M7 with the 42 spare groups marked">

Main builds release 1.3, revision B. Its RTL is release 1.1's with the
counter hold (`CTRL` bit 1) and no other change, frozen at commit 0dd21bf,
and its flow places spare cells for a later change in metal alone
(specification, Revision B). Release 1.3 is signed off in run signoff-12:
`make signoff THREADS=8` from a clean checkout of commit fcef16b with an
empty `build/` gave `SIGNOFF PASS` and the own checks passed, and the record
and release runs on that build passed. The earlier releases are 1.2 (run
signoff-11, commit ab18233), 1.1 (signoff-10, 5bfd2d4) and 1.0 (signoff-6,
built from 6660718). Each is built from its own commit with
`git checkout COMMIT && make signoff THREADS=8` and an empty `build/`, and
`runs/release-history.md` keeps their figures.

Targets
-------

Figures of release 1.3's release run signoff-12 at commit fcef16b
(`runs/signoff-12.rst`), worst over corners and modes.

| Target | Limit | Release 1.3 | Source |
|---|---|---|---|
| Setup, 5% OCV, 28/8 ps uncertainty | 941 ps | +6.63 ps (SS), +18.3 (TT), +20.1 (FF) | sign-off `slack` |
| Hold, both modes | 0 ps | +18.1 ps (SS), +7.26 (FF) | sign-off `slack` |
| Flits per 1000 cycles | 1000 | 1000 | bench `workload` |
| DRS lines per 1000 cycles | 800 | 834 | bench `drs_stream` |
| Header latency | 7 cycles | 6 | bench `latency` |
| Line latency | 9 cycles | 7 | bench `latency` |
| Counter hold after reset | 90 cycles | 23 to 27 edges | bench `count_hold_resets` |
| Insertion, every sink | 350 ps | 310.0 ps, 333.0 late (SS) | own clock check |
| Skew, flops and SRAMs | 80 ps | 57.3 ps (SS), 59.0 (FF) | own clock check |
| Latest lane register | 219.3 ps | 219.3 ps (SS) | flow's final stage log |
| Port registers from the mean | 47.05 ps | 13.9 ps (SS), 17.3 (FF) | sign-off `clocks` |
| Clock slew (TT) | 60 ps | 32.2 ps | sign-off `clocks` |
| Pin slew | 320 ps | 298.8 ps (FF) | sign-off `electrical` |
| Lane setup / hold | 410 ps | 425.3 / 428.1 ps (SS) | own lane check |
| Lane clock skew | 100 ps | 2.4 ps | own lane check |
| IR drop | 3% | 2.08% | sign-off `ir` |
| Power (TT, workload) | reported | 75.09 mW | sign-off `power` |
| DRC, LVS | clean | clean | sign-off `drc`, `lvs` |
| SLVT share | 28% | 8.0% | own design check |
| Outline | 213.84 x 97.2 um | as frozen, 50.3% used | own design check |
| Placed instances | 41,398 +-10% | 42,254 | own design check |
| Spare reach | about 15 um | 92.2% of cells; 33.2 um at most (open) | own spare report |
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
| `make signoff` | every stage to GDS, the hand-off views, the sign-off command, the own checks and the reports |
| `make own-checks`, `make own-checks-faults` | own checks (specification, Project scripts), and each on a bad input |
| `make handoff`, `make update-views` | views in `build/handoff/` and their check, then copied to `views/` |
| `make reports`, `make tie-nets`, `make two-corner-arcs` | reports in `build/reports/` |
| `make integration-doc RUN_NAME=... COMMIT=...` | pin order, lane table and spare table into the integration manual |

A stage is redone when its inputs' checksums change. `doc/` holds the
specification, interface, integration and model manuals and the design
review, and `runs/` the run records.

Closed and open
---------------

Closed: releases 1.0 to 1.3; the counter hold in the RTL; spare cells in
the flow, with their CI and own checks and a table in the integration
manual; a `wmask_in` tie cell for each SRAM (95.9 ps of slew at most); the
lane scan delay cells for all 532 lane registers; the lane registers at the
derived 219.3 ps. No miss stands in `signoff/pending`.

Open:

- The spare grid reaches 15 um for 92.2% of the standard cells (outside the
  SRAM pin channels and lane strip), 33.2 um at most at the north-east
  corner, and 47.3 um at the pin buffers over the SRAM row.
- The stage scripts in `eco/` place cells, so a change in metal alone needs
  a mode of its own.
- Skew at FF grew to 59.0 ps (49.8 ps in release 1.2), because the flavour
  step tunes the lane taps at SS alone.
- No mutant draw put a mutant in the counter hold logic (default, seeds 3
  and 4). The seed 4 draw passes (26 of 30) since the `random` runs repeat
  their test three times, and its five survivors need tests that the locked
  bench does not have (`runs/signoff-12.rst`).
- Two-corner flow sessions read FF input hold up to 5.8 ps tight and drop
  FF arcs of 2,930 RVT XOR2x2 and XNOR2x2 cells (STA-1111).
- The Liberty views carry no OCV, so a parent derates them.
- The design check has no utilisation floor since the outline is frozen.
- Surviving mutants are taken as equivalent with a reason, except
  `snapshot_ack_q` of the seed 2 draw (specification, Testbench).
