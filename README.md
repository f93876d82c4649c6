Yamuna-TXLL
===========

Yamuna-TXLL is the transmit half of the CXL 2.0 link layer of a
memory-expansion and cache controller. It packs CXL.cache device-to-host and
CXL.mem subordinate-to-master messages into 68-byte flits, one per clock,
appends CRC-16 and drives each 528-bit flit on four forwarded-clock lanes
toward the ARB/MUX. The block `yamuna_txll` is implemented flat in ASAP7 at
1.0625 GHz (941 ps) with eight `fakeregfile_128x64` SRAM macros.

![placed yamuna_txll with its SRAM row, units and clock trunks (run signoff-3)](runs/images/signoff-3-units.png)

The block is **not signed off**, and release 1.0 has not been made. The
last full run, `make signoff` from a clean checkout of commit adc040f (run
signoff-3, 3 h 34 min on 8 threads), met timing in both modes at every
corner, the clock tree targets of the own checks (skew 77.1 ps at SS) and
the static drop limit (1.78% on VDD), but ended `SIGNOFF FAIL`: the ECO
stage extracted its final wires in the session that saved the routing,
which dropped the router's patch wires, so routing, DRC and the GDS
comparison failed, and the 12 um M9 straps broke the deck's M9 width rule.
Both are changed in the ECO stage and the power grid after that run
(M9 back to 4 um), and no full run has judged those changes yet. Slew stays
open on 26 scan enable pins at FF. The figures below are from signoff-3
unless another run is named, and `runs/signoff.csv` holds the record row
of its build (commit 481c699).

| Target (specification) | Limit | Measured | Run |
|---|---|---|---|
| Clock, SS with 5% OCV, 28/8 ps uncertainty | 941 ps | setup +4.1 ps at SS, +10.4 at TT, +14.6 at FF (sign-off, extracted) | signoff-3 (commit adc040f) |
| Hold, SS and FF, both modes | no violation | +1.7 ps (FF, both modes) | signoff-3 |
| Throughput, sustained workload | 1000 flits per 1000 cycles | 1000 | bench `workload` (signoff-3) |
| DRS-only stream | at least 800 lines per 1000 cycles | 834 | bench `drs_stream` (signoff-3) |
| Header latency (data headers included) | at most 7 cycles | 4, data headers 6 | bench `latency`, `model_cases` |
| Line latency | at most 9 cycles | 7 | bench `latency`, `model_cases` |
| clk_core insertion, every flop, SRAM and lane clock pin | at most 350 ps | 315.2 ps nominal, 338.8 ps late (SS) | signoff-3, own clock check |
| Skew over flops and SRAM clock pins | at most 80 ps | 77.1 ps at SS, 63.7 ps at FF | signoff-3, own clock check |
| Port registers from their mean clock arrival | 47.05 ps | 26.4 ps | signoff-3 (sign-off `clocks`) |
| Clock pin slew at TT | at most 60 ps | 31.7 ps | signoff-3 (sign-off `clocks`) |
| Pin slew | at most 320 ps | **26 pins over at FF** (330.5 ps worst), none at SS | signoff-3 (sign-off `electrical`) |
| Lane registers | at most 235 ps | 206.6 to 213.9 ps at SS (flow) | signoff-3, ECO stage |
| Lane setup and hold at the pins, both corners | at least 410 ps each | 414.1 ps setup, 416.9 ps hold (SS) | signoff-3, own lane check |
| Lane clock skew | at most 100 ps | 2.7 ps | signoff-3, own lane check |
| Static IR drop, bump sites | at most 3% per rail | 1.78% on VDD (12.5 mV), 1.62% on VSS with 12 um M9; 2.13% and 2.12% estimated for the 4 um M9 now committed | signoff-3; OpenROAD static analysis on signoff-2's placement |
| Power at TT, workload | (reported) | 76.6 mW, clock 9.6 mW | signoff-3 |
| DRC, LVS | clean | **26,163 router and 13,579 deck violations, 4 shapes missing from the GDS** (patch wires dropped, M9 width); 0 in signoff-2 | signoff-3 |
| Vt mix | SLVT at most 28% of cells | 10.1% | signoff-3, own design check |
| Outline | 2.2:1 at 53%, die 20,700 to 21,123 um2 | die 213.84 x 97.2 um (20,785 um2), 53.1% routed | signoff-3, own design check, sign-off `goals` |
| Size | 41,398 placed instances before the tree at depth 24 | 41,657 (38,499 synthesised cells); 48,940 cells routed, of them 8,477 hold buffers and 1,883 clock-tree cells | signoff-3, own design check |
| Mutants | 26 of 30, 14 of 20 in control | 28 of 30, 19 of 20 (default draw) | signoff-3 |
| Coverage | 90% of lines and branches | 99.0% and 99.1% | signoff-3 |

The documents in `doc/` are the *Yamuna-TXLL specification*, the
*Yamuna-TXLL interface* (what is seen at the ports and registers), the
*Yamuna-TXLL integration* manual (outline, clocks, budgets, power, scan,
the east-edge pin order and the lane table), the *Yamuna-TXLL protocol and
reference models* and the *Design review* table. `views/` holds the LEF
abstract and the SS and FF timing models of signoff-3, which the sign-off
command compares with each new build.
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
| `make signoff` | every stage to GDS (clock tree, routing, the ECO stage on the routed block, extraction, stream), the hand-off views, then the sign-off command and the project's own checks; a clean checkout took 3 h 34 min on 8 threads (signoff-3) |
| `make handoff` | the hand-off views of the final database in `build/handoff/` (GDS, LEF abstract, Liberty at SS and FF, netlists, SPEF, SDC of each mode) and their check; `make signoff` runs it |
| `make integration-doc RUN_NAME=... COMMIT=...` | writes the east-edge pin order and the lane table of the final database into the integration manual |
| `make own-checks-faults` | feeds each own check a deliberately bad database, netlist or view and expects it to fail |

`build/` may be a link to a folder elsewhere, so that results survive a clean
checkout. A stage is redone when the checksums of its scripts and sources
change, not their dates. The flow gave the same result at 6 and 8 threads
(runs route-2 and signoff-1), the clock stage of signoff-2 repeated that
of run cts-9 to the tenth of a ps at 8 and 6 threads, and signoff-3's
placement and clock stage repeated signoff-2's.

The sign-off command's `record` check compares a run's main figures with
`runs/signoff.csv`, within 2%. The row there was written by
`signoff run signoff/yamuna_txll.toml --record` on the build of run
signoff-3 (commit 481c699); it is to be written again, and
committed, whenever a change to the design or the flow is meant to move
those figures. `make update-views` copies the hand-off views of a build
into `views/` for the `rebuilt` check.

Own checks
----------

The sign-off command does not measure every target, so `make own-checks`
runs these on the final database with the flow's extracted parasitics and
writes its reports under `build/own/`. `make own-checks-faults` feeds each
check a deliberately bad input and expects it to fail. On the routed database
of signoff-2, 11 of its 12 cases passed. In the twelfth the design check did
fail on the bad input (`FAIL placed instances before the tree: 41657 with
HDR_QUEUE_DEPTH 32`), but the fault script still looked for the line's old
name; the pattern was corrected afterwards and matched against that log.
Insertion and skew are read at each corner's nominal arrival, the mean of
the early and late arrivals under the symmetric 5% derates, and the late
arrival is held to the insertion limit as well (338.8 ps in signoff-3).

| Check | Script | Limit |
|---|---|---|
| Clock tree, SS and FF | `scripts/clock_report.tcl` | insertion from `clk_core` to every flop, SRAM clock pin and lane clock pin at most 350 ps, nominal and late; skew over flops and SRAM clock pins at most 80 ps; lane clock skew at most 100 ps |
| Lane pins and the lane table, SS and FF | `scripts/lane_timing.tcl`, `scripts/lane_table.tcl` | setup and hold of every lane data bit and valid against its own lane clock at least 410 ps each; writes `build/own/lane_table.rst` |
| Cells and outline | `scripts/check_design.tcl` | SLVT at most 28% of cells; utilisation of the routed core 50% to 58%; die and core 2.2:1 within 1%; placed instances before the tree within 10% of 41,398 at `HDR_QUEUE_DEPTH` 24; clock-tree and hold buffers counted apart |
| Hand-off views, SS and FF | `scripts/check_views.tcl` | LEF and Liberty read back; pins equal to the ports, each on its side; boundary arcs within 2 ps of flat timing without derates (in `make handoff`) |
| Four-state simulation | `tests/xprop/run.sh` | from an all-X start, no unknown control output after reset and no unknown lane data while valid (also in CI) |
| Scan shift | `tests/scan/run.sh` | each of the eight chains returns its pattern after exactly its length and inversion |
| Floorplan and scan targets | `scripts/check_floorplan.tcl` | utilisation, aspect, macro row and orientation, halos and channel blockages, pin sides, chains and routing layers (in CI) |

RTL freeze and outline
----------------------

The RTL logic is frozen at commit 6f27bb8. Commit 2a4d33d changed only the
immediate assertions, which now wait until the synchronised reset is known;
synthesis maps the same logic to 38,499 cells instead of 38,505, because ABC
sees different input (the sign-off command's equivalence check passes). A
later change needs a reason from a report, a review finding or a failing
test.

The outline was fixed at RTL freeze from the routed area of run signoff-1
(10,707 um2 of cells and macros without fill), at 53% and 2.2:1, and the
floorplan now takes it as stated: core 209.088 x 95.04 um (44 steps of
2.16 um), die 213.84 x 97.2 um (20,785 um2, inside the specification's
20,700 to 21,123). Signoff-2 uses 53.1% of the core routed.

Open items
----------

Every miss stands in `signoff/pending` with its figure, under the sign-off
command's keys where it judges the item and under plain keys for the own
checks.

- Routing, DRC and the GDS comparison (signoff-3): the ECO stage extracted
  its final wires with `extract_parasitics` in the session that then saved
  the routing, and the extraction drops the router's patch wires (97,946 in
  signoff-2's DEF, none in signoff-3's). The command counted 26,163 router
  and 13,579 deck violations, and four M2 shapes were missing from the GDS.
  The extraction now runs in a session of its own on the saved routing; on
  signoff-2's final database a session that read its SPEF and changed two
  cells wrote a DEF with every patch. The 12 um M9
  straps also broke the deck's M9.W.5 rule (2 um at most) in ten places; they
  are 4 um again, as in signoff-2, where the deck passed them. Neither change
  has had a full run, so the rows stay in `signoff/pending`.
- Slew at FF: 26 scan enable pins of the NDR queue's flops and the request
  queue's clock gates reach 330.5 ps (320 allowed), none at SS. The ECO
  stage now repairs with `scan_en` free (signoff-2 had 33 pins at 334.9 ps),
  and its global routes showed no miss, but these nets run long on M2 and
  M3 and read up to 3% over on the extracted wires. Swapping their BUFx24
  drivers to SLVT moved the worst by 1.5 ps only, so the fix needs new
  buffers and routing, such as a larger slew margin for the scan enable tree
  in the ECO stage.
- Clock skew passes with 2.9 ps to spare at SS (77.1 ps, 80 allowed), less
  than the 15 ps that the clock tree plan keeps for the ECO stage. The
  rerouting in the ECO stage moved the lane registers 7 to 9 ps earlier in
  signoff-2, signoff-3 and a trial on signoff-2's routing, through the
  coupling on the east trunk, and the request queue's latest gate
  (ICGx2 SLVT) still ends at 283.6 ps. A shorter tree below each request
  queue gate is the next step.
- IR drop passed in signoff-3 (1.78% on VDD) with 12 um M9 straps. With the
  4 um straps now committed, OpenROAD's static analysis on signoff-2's
  placement reads 2.13% on VDD and 2.12% on VSS, which leaves the parent
  about 0.9% of the 3% limit. The sign-off command has not measured that
  grid yet.
- Hold buffers are 17.3% of the cells (8,477 in signoff-3). In the clock stage 4,322 of
  7,383 sit on scan links between two flops of the same tap (run cts-9):
  each link is a direct wire that needs the scan input's hold time, the 8 ps
  uncertainty and the 8 ps margin. Stitching by clock group removed the
  crossings between groups (24 buffers left on them, against 2,728 in
  signoff-1).
- Detailed routing of only the nets that an ECO changed stopped on a pin
  without an access point (`[ERROR DRT-1231] Pin u_drs_queue.entry\[958\]$_DFF_P_/SE
  does not have access point`), also with the new cells padded by a site, so
  the ECO stage still routes the whole block again and repairs slew on its
  new global routes first.
- Mutants that survive, with the reason each is taken as equivalent at the
  ports (none is killed by a weaker draw or a changed design):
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
    In silicon this would change the multi-bit snapshot at the edge where
    the APB side copies it, which RTL simulation cannot show.
- The flow's timing now equals the sign-off command's on the same database
  (+6.46 ps setup and +7.06 ps hold on route-3 in both; +3.77 ps and
  +2.79 ps on signoff-2 in the flow against +3.8 and +2.8 in the command).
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
