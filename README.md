Yamuna-TXLL
===========

Yamuna-TXLL is the transmit half of the CXL 2.0 link layer of a
memory-expansion and cache controller. It packs CXL.cache device-to-host and
CXL.mem subordinate-to-master messages into 68-byte flits, one per clock,
appends CRC-16 and drives each 528-bit flit on four forwarded-clock lanes
toward the ARB/MUX. The block `yamuna_txll` is implemented flat in ASAP7 at
1.0625 GHz (941 ps) with eight `fakeregfile_128x64` SRAM macros.

![routed yamuna_txll, M4 to M7](runs/images/signoff-1.png)

The block is **not signed off**. The last full run, `make signoff` from a
clean checkout (run signoff-1, commit 1993012), reached GDS and ended
`SIGNOFF FAIL` on four checks: hold at FF (-10.9 ps on 6 scan inputs), port
registers up to 59.9 ps from the mean clock arrival (47.05 allowed) with
three clock pins over the 60 ps slew limit at TT, 13 nets over the 320 ps
slew limit, and the missing record row, which was written afterwards. The
table gives each target of the specification with the figure of that run
unless another run is named. Since that run the ECO stage's hold margin has
been raised from 4 to 15 ps (run route-3). That is the only change to what
the flow does (the clock procedures were also restructured, with the same
counts on the placed database), so `make signoff` at the present commit
differs from signoff-1 from the ECO stage on. The same routed block with the
new margin went through the whole sign-off command in run route-3 (not from a
clean checkout): hold passes at every corner (+3.2 ps), setup +6.5 ps, and
two of the command's misses remain, port registers up to 50.5 ps from the
mean (4 of 752) and 5 nets over the slew limit at SS, beside the own checks'
skew and utilisation misses.

| Target (specification) | Limit | Measured | Run |
|---|---|---|---|
| Clock, SS with 5% OCV, 28/8 ps uncertainty | 941 ps | setup +8.3 ps at SS (sign-off, extracted) | signoff-1 (commit 1993012) |
| Hold, SS and FF, both modes | no violation | -10.9 ps at FF on 6 scan inputs; +3.2 ps with the present ECO margin | signoff-1; route-3 (sign-off command, not a clean checkout) |
| Throughput, sustained workload | 1000 flits per 1000 cycles | 1000 | bench `workload` (signoff-1) |
| DRS-only stream | at least 800 lines per 1000 cycles | 834 | bench `drs_stream` (signoff-1) |
| Header latency (data headers included) | at most 7 cycles | 4, data headers 6 | bench `latency`, `model_cases` |
| Line latency | at most 9 cycles | 7 | bench `latency`, `model_cases` |
| clk_core insertion, every flop, SRAM and lane clock pin | at most 350 ps | 327.5 ps at SS (a flop), lane clock pins 307.8 to 311.8 ps | signoff-1, own clock check |
| Skew over flops and SRAM clock pins | at most 80 ps | 123.2 ps at SS, 85.8 ps at FF | signoff-1, own clock check |
| Lane registers | at most 235 ps | 204.2 to 210.9 ps at SS | signoff-1 (flow's extraction) |
| Lane setup and hold at the pins, both corners | at least 410 ps each | 418.3 ps setup, 421.8 ps hold | signoff-1, lane table |
| Lane clock skew | at most 100 ps | 4.7 ps | signoff-1, lane table |
| Static IR drop, bump sites | at most 3% per rail | 2.83% (19.8 mV) | signoff-1 |
| Power at TT, workload | (reported) | 75.0 mW, of which SRAMs 47.1 mW | signoff-1 |
| DRC, LVS | clean | 0 violations, LVS passes | signoff-1 |
| Vt mix | SLVT at most 28% of cells | 9.1% | signoff-1, own design check |
| Outline | 2.2:1 at 53% | 2.200 for die and core; 62.1% utilisation routed | signoff-1, own design check |
| Instances | about 49,000 | 50,966 at `HDR_QUEUE_DEPTH` 24 (10,824 of them hold buffers) | signoff-1 |
| Mutants | 26 of 30, 14 of 20 in control | 28 of 30, 19 of 20 (default draw) | signoff-1 |
| Coverage | 90% of lines and branches | 99.0% and 99.1% | signoff-1 |

The documents in `doc/` are the *Yamuna-TXLL specification*, the
*Yamuna-TXLL interface* (what is seen at the ports and registers), the
*Yamuna-TXLL protocol and reference models* and the *Design review* table.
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
| `make signoff` | every stage to GDS (clock tree, routing, the ECO stage on the routed block, extraction, stream), then the sign-off command and the project's own checks; a clean checkout takes about 2.5 hours on 8 threads |
| `make own-checks-faults` | feeds each own check a deliberately bad database or netlist and expects it to fail |

`build/` may be a link to a folder elsewhere, so that results survive a clean
checkout. A stage is redone when the checksums of its scripts and sources
change, not their dates. The flow gives the same result at 6 and 8 threads
(runs route-2 and signoff-1).

The sign-off command's `record` check compares a run's main figures with
`runs/signoff.csv`, within 2%. The row there was written by
`signoff run signoff/yamuna_txll.toml --record` on the build of run
signoff-1; it is to be written again, and committed, whenever a change to the
design or the flow is meant to move those figures.

Own checks
----------

The sign-off command does not measure every target, so `make own-checks`
runs these on the final database with the flow's extracted parasitics and
writes its reports under `build/own/`. `make own-checks-faults` feeds each
check a deliberately bad input and expects it to fail; all nine failed as
they should on the routed database of run route-1. Insertion and skew are
read at each corner's nominal arrival, the mean of the early and late
arrivals under the symmetric 5% derates, and the late arrival is listed
beside it (the lane clock pins' late arrivals reached 336.5 ps in
signoff-1).

| Check | Script | Limit |
|---|---|---|
| Clock tree, SS and FF | `scripts/clock_report.tcl` | insertion from `clk_core` to every flop, SRAM clock pin and lane clock pin at most 350 ps; skew over flops and SRAM clock pins at most 80 ps; lane clock skew at most 100 ps |
| Lane pins and the lane table, SS and FF | `scripts/lane_timing.tcl`, `scripts/lane_table.tcl` | setup and hold of every lane data bit and valid against its own lane clock at least 410 ps each; writes `build/own/lane_table.rst` |
| Cells and outline | `scripts/check_design.tcl` | SLVT at most 28% of cells; utilisation 53% (50 to 58); die and core 2.2:1 within 1%; placed instances against 49,000 with `HDR_QUEUE_DEPTH` from the RTL |
| Four-state simulation | `tests/xprop/run.sh` | from an all-X start, no unknown control output after reset and no unknown lane data while valid (also in CI) |
| Scan shift | `tests/scan/run.sh` | each of the eight chains returns its pattern after exactly its length and inversion |
| Floorplan and scan targets | `scripts/check_floorplan.tcl` | utilisation, aspect, macro row and orientation, halos and channel blockages, pin sides, chains and routing layers (in CI) |

RTL freeze and outline
----------------------

The RTL is frozen at commit 6f27bb8, the last change under `rtl/`; the
routed runs called for no RTL change. A later change needs a reason from a
report, a review finding or a failing test.

The routed block of run signoff-1 uses 10,707 um2 of cells and macros
without fill (62.1% of the present core). At 53% utilisation and 2.2:1 that
area asks for this outline, with the present margins between core and die
(4.752 um across, 2.16 um up):

| | Width | Height | Area |
|---|---|---|---|
| core | 210.8 um | 95.8 um | 20,202 um2 |
| die | 215.6 um | 98.0 um | 21,123 um2 |

The present outline (die 199.6 x 90.7 um, core 194.8 x 88.6 um) was sized
from the placed area before the clock tree and hold repair, which added
about 9 points of utilisation. The floorplan keeps it until the outline
above is taken up.

Open items
----------

Every miss stands in `signoff/pending` with its figure, under the sign-off
command's keys where it judges the item and under plain keys for the own
checks.

- Hold: run signoff-1 missed by 10.9 ps at FF on 6 scan inputs, because the
  ECO stage repaired hold with 4 ps of margin and then routed the block
  again. With 15 ps the same block passes hold in the sign-off command
  (run route-3), but no clean `make signoff` has yet been run with it.
- Clock skew: the ungated register tree puts its far leaves at 327.5 ps while
  the lane registers come at 204.2 ps, so the skew over flops and SRAM pins
  is 123.2 ps against 80 (114.4 ps in route-3), the port registers reach
  59.9 ps from the mean (50.5 ps in route-3, 47.05 allowed) and, in
  signoff-1, three leaf clock pins saw 73 ps of slew at TT (60 allowed). Splitting that tree over eight taps on the present trunks
  made the far taps later still (run cts-6); the far taps need a trunk of
  their own.
- 13 nets over the 320 ps slew limit at SS after the ECO stage's new
  routing in signoff-1, 5 in route-3 (329.3 ps worst).
- Utilisation is 62.1% routed against 53%; the outline above is the fix.
- The tree and the repairs add 10,824 hold buffers, a fifth of the cells.
  Scan chains stitched by location cross the clock groups, and the groups'
  spread at FF is behind most of them.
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
- Started from random register values, immediate assertions in the SRAM
  wrapper and the scheduler fire in the first `clk_core` edges, before the
  reset synchroniser has output a sampled value. The sign-off bench starts
  from zeros, and gate-level runs carry no assertions.
- The flow's own extraction agreed with the sign-off command on hold
  (-10.86 ps in both for signoff-1) and on route-1's setup (-17.56 ps in
  both), but read setup +17.1 ps where the command read +8.3 ps in
  signoff-1. The difference has not been traced.
