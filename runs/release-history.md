Release history from the README
===============================

What the README said of releases 1.0 and 1.1, kept here because it is
history. Each figure names its run; the run records in this folder hold the
details.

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
run.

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
