Release history from the README
===============================

What the README said of releases 1.0 to 1.4, kept here because it is
history, and the build of every release. Each figure names its run; the run records in this folder hold the
details.

Each release is built from its own commit, from a clean checkout with an
empty `build/`:

| Release | Run | Commit | Build |
|---|---|---|---|
| 1.0 | signoff-6 | 6660718 (released at 709165e) | `git checkout 6660718 && make signoff THREADS=8` |
| 1.1 | signoff-10 | 5bfd2d4 | `git checkout 5bfd2d4 && make signoff THREADS=8` |
| 1.2 | signoff-11 | ab18233 | `git checkout ab18233 && make signoff THREADS=8` |
| 1.3 (revision B) | signoff-12 | fcef16b | `git checkout fcef16b && make signoff THREADS=8` |
| 1.4 (revision C) | signoff-13 | 36a38d5 | `git checkout 36a38d5 && make signoff THREADS=8` |
| 1.5 | signoff-14 | 03d998b | `git checkout 03d998b && make signoff THREADS=8` |

At a fixed thread count the flow repeats its databases exactly, so a release
build gives the figures below again. Release 1.2's `make signoff` builds and
signs off release 1.1 first, then the change, and release 1.4's builds
release 1.3 first, then revision C.

Release 1.0
-----------

Release 1.0 was signed off in run signoff-6: `make signoff` from a clean
checkout of commit 6660718, released at commit 709165e. The sign-off command
gave `SIGNOFF PASS` (30 checks passed, 4 not applicable: frozen, antenna,
levels, faults), the project's eight own checks passed, and a `--release`
run of its own on that build passed as well. Its views were written in
signoff-5 and built again byte for byte by signoff-6.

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

Release 1.2 changes the RTL only through the patch in `eco/` of commit
ab18233. Revision B (release 1.3) takes that patch into `rtl/`, `tb/` and
`model/` as it stands, with no other change, and its RTL is frozen again at
commit 0dd21bf (specification, Revision B).

The outline was fixed at RTL freeze from the routed area of run signoff-1
(10,707 um2 of cells and macros without fill), at 53% and 2.2:1, and the
floorplan now takes it as stated: core 209.088 x 95.04 um (44 steps of
2.16 um), die 213.84 x 97.2 um (20,785 um2, inside the specification's
20,700 to 21,123). Signoff-2 uses 53.1% of the core routed.

Repeatability
-------------

The flow gave the same result at 6 and 8 threads
(runs route-2 and signoff-1), the clock stage of signoff-2 repeated that
of run cts-9 to the tenth of a ps at 8 and 6 threads, and the placement
and clock stages of signoff-3 and signoff-4 repeated signoff-2's. In
signoff-6, the placement and clock stages at 7 threads and the route stage
at 6 threads wrote databases equal byte for byte to those of its 8-thread
run. Signoff-11 repeated signoff-10's databases of release 1.1 and run
eco-1's databases of the change byte for byte.

Own check faults before release 1.1
-----------------------------------

On the routed database
of signoff-4 (commit 3889c98) all 13 cases failed their check as they should
(`own faults: 13 passed, 0 failed`). On signoff-2's, 11 of the 12 cases
passed; in the twelfth the design check did fail on the bad input,
but the fault script still looked for the line's old name, and the pattern
was corrected afterwards.

Release 1.1
-----------

Release 1.1 was signed off in run signoff-10: `make signoff` from a clean
checkout of commit 5bfd2d4, with `SIGNOFF PASS` (30 checks passed; not
applicable: frozen, antenna, levels, faults) and `PASS` on its `--record`
and `--release` runs, eight own checks passed and 16 of 16 own fault cases
caught. Its README gave these figures.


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

### Release 1.0 against release 1.1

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

Release 1.1 before its release run
----------------------------------

Signoff-8 (clean clone of commit 00480a2) and signoff-9 (clean clone of
commit 64e5dbb) passed the sign-off command (signoff-8 failed only
`rebuilt` and `record`, which compared with release 1.0), and the own
design check failed on utilisation, 49.9% against a floor of 50% that the
specification has since removed (specification, Floorplan). Their figures,
equal to each other:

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

Signoff-7 (run record of signoff-7) ran the flow of release 1.1 before its last three
changes, from release 1.0's placement database: it failed pin slew, and its
setup at SS was +3.8 ps on an input port, because the flow's two-corner
sessions read that port budget looser than sign-off does.

Flow timing against the sign-off command
----------------------------------------

The flow's timing came to equal the sign-off command's on the same database
in functional mode (+6.46 ps setup at SS and +7.06 ps hold at FF on
route-3 in both; +3.77 ps setup and +2.79 ps hold on signoff-2 in the
flow against +3.8 and +2.8 in the command, whose worst hold there was
+1.1 ps at FF in shift).
The flow had read +26.4 ps before, because the ECO and final stages left the
lane pins untimed and read the constraints before the parasitics.

The smoke bench's resets
------------------------

The smoke bench's header latency check failed from random start values
on seeds 9, 21 and 44, because the bench released `presetn` after one
sampled `pclk` edge, while the interface asks for two. The core then
copied CTRL from an APB side that had not been reset. The bench now holds
both resets past the third `pclk` edge, and the unit tests run it from
random start values on 13 seeds, which fails on the bench before the
change.

Release 1.2
-----------

Release 1.2 was signed off in run signoff-11: `make signoff THREADS=8` from a
clean checkout of commit ab18233 with an empty `build/`. It is release 1.1
with the counter hold (`CTRL` bit 1, interface manual, Counter hold), written
as a functional change onto release 1.1's final database (specification,
Release 1.2 change). Its `make signoff` built release 1.1 from its unchanged
RTL and flow and signed it off, then applied the change in `eco/` and signed
off the result with the change's own configuration,
`signoff/yamuna_txll_eco1.toml`.

In signoff-11 the sign-off command gave `SIGNOFF PASS` on release 1.1 (30
checks passed; not applicable: frozen, antenna, levels, faults). On the
change 30 checks passed and only `record` failed, because the change's
configuration had no row in `runs/signoff.csv` until a run on the release
build wrote it. On that build the change's `--record` run passed and wrote
the row, leaving release 1.1's row as signoff-10 wrote it, and the
`--release` runs of both configurations gave `SIGNOFF PASS` (30 checks passed
on release 1.1 and 31 on the change). The own checks passed 8 of 8 on
release 1.1 and 9 of 9 on the change, and each of the 17 fault cases of the
own checks failed its check as it should (run record of signoff-11).

The commits after ab18233 up to 4466df2 add only documents, run records, the
slew column of a report outside `make signoff` (`make tie-nets`), and the
patched reference model's self-test to `make ci`. Commit 0dd21bf then took
the patch into the RTL and removed release 1.2's configuration, views
(`views/eco1/`), patch, design description and make targets from main.

On commit ab18233 these make targets built the change:

| Command | What it does |
|---|---|
| `make signoff` | every stage to GDS, the hand-off views, then the sign-off command, the own checks and the reports, first for release 1.1 and then for the change on its database; each step runs even when one fails, and any failing fails the target |
| `make eco` | the patched copy in `build/eco1/src`, its synthesis, the change stages on release 1.1's final database, extraction, GDS and the layout picture in `build/eco1` |
| `make eco-handoff`, `make eco-own-checks` | the change's hand-off views in `build/eco1/handoff` and their check, and the own checks on its database with the lane table held to release 1.1's (`build/eco1/own/`); `make eco-update-views` copies the views into `views/eco1/` |
| `make ci` | as on main, and also the patched copy's `lock`, `design` and `bench` |
| `make tie-nets`, `make two-corner-arcs` | with `OWN_FLOW=build/eco1`, the reports on the change's database |

`views/` held the LEF abstract and the SS and FF timing models of release
1.1, and `views/eco1/` those of release 1.2, which the sign-off command
compared with each new build. `make signoff` took about 2 h 15 min at 8
threads on a machine of 15 cores (signoff-11): 1 h 29 min for release 1.1
and its sign-off, 24 min for the change to GDS and 22 min for the change's
views, sign-off and own checks.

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

### Release 1.1 against release 1.2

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

### Closed and open at release 1.2

Closed in release 1.2: the counter hold, signed off as a change on release
1.1's routed database that moved no start cell. Each SRAM has its own tie
cell, and every `wmask_in` pin has under 290 ps of slew at SS (136.4 ps
worst, against 3,218 ps on release 1.1's single tie net). `signoff/pending`
was empty.

Open at release 1.2:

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

The two items on the change's netlist stage and rerouted nets belong to
release 1.2's change and do not apply to main after commit 0dd21bf. The
README keeps the others in short form.

Release 1.3
-----------

Release 1.3 is revision B, a new base build: release 1.1's RTL with the
counter hold and no other change (frozen at commit 0dd21bf), the flow of
release 1.1 with spare cells, the frozen outline and the same locked limits
(specification, Revision B). Its release candidate was build revb-2, and it
is signed off in run signoff-12, `make signoff THREADS=8` from a clean
checkout of commit fcef16b, which repeated every database of revb-2 byte for
byte (`SIGNOFF PASS`, 30 passed; own checks 10 of 10; record and release
runs `SIGNOFF PASS`; own check faults 24 of 24), and
`runs/signoff-12.rst` compares its figures with release 1.2's. The README
gave them, worst over corners and modes, as follows:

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

Release 1.4
-----------

Release 1.4 is revision C, wired in metal alone on release 1.3's routed
database, which its `make signoff` rebuilds byte for byte first. It was
signed off in run signoff-13: `make signoff THREADS=8` from a clean checkout
of commit 36a38d5 with an empty `build/` gave `SIGNOFF PASS` on release 1.3
(30 passed) and on the change (32 passed) with their own checks, and the
record and release runs of the change and the own check faults (24 of 24) on
that build passed. `runs/signoff-13.rst` and `runs/revc-1.rst` hold the
details. The README gave its figures, worst over corners and modes, with
release 1.3's where they differ, as follows:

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

It listed as closed and open:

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
