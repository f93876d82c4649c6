Yamuna-TXLL
===========

Yamuna-TXLL is the transmit half of the CXL 2.0 link layer of a
memory-expansion and cache controller. It packs CXL.cache device-to-host and
CXL.mem subordinate-to-master messages into 68-byte flits, one per clock,
appends CRC-16 and drives each 528-bit flit on four forwarded-clock lanes
toward the ARB/MUX. The block `yamuna_txll` is implemented flat in ASAP7 at
1.0625 GHz (941 ps) with eight `fakeregfile_128x64` SRAM macros.

![placed yamuna_txll with its SRAM row, units and clock trunks (runs signoff-3 to signoff-6, whose placement and clock stages are the same)](runs/images/signoff-3-units.png)

**Release 1.0 is the signed-off release: run signoff-6, `make signoff`
from a clean checkout of commit 6660718, released at commit 709165e.** It
stays buildable from that commit. In signoff-6 the sign-off command gave
`SIGNOFF PASS` (30 checks passed, 4 not applicable: frozen, antenna,
levels, faults), the project's eight own checks passed, and a `--release`
run of its own on that build passed as well (run record of signoff-6).

**Release 1.1 passes the sign-off command but is not complete.** Its flow
takes the hold buffers at their causes, routes the block in detail once and
recovers power by cell flavour, with the RTL, the outline and every limit
unchanged. Run signoff-9 is its release build: `make signoff THREADS=8`
from a clean clone of commit 64e5dbb (the flow of commit 00480a2 with
signoff-8's views and row) with an empty `build/` (run record of
signoff-9). The sign-off command gave `SIGNOFF PASS` (30 passed), and on
that build the `--record` run and the `--release` run gave `SIGNOFF PASS`
too. The project's own checks passed seven of eight: the design check
fails on utilisation, 49.9% of the core against the specification's floor
of 50%, because the outline stays as fixed at RTL freeze while 7,046 hold
buffers are gone. That item is open for a decision on the specification,
so release 1.0 stays the completed release. Signoff-9 repeated signoff-8's
figures exactly; the table gives them.

| Figure | Release 1.0 (signoff-6) | Signoff-8 (00480a2) and signoff-9 (64e5dbb), equal |
|---|---|---|
| Hold buffers, routed | 8,566 of 49,326 cells (17.4%) | 1,520 of 42,278 cells (3.6%) |
| of them on scan links / input ports / between taps (final database) | 5,361 / 1,149 / 1,364 | 436 / 217 / 770 |
| Hold buffers after the clock stage | 7,381 | 1,186 (1,181 functional, 5 shift) |
| Hold repair margin after the clock stage | 15 ps on the second global routes | 10 ps on calibrated global routes, then 3 ps by flavour |
| Detailed routing | twice (route stage, then the ECO stage again) | once (76 min, 0 violations) |
| Scan enable trees split at 40 loads | ECO stage | clock stage (302 buffers) |
| Setup, worst (sign-off) | +5.2 ps SS | +6.46 ps SS (lane output), +7.09 between registers, +14.6 TT, +18.9 FF |
| Hold, worst (sign-off) | +2.2 ps (SS, lane output), +2.4 ps FF | +5.2 ps SS, +2.85 ps FF (lane scan link) |
| Insertion, lane clock pins, nominal / late (own, SS) | 323.7 / 347.9 ps | 322.9 / 348.3 ps |
| Skew, flops and SRAM pins (own, SS / FF) | 71.2 / 57.5 ps | 66.3 / 49.8 ps |
| Lane table, setup / hold (own, SS) | 415.2 / 412.2 ps | 416.5 / 415.2 ps |
| Pin slew (sign-off) | 302.4 ps worst, 0 pins over | 310.8 ps worst (FF), 0 pins over |
| IR drop (sign-off) | 2.13% VDD, 1.98% VSS | 2.07% VDD, 1.97% VSS |
| Power at TT, workload (sign-off) | 76.7 mW, clock 9.6 mW | 74.96 mW, clock 9.68 mW, leakage 1.18 mW |
| Cell area / utilisation | 8,362 um2 / 53.4% | 7,663 um2 / 49.9% (own design check fails, floor 50%) |
| Route and ECO stages on this machine | 39 + 56 min (clean run of 709165e) | 12 + 92 + 12 min (balance, route, ECO) |

Signoff-7 (run record of signoff-7) ran the same flow before the last three
changes, from release 1.0's placement database: it failed pin slew, and its
setup at SS was +3.8 ps on an input port, because the flow's two-corner
sessions read that port budget looser than sign-off does.

Release 1.0's figures against the specification's targets:

| Target (specification) | Limit | Measured | Run |
|---|---|---|---|
| Clock, SS with 5% OCV, 28/8 ps uncertainty | 941 ps | setup +5.2 ps at SS, +11.5 at TT, +15.9 at FF (sign-off, extracted) | signoff-6 (commit 6660718) |
| Hold, SS and FF, both modes | no violation | +2.2 ps (SS, lane output), +2.4 ps at FF | signoff-6 |
| Throughput, sustained workload | 1000 flits per 1000 cycles | 1000 | bench `workload` (signoff-6) |
| DRS-only stream | at least 800 lines per 1000 cycles | 834 | bench `drs_stream` (signoff-6) |
| Header latency (data headers included) | at most 7 cycles | 4, data headers 6 | bench `latency`, `model_cases` |
| Line latency | at most 9 cycles | 7 | bench `latency`, `model_cases` |
| clk_core insertion, every flop, SRAM and lane clock pin | at most 350 ps | 323.7 ps nominal, 347.9 ps late (SS) | signoff-6, own clock check |
| Skew over flops and SRAM clock pins | at most 80 ps | 71.2 ps at SS, 57.5 ps at FF | signoff-6, own clock check |
| Port registers from their mean clock arrival | 47.05 ps | 23.7 ps (FF) | signoff-6 (sign-off `clocks`) |
| Clock pin slew at TT | at most 60 ps | 31.1 ps | signoff-6 (sign-off `clocks`) |
| Pin slew | at most 320 ps | 302.4 ps worst (FF), 0 pins over | signoff-6 (sign-off `electrical`) |
| Lane registers | at most 219.3 ps (target 216 ps) | 210.9 to 217.4 ps at SS (flow) | signoff-6, ECO stage |
| Lane setup and hold at the pins, both corners | at least 410 ps each | 415.2 ps setup, 412.2 ps hold (SS) | signoff-6, own lane check |
| Lane clock skew | at most 100 ps | 6.4 ps | signoff-6, own lane check |
| Static IR drop, bump sites | at most 3% per rail | 2.13% on VDD (14.9 mV), 1.98% on VSS | signoff-6 (sign-off `ir`) |
| Power at TT, workload | (reported) | 76.7 mW, clock 9.6 mW | signoff-6 |
| DRC, LVS | clean | 0 router and 0 deck violations; GDS equal to the database | signoff-6 |
| Vt mix | SLVT at most 28% of cells | 10.0% | signoff-6, own design check |
| Outline | 2.2:1 at 53%, die 20,700 to 21,123 um2 | die 213.84 x 97.2 um (20,785 um2), 53.4% routed | signoff-6, own design check, sign-off `goals` |
| Size | 41,398 placed instances before the tree at depth 24 | 41,657 (38,499 synthesised cells); 49,326 cells routed, of them 8,566 hold buffers and 1,883 clock-tree cells | signoff-6, own design check |
| Mutants | 26 of 30, 14 of 20 in control | 28 of 30, 19 of 20 (default draw) | signoff-6 |
| Coverage | 90% of lines and branches | 99.0% and 99.1% | signoff-6 |

The documents in `doc/` are the *Yamuna-TXLL specification*, the
*Yamuna-TXLL interface* (what is seen at the ports and registers), the
*Yamuna-TXLL integration* manual (outline, clocks, budgets, power, scan,
the east-edge pin order and the lane table), the *Yamuna-TXLL protocol and
reference models* and the *Design review* table. `views/` holds the LEF
abstract and the SS and FF timing models of signoff-5, which the sign-off
command compares with each new build; signoff-6 built them again byte for
byte.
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
| `make signoff` | every stage to GDS (clock tree, clock balance and repair on global routes, one detailed route, the ECO stage of flavour changes on the routed block, extraction, stream), the hand-off views, then the sign-off command, the project's own checks and the reports (`make reports`) |
| `make reports` | the hold buffers of the final database by cause (`build/reports/hold_causes.txt`) and the sign-off command's power by part, leakage apart and by flavour (`build/reports/power_parts.txt`) |
| `make handoff` | the hand-off views of the final database in `build/handoff/` (GDS, LEF abstract, Liberty at SS and FF, netlists, SPEF, SDC of each mode) and their check; `make signoff` runs it |
| `make integration-doc RUN_NAME=... COMMIT=...` | writes the east-edge pin order and the lane table of the final database into the integration manual |
| `make own-checks-faults` | feeds each own check a deliberately bad database, netlist or view and expects it to fail |

`build/` may be a link to a folder elsewhere, so that results survive a clean
checkout. A stage is redone when the checksums of its scripts and sources
change, not their dates. The flow gave the same result at 6 and 8 threads
(runs route-2 and signoff-1), the clock stage of signoff-2 repeated that
of run cts-9 to the tenth of a ps at 8 and 6 threads, and the placement
and clock stages of signoff-3 and signoff-4 repeated signoff-2's. In
signoff-6, the placement and clock stages at 7 threads and the route stage
at 6 threads wrote databases equal byte for byte to those of its 8-thread
run.

The sign-off command's `record` check compares a run's main figures with
`runs/signoff.csv`, within 2%. The row there was written by
`signoff run signoff/yamuna_txll.toml --record` on the build of run
signoff-6 (commit 6660718), which wrote the same bytes as the record run
of signoff-5 (commit 7dc0602) before it; it is to be written again, and
committed, whenever a change to the design or the flow is meant to move
those figures. `make update-views` copies the hand-off views of a build
into `views/` for the `rebuilt` check.

Own checks
----------

The sign-off command does not measure every target, so the project checks
the rest itself on the final database with the flow's extracted parasitics.
`make own-checks` runs the first six rows of the table below (eight checks,
the clock and lane checks once at SS and once at FF) and writes its reports
under `build/own/`. The view check runs in `make handoff` and the floorplan
check in CI. `make own-checks-faults` feeds each
check a deliberately bad input and expects it to fail. On the routed database
of signoff-4 (commit 3889c98) all 13 cases failed their check as they should
(`own faults: 13 passed, 0 failed`). On signoff-2's, 11 of the 12 cases
passed; in the twelfth the design check did fail on the bad input,
but the fault script still looked for the line's old name, and the pattern
was corrected afterwards.
Insertion and skew are read at each corner's nominal arrival, the mean of
the early and late arrivals under the symmetric 5% derates, and the late
arrival is held to the insertion limit as well (347.9 ps in signoff-6).

| Check | Script | Limit |
|---|---|---|
| Clock tree, SS and FF | `scripts/clock_report.tcl` | insertion from `clk_core` to every flop, SRAM clock pin and lane clock pin at most 350 ps, nominal and late; skew over flops and SRAM clock pins at most 80 ps; lane clock skew at most 100 ps |
| Lane pins and the lane table, SS and FF | `scripts/lane_timing.tcl`, `scripts/lane_table.tcl` | setup and hold of every lane data bit and valid against its own lane clock at least 410 ps each; writes `build/own/lane_table.rst` |
| Cells and outline | `scripts/check_design.tcl` | SLVT at most 28% of cells; utilisation of the routed core 50% to 58%; die and core 2.2:1 within 1%; placed instances before the tree within 10% of 41,398 at `HDR_QUEUE_DEPTH` 24; clock-tree and hold buffers counted apart |
| Hand-off views, SS and FF | `scripts/check_views.tcl` | LEF and Liberty read back; pins equal to the ports, each on its side; boundary arcs within 2 ps of flat timing without derates (in `make handoff`) |
| Four-state simulation | `tests/xprop/run.sh` | from an all-X start, no unknown control output after reset and no unknown lane data while valid (also in CI) |
| Scan order and shift | `tests/scan/order.tcl`, `tests/scan/run.sh` | the routed netlist's chains follow `4_scan_chains.txt` flop by flop from each scan input port to its scan output port; each of the eight chains returns its pattern after exactly its length and inversion |
| Floorplan and scan targets | `scripts/check_floorplan.tcl` | utilisation, aspect, macro row and orientation, halos and channel blockages, pin sides, chains and routing layers (in CI) |

RTL freeze and outline
----------------------

The RTL logic is frozen at commit 6f27bb8. Commit 2a4d33d changed only the
immediate assertions, which now wait until the synchronised reset is known;
synthesis maps the same logic to two more cells, because ABC sees
different input: 38,499 standard cells in the sign-off command's count
(38,507 with the eight macros in the flow's synthesis report) against
38,497 (38,505) before. The sign-off command's equivalence check passes. A
later change needs a reason from a report, a review finding or a failing
test.

The outline was fixed at RTL freeze from the routed area of run signoff-1
(10,707 um2 of cells and macros without fill), at 53% and 2.2:1, and the
floorplan now takes it as stated: core 209.088 x 95.04 um (44 steps of
2.16 um), die 213.84 x 97.2 um (20,785 um2, inside the specification's
20,700 to 21,123). Signoff-2 uses 53.1% of the core routed.

Open items
----------

`signoff/pending` is empty. In signoff-9 the sign-off command passed every
check, and its `--record` and `--release` runs passed. What stays open or thin:

- The own design check fails on utilisation in signoff-8 and signoff-9:
  49.9% of the core (9,910 of 19,872 um2) against the specification's
  window of 50% to 58%. The outline is fixed at RTL freeze at 53% of
  signoff-1's routed area, and release 1.1 removed 7,046 hold buffers.
  Neither the outline nor the window was changed, and no cells were added to
  reach the floor.
- The fault cases of the own checks (`tests/own_faults.sh`, what
  `make own-checks-faults` runs) ran on signoff-9's build: `own faults: 14
  passed, 0 failed`.
- The kit's RVT FF tables of XOR2, XNOR2 and HAxp5 carry arcs that the SS
  tables lack (STA-1111 in every two-corner session of the flow). The
  sign-off command times one corner at a time, so its figures stand, but the
  flow's two-corner estimate of such a cell is not checked.
- Skew over flops and SRAM clock pins is 66.3 ps at SS in signoff-8,
  against the 65 ps of the plan. The request queue's clock gates stay late.
- 770 hold buffers remain between taps (signoff-8). At a tree of 50 ps at
  SS, 302 of the 1,165 endpoints of signoff-7's clock stage would pass
  without a buffer. The tree was not tightened.
- The ECO stage's final slew report in the flow lists SRAM 7's `wmask_in`
  pins at about 3.2 ns. The sign-off command's `electrical` check does not
  list them (worst 310.8 ps), and the cause was not examined.
- The flow's budget move in two-corner sessions is conservative for hold at
  the inputs: up to 5.8 ps tighter at FF than FF alone on signoff-7's final
  database.
- Mutants that survive, with the reason each is taken as equivalent at the
  ports, except the last, which is a real difference that no test catches
  (none was removed by a weaker draw or a changed design):
  - default draw, scheduler line 196 (two mutants of the aged-format mask):
    the changed comparison can only matter when H1 or H4 would carry more
    than H0, and H0 carries an aged or legal NDR or response head whenever
    those formats are allowed, so the choice never changes;
  - default and seed 3, bit 7 of the NDR age counter: an NDR head with a
    credit leaves within a few flits (the H5 and aged-request cases cannot
    repeat), so the counter never reaches 128;
  - seed 2, `slot0_ndr` in the package: only H4's unused NDR fields 2 and 3
    see the change;
  - seed 2, bit 6 of `older_drs` in the data buffer: the ready rule keeps
    fewer than 64 DRS lines ahead of any D2H line, so the bit is never set;
  - seed 2, a constant bit of the plan after H4: only the code of empty
    generic slots changes (3 instead of 1), which the interface
    specification leaves free;
  - seed 2, `snapshot_ack_q` inverted in the APB registers: the snapshot is
    reloaded until the request falls, so reads return values 2 to 3 `pclk`
    cycles newer, inside the age limit of the interface specification.
    This one is not equivalent. In the netlist it would let the multi-bit
    snapshot change at the edge where the APB side copies it, which a
    zero-delay RTL simulation cannot show at the ports, so it stays open.
    A testbench check that the snapshot is stable when the APB side copies
    it cannot serve: the sign-off command's bench may not reach inside the
    block, and its mutant builds are one flattened module in which the
    snapshot's names are gone. The seed 2 draw passes both bars with this
    survivor (26 of 30 and 20 of 20, `signoff run --only mutants --seed 2`
    at commit 3921f2f).
- The flow's timing now equals the sign-off command's on the same database
  in functional mode (+6.46 ps setup at SS and +7.06 ps hold at FF on
  route-3 in both; +3.77 ps setup and +2.79 ps hold on signoff-2 in the
  flow against +3.8 and +2.8 in the command, whose worst hold there was
  +1.1 ps at FF in shift).
  The flow read +26.4 ps before, because the ECO and final stages left the
  lane pins untimed and read the constraints before the parasitics.
- The Liberty views carry no on-chip variation (`write_timing_model`
  ignores the derates), so a parent applies its own derate to their arcs.
- Icarus prints a failed immediate assertion and still exits 0. The unit
  runs and now `tests/xprop/run.sh` fail on its ERROR line; the fault script
  feeds the four-state check a header queue whose push assertion fires.
- The smoke bench's header latency check failed from random start values
  on seeds 9, 21 and 44, because the bench released `presetn` after one
  sampled `pclk` edge, while the interface asks for two. The core then
  copied CTRL from an APB side that had not been reset. The bench now holds
  both resets past the third `pclk` edge, and the unit tests run it from
  random start values on 13 seeds, which fails on the bench before the
  change.
