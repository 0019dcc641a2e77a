# Chalcedony-TCE

Chalcedony-TCE is a texture encoder hard macro for the camera and media path of an
application processor. It takes decoded video frames as 4x4 blocks of 4:2:0 YCbCr, converts each
block to RGB8 and encodes it as ETC2 RGB8 or ASTC 4x4 LDR, chosen per frame. Every block is first
tried with last frame's endpoints, refitted to the new pixels, and leaves at once when its error is
at or below the frame's threshold. The others go through a 128-entry search queue to eight pixel
evaluator lanes, which score eight candidate endpoint sets. The macro is one flat ASAP7 level,
`tce`, clocked at 1.485 GHz, with four history RAMs and seven queue RAMs, and four instances sit
in a row at a pitch of 237.6 um in the SoC, one per 4K120 stream.

![Routed layout of run 013: RAM rows on the north edge, pin bands west and east, scan and APB pins south](runs/routed.png)

**Status: signed off, release 1.0.** The figures below come from run 013: `make signoff` from an
empty build on commit 2c7dc00 (RTL be53e21, frozen), which gave SIGNOFF PASS and passed every
project check, and `signoff run signoff/tce.toml --release` on the same build, which also gave
SIGNOFF PASS. Its figures are recorded in `runs/signoff.csv` (commit deb70ee). Release 1.0 is the
tag `v1.0` on commit 2190076: `make signoff` from a clean checkout of it and `--release` on that
build both gave SIGNOFF PASS with every project check passing (run 014), and every figure of the
sign-off command equal to run 013's. `signoff/pending` is empty.

## Targets and results

Run 013, commit 2c7dc00, repeated unchanged by run 014 on v1.0, at SS 0.63 V 100 C unless named. The RAMs have typical-only views, so
figures on paths through them, power and IR drop are estimates.

| Target | Limit | Measured | Where |
|---|---|---|---|
| Core clock, setup at SS, func | 673.4 ps, slack >= 0 | +11.9 ps, TNS 0 | sign-off `slack` |
| Hold, all corners | slack >= 0 | +3.3 ps at FF, +12.8 ps at SS | sign-off `slack` |
| Scan shift at 200 MHz, both clocks | slack >= 0 | setup +472 ps at SS, hold +3.3 ps at FF | sign-off `slack` |
| Uncertainty, port budgets, driver, load, 5% OCV | as specified | met | sign-off `sdc`, `constrained` |
| Clock insertion delay | <= 380 ps | 288 ps mean arrival at SS (sign-off); 314.8 ps latest (own check) | sign-off `clocks`, `make check-clock` |
| Clock skew | <= 60 ps | 33.3 ps (sign-off); 25.2 ps (own check) | sign-off `clocks`, `make check-clock` |
| Port registers from the mean arrival | <= 33.7 ps | 15.1 ps | sign-off `clocks` |
| Static IR drop per rail | <= 2% | VDD 1.20%, VSS 1.21% | sign-off `ir` |
| SLVT share | <= 32% | 9.6% of the final cells | `make check-targets` |
| Reuse latency | <= 22 cycles | 19 | testbench workload, sign-off `goals` |
| Reuse throughput | 8 cycles a block | 8 | testbench workload, sign-off `goals` |
| Full search, L = 8 | 128 lane-cycles a block | 16 cycles x 8 = 128 | testbench workload, sign-off `goals` |
| Outline | 2:1 rectangle at 63% | die 208.98 x 104.49 um; netlist 62.7% of the core at freeze, 72.4% after layout | sign-off `placement`, `goals`, `make check-floorplan` |
| West and east pins | mirrored offsets | 231 of 231 pairs, in the layout and the abstract | `make check-floorplan`, `make check-targets` |
| Instance pitch | no two nets' pins meet | 237.6 um, channel 28.62 um against 19.20 um needed | `make check-targets` |
| Clock pin | within 2 um of the SW corner | 1.02 um | `make check-floorplan` |
| Layers | signals M1 to M7, power M8 and M9 | met | sign-off `routing`, `make check-floorplan` |
| Size | about 80,000 placed instances | 70,638 placed cells and 11 RAMs; 62,944 synthesized | sign-off `placement`, `size` |
| Routing, DRC, LVS | clean | 0 router markers, DRC 0, LVS pass | sign-off `routing`, `drc`, `lvs` |
| Timing views against flat timing | within 10 ps | latencies within 0.21 ps; arcs within 8.44 ps (apb_pready at SS), all others within 5.2 ps, both modes, three corners | `make check-views` |
| Hand-off SDC | loads with the views alone | 7 of 7 checks in each of six files | `make check-handoff-sdc` |
| Function | bit-exact with the C model | 12 of 12 runs on RTL, synthesized and final netlists | sign-off `bench`, `gatesim`, `equiv`, `rtl` |
| Coverage and mutants | 90%; 26 of 30 and 14 of 20 | lines 100%, branches 99.4%; 30 of 30 and 20 of 20 | sign-off `coverage`, `mutants` |

Power on the workload at TT is 65.6 mW, of which 30.8 mW is the RAMs' stated power. The ten worst
setup paths at SS, all in the colour conversion, the reuse refit and the candidate stage, are
listed by unit in runs/013_closing_run.rst with what would be tried next.

The placed size is below the 80,000 instances of the plan: fixing the hold buffers at their cause
(scan chains ordered by clock tree leaf, run 010) took them from 9,488 to 2,477.

## Closed and open

Closed: every check of the sign-off command, with and without `--release`, and every project
check: floorplan, clock, reset in four states, scan shift, views against flat timing, hand-off
SDC, abstract, instance pitch, the targets check and the ten worst paths, each seen to fail on its
kept bad input.

Open, not judged or only estimated:

- The RAMs have typical-only timing and power views in the kit, and no layout: paths through them,
  power and IR drop are estimates, and the GDS holds empty cells for them.
- The DRC deck ran on 47 of the die's 231 windows, as sign-off chooses; ASAP7 has no antenna rules
  and no LVS deck (sign-off traced metal to the cell pins).
- Setup margin is thin: +11.9 ps at SS by sign-off's extraction, +6.7 ps by the flow's SPEF that
  the views hand off.
- Scan capture was not simulated; no test patterns or fault coverage exist.
- The history-bank RAM model holds its data between reads; one clock ratio between `clk` and
  `apb_pclk` is tested; the testbench's inverted read data adds toggles to the power workload,
  which was not re-measured; one extraction stop (RCX-0577) was seen in earlier builds, none in
  runs 012 and 013.

## Using it

The test command that CI runs is

    make ci

It builds the flow at full size through detailed routing and the ECO stage, checks the routed
reports against `signoff/pending`, proves the routed netlist equal to the RTL, runs
`signoff run --early` on the placed design, the floorplan, clock, reset and scan checks, builds
the views and checks the abstract and the hand-off SDC (functional at SS and FF, shift at SS), and
runs the bad input of each of these, of the instance pitch and of the worst-paths list, the C
model's checks, and `signoff run --only lock,design,bench,coverage,mutants`. The whole sign-off is
`make signoff`, which CI does not run for its length.

| Command | Builds |
|---|---|
| `make flow` | synthesis to the routed, filled database and its pictures |
| `make views` | GDS, LEF abstract, Liberty at SS, TT and FF in both modes, netlist, SPEF and the hand-off SDC |
| `make signoff` | everything from a clean checkout, the whole sign-off and the project's own checks |
| `make worst-paths` | the ten worst setup paths at SS by unit, from the hand-off views |
| `make -C tb` | the twelve testbench runs in Verilator |
| `make -C model vectors` | the test vectors from `tests/cases/` through the C model |

The project needs the machine's `signoff` command, which is its sign-off (only SIGNOFF PASS is
signed off), the ASAP7 kit and OpenROAD flow scripts under `$FLOW_HOME`, and the tools named in
`tools/` (synthesis, place and route, simulation and equivalence), whose versions and steps are
in `tools/README.rst`. `build/` holds every result and is never committed.

## Documents

- `doc/spec.rst`: the specification, with the floorplan and clocking.
- `doc/interface.rst`: ports, registers, and the outcome wherever requests meet.
- `doc/integration.rst`: notes for the parent that places the instances.
- `doc/design_review.rst`: the review findings and the test or run that covers each.
- `doc/model.rst`: the C model and the test vectors.
- `runs/`: the run table and a record of each run that decided something.
