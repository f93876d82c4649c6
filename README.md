Yamuna-TXLL
===========

Yamuna-TXLL is the transmit half of the CXL 2.0 link layer of a
memory-expansion and cache controller. It packs CXL.cache device-to-host and
CXL.mem subordinate-to-master messages into 68-byte flits, one per clock,
appends CRC-16 and drives each 528-bit flit on four forwarded-clock lanes
toward the ARB/MUX. The block `yamuna_txll` is implemented flat in ASAP7 at
1.0625 GHz (941 ps) with eight `fakeregfile_128x64` SRAM macros.

<img src="runs/images/r15-4.png" width="640" alt="yamuna_txll, release 1.5 (run r15-4), M4 to M7">

Main is release 1.5, a new layout from the RTL. It carries revision C
(`STALLS` counts a stalled cycle only when a flit would otherwise have been
sent, and `STATUS` bits 7 to 4 read 2) and a new rule for aged channels:
they take the header slot in turn, and while an aged head waits a flit
starts at most one line, so every message with credits leaves within
`CTRL.age_limit` + 8 decisions (specification, Release 1.5). The floorplan,
pins, constraints, clock plan and limits are release 1.3's. Release 1.5 is
signed off in run signoff-14, `make signoff THREADS=8` in a clean clone
with an empty `build/`, whose flow stages ran at commit fd9ab2b and whose
sign-off ran at 03d998b, which changes no flow input: `SIGNOFF PASS` (30 passed; not
applicable: lock, frozen, antenna, levels), the own checks 10 of 10, and a
`--release` run on that build passed as well (`runs/signoff-14.rst`). Its databases equal those of its first full build,
r15-4, byte for byte, and the figures below are that build's. Build it with
`git checkout 03d998b && make signoff THREADS=8`.

The earlier releases are 1.4 (run signoff-13, commit 36a38d5), 1.3
(signoff-12, fcef16b), 1.2 (signoff-11, ab18233), 1.1 (signoff-10, 5bfd2d4)
and 1.0 (signoff-6, 6660718). Each is built from its own commit with
`git checkout COMMIT && make signoff THREADS=8` and an empty `build/`, and
`runs/release-history.md` keeps their figures. Release 1.4's metal-only
stages, patch and configuration stay in `eco/` and `signoff/` outside the
build and CI, and run at commit 63d2143.

Targets
-------

| Target | Limit | Release 1.5 (r15-4) | Source |
|---|---|---|---|
| Setup, 5% OCV, 28/8 ps uncertainty | 941 ps | +7.35 ps (SS), +18.5 (FF, lane output) | sign-off `slack` |
| Hold, both modes | 0 ps | +3.68 ps (FF, shift, lane output), +19.7 (SS) | sign-off `slack` |
| Equivalence with synthesis | equal | equal | sign-off `equiv` |
| Flits per 1000 cycles | 1000 | 1000 | bench `workload` |
| DRS lines per 1000 cycles | 800 | 834 | bench `drs_stream` |
| Header / line latency | 7 / 9 cycles | 6 / 7 | bench `latency` |
| Aged response, `age_limit` 1 and 0 | 9 decisions | 5 edges from transfer | bench `starve` |
| Insertion, every clock pin | 350 ps | 331.4 ps late (SS) | own clock check |
| Skew, flops and SRAMs | 80 ps | 58.7 ps (SS), 52.9 (FF) | own clock check |
| Latest lane register | 219.3 ps | 218.5 ps (SS) | flow's final stage log |
| Clock slew (TT) | 60 ps | 39.7 ps | sign-off `clocks` |
| Pin slew | 320 ps | 297.2 ps (SS) | sign-off `electrical` |
| Lane setup / hold at the pins | 410 ps | 419.3 / 429.7 ps | own lane check |
| Static IR drop | 3% | 2.07% VDD, 1.97% VSS | sign-off `ir` |
| Power, TT, workload | reported | 74.94 mW (SRAMs 47.07) | sign-off `power` |
| DRC, LVS | clean | clean | sign-off `drc`, `lvs` |
| SLVT share, utilisation | 28%, 58% | 8.5%, 50.1% | own design check |
| Faults | all caught | 11 of 11 | sign-off `faults` |
| Mutants | 85%, 70% | 28/30, 19/20 | sign-off `mutants` |
| Coverage | 90% | 99.08%, 98.8% | sign-off `coverage` |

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

The testbench in `tb/` is kept as locked. Revision C's additions to it are
`tb/revision_c.patch`, which make applies to a copy in `build/bench` that
`design.json` names. A stage is redone when its inputs' checksums change.
`doc/` holds the specification, interface, integration and model manuals
and the design review, and `runs/` the run records.

Closed and open
---------------

Closed: releases 1.0 to 1.4; revision C carried in the RTL; aged channels
served in turn, with one new line at most while an aged head waits, and the
bound derived in the specification (*Scheduler*); the bench's `starve` cases
of a response under request, NDR and DRS load at `age_limit` 1 and 0, which
release 1.4 fails, and of a DRS line behind D2H lines, which catches the
turn's three fault entries; the scan-order fix; the Murphi models, run here
(`make model`: 6,012,984 and 2,430,345 states, no error).

Open:

- No run reaches a case in which the one-line limit is needed, so it rests
  on the specification's derivation (design review, row 61), and no fault
  entry covers it.
- The default mutant draw leaves three survivors: two comparisons of the
  header choice's aged restriction, of which one was argued equivalent and
  the other was not worked through, and bit 7 of the NDR age counter, for
  which the bench has no NDR head waiting 128 flits (specification, Release
  1.5). The seeded draws of earlier releases were not repeated on this RTL.
- `STATUS.revision` stays 2, so software cannot tell release 1.5 from 1.4.
- From earlier releases: spare reach beyond 15 um at the edges, skew at FF
  tuned at SS alone, two-corner session costs (STA-1111), no OCV in the
  Liberty views, and the seed 2 survivor `snapshot_ack_q` of release 1.0.
