Yamuna-TXLL
===========

Yamuna-TXLL is the transmit half of the CXL 2.0 link layer of a
memory-expansion and cache controller. It packs CXL.cache device-to-host and
CXL.mem subordinate-to-master messages into 68-byte flits, one per clock,
appends CRC-16 and drives each 528-bit flit on four forwarded-clock lanes
toward the ARB/MUX. The block `yamuna_txll` is implemented flat in ASAP7 at
1.0625 GHz (941 ps) with eight `fakeregfile_128x64` SRAM macros.

![placed yamuna_txll with its SRAM row, units and clock trunks (run signoff-2)](runs/images/signoff-2-units.png)

The block is **not signed off**. The last full run, `make signoff` from a
clean checkout of commit 8895353 (run signoff-2, 2 h 54 min on 8 threads),
reached GDS and the hand-off views and ended `SIGNOFF FAIL` with 25 checks
passed. Timing, port skew and clock slew pass at every corner in both
modes. The command then ran once more on the same build with `--record`,
after the VDD bump row at the north edge had been added to the power
sources and the pending list brought up to date (commit 1b284e5): 27 checks
passed, IR drop failed on VDD (3.09%, 3% allowed), and slew stays open on 33
scan enable pins at FF. Of the own checks, the clock tree check fails on
skew at SS (92.2 ps, 80 allowed). The figures below are from signoff-2 unless
another run is named, and `runs/signoff.csv` holds the record row of that
build.

| Target (specification) | Limit | Measured | Run |
|---|---|---|---|
| Clock, SS with 5% OCV, 28/8 ps uncertainty | 941 ps | setup +3.8 ps at SS, +10.5 at TT, +14.7 at FF (sign-off, extracted) | signoff-2 (commit 8895353) |
| Hold, SS and FF, both modes | no violation | +1.1 ps (FF, shift), +2.8 ps (FF, func) | signoff-2 |
| Throughput, sustained workload | 1000 flits per 1000 cycles | 1000 | bench `workload` (signoff-2) |
| DRS-only stream | at least 800 lines per 1000 cycles | 834 | bench `drs_stream` (signoff-2) |
| Header latency (data headers included) | at most 7 cycles | 4, data headers 6 | bench `latency`, `model_cases` |
| Line latency | at most 9 cycles | 7 | bench `latency`, `model_cases` |
| clk_core insertion, every flop, SRAM and lane clock pin | at most 350 ps | 313.8 ps nominal, 337.2 ps late (lck0) | signoff-2, own clock check |
| Skew over flops and SRAM clock pins | at most 80 ps | **92.2 ps at SS**, 66.8 ps at FF | signoff-2, own clock check |
| Port registers from their mean clock arrival | 47.05 ps | 34.4 ps | signoff-2 (sign-off `clocks`) |
| Clock pin slew at TT | at most 60 ps | 34.9 ps | signoff-2 (sign-off `clocks`) |
| Pin slew | at most 320 ps | **33 pins over at FF** (334.9 ps worst), none at SS | signoff-2 (sign-off `electrical`) |
| Lane registers | at most 235 ps | 204.8 to 211.1 ps at SS | signoff-2, own clock check |
| Lane setup and hold at the pins, both corners | at least 410 ps each | 413.8 ps setup, 417.0 ps hold | signoff-2, lane table |
| Lane clock skew | at most 100 ps | 3.8 ps | signoff-2, lane table |
| Static IR drop, bump sites | at most 3% per rail | **3.09% on VDD** (21.6 mV), 2.81% on VSS, with the north bump row; 3.66% on VDD without it | record run on the build of signoff-2; signoff-2 |
| Power at TT, workload | (reported) | 76.7 mW, of which SRAMs 47.1 mW | signoff-2 |
| DRC, LVS | clean | 0 violations, LVS passes | signoff-2 |
| Vt mix | SLVT at most 28% of cells | 10.0% | signoff-2, own design check |
| Outline | 2.2:1 at 53%, die 20,700 to 21,123 um2 | die 213.84 x 97.2 um (20,785 um2), 53.1% routed | signoff-2, own design check, sign-off `goals` |
| Size | 41,398 placed instances before the tree at depth 24 | 41,657 (38,499 synthesised cells); 48,957 cells routed, of them 8,505 hold buffers and 1,883 clock-tree cells | signoff-2, own design check |
| Mutants | 26 of 30, 14 of 20 in control | 28 of 30, 19 of 20 (default draw) | signoff-2 |
| Coverage | 90% of lines and branches | 99.0% and 99.1% | signoff-2 |

The documents in `doc/` are the *Yamuna-TXLL specification*, the
*Yamuna-TXLL interface* (what is seen at the ports and registers), the
*Yamuna-TXLL integration* manual (outline, clocks, budgets, power, scan,
the east-edge pin order and the lane table), the *Yamuna-TXLL protocol and
reference models* and the *Design review* table. `views/` holds the LEF
abstract and the SS and FF timing models of signoff-2, which the sign-off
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
| `make signoff` | every stage to GDS (clock tree, routing, the ECO stage on the routed block, extraction, stream), the hand-off views, then the sign-off command and the project's own checks; a clean checkout took 2 h 54 min on 8 threads (signoff-2) |
| `make handoff` | the hand-off views of the final database in `build/handoff/` (GDS, LEF abstract, Liberty at SS and FF, netlists, SPEF, SDC of each mode) and their check; `make signoff` runs it |
| `make integration-doc RUN_NAME=... COMMIT=...` | writes the east-edge pin order and the lane table of the final database into the integration manual |
| `make own-checks-faults` | feeds each own check a deliberately bad database, netlist or view and expects it to fail |

`build/` may be a link to a folder elsewhere, so that results survive a clean
checkout. A stage is redone when the checksums of its scripts and sources
change, not their dates. The flow gave the same result at 6 and 8 threads
(runs route-2 and signoff-1), and the clock stage of signoff-2 repeated that
of run cts-9 to the tenth of a ps at 8 and 6 threads.

The sign-off command's `record` check compares a run's main figures with
`runs/signoff.csv`, within 2%. The row there was written by
`signoff run signoff/yamuna_txll.toml --record` on the build of run
signoff-2, after the bump row was added; it is to be written again, and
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
arrival is held to the insertion limit as well (337.2 ps at lck0 in
signoff-2).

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

- Clock skew at SS: 92.2 ps against 80 (66.8 ps at FF). The tap balance
  reads placement parasitics; the same tree read 66.4 ps there, 72.3 ps on
  global routes and 92.2 ps extracted. The lane registers came 10 ps earlier
  and the request queue's gated registers (261 to 297 ps) 16 ps later than
  estimated, while every other tap ends by 279 ps. The next step is to
  balance on the extracted wires in the ECO stage, by flavour and size
  changes that need no new routing, and to move the lanes up to about
  216 ps, which the lane clock pins' late arrival (337.2 ps) allows.
- Slew at FF: 33 scan enable pins of the NDR queue's clock gates and the
  packer's message registers reach 334.9 ps (320 allowed), none at SS. The
  route and ECO stages repair with `scan_en` held by case analysis, so these
  nets, lengthened by the new routing, were left alone. Those stages should
  free the scan controls while they repair, as placement and the clock stage
  do.
- IR drop: signoff-2 read 3.66% on VDD at the north edge, because the bump
  list stopped at the row at y = 60 um while the die now reaches under the
  row at y = 100 um. That row's points on the block were added after the
  run, and the record run on the same build read 3.09% (21.6 mV) on VDD at
  the same place, (153.6, 92.6) um over the SRAM row, and 2.81% on VSS. The
  SRAM row draws 47 mW within 13 um of the north edge, and the nearest VDD
  point is 13.6 um from the hot spot. More M9 or M8 metal over the row, or
  wider straps there, is the fix; it needs a new power grid and a new run.
- Hold buffers are 17.4% of the cells (8,505). In the clock stage 4,322 of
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
- Icarus prints a failed immediate assertion and still exits 0; the unit
  runs fail on its report, but `tests/xprop/run.sh` does not look for one.
