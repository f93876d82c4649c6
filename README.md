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
`signoff/yamuna_txll_eco1.toml`. SIGNOFF_SUMMARY
The commits after ab18233 add only documents, run records and one report
outside `make signoff`. Release 1.1 (run signoff-10, commit 5bfd2d4) and
release 1.0 (run signoff-6, built from commit 6660718 and released at commit
709165e) stay buildable from their commits; their figures are kept in
`runs/release-history.md`.

Targets
-------

Release 1.2's figures against the specification's targets, from run
signoff-11 (the sign-off command on the change's configuration, the own
checks on the change's database, and the bench that the sign-off command
runs on the patched RTL).

TARGETS_TABLE

Release 1.1 against release 1.2
-------------------------------

COMPARE_TABLE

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
