# Chalcedony-TCE

Chalcedony-TCE is a texture encoder hard macro for the camera and media path of an
application processor. It takes decoded video frames as 4x4 blocks of 4:2:0 YCbCr, converts each
block to RGB8 and encodes it as ETC2 RGB8 or ASTC 4x4 LDR, chosen per frame. Every block is first
tried with last frame's endpoints, refitted to the new pixels, and leaves at once when its error is
at or below the frame's threshold. The others go through a 128-entry search queue to eight pixel
evaluator lanes, which score eight candidate endpoint sets. The macro is one flat ASAP7 level,
`tce`, clocked at 1.485 GHz, with four history RAMs and seven queue RAMs, and four instances sit
in a row at a pitch of 237.6 um in the SoC, one per 4K120 stream. From release 1.1, two registers give
software the number of blocks of each frame that left through the reuse test and that went to the
search.

![Routed layout of release 1.1 (run 017): RAM rows on the north edge, pin bands west and east, scan and APB pins south](runs/routed.png)

**Status: signed off, release 1.1.** Release 1.1 is commit f7228dc: release 1.0 with two
read-only frame statistics registers, `FRAME_REUSED` and `FRAME_SEARCHED`, made as a functional ECO
on release 1.0's routed database. `make signoff` from a clean checkout of f7228dc builds and signs
off release 1.0 (`signoff/tce.toml`, `build/flow`) and then the ECO (`signoff/tce_frame_stats.toml`,
`build/frame_stats`); both gave SIGNOFF PASS with every project check passing, and so did
`signoff run --release` on that build for both configurations (run 017). Release 1.0 is commit
2190076 (run 014). The releases, their commits and runs are listed in `doc/releases.rst`.
`signoff/pending` is empty.

## Targets and results

Release 1.1 (the ECO layout, run 017 on f7228dc) beside release 1.0 (run 013 on 2c7dc00, the same
layout as run 014), at SS 0.63 V 100 C unless named. The RAMs have typical-only views, so figures
on paths through them, power and IR drop are estimates.

| Target | Limit | Release 1.1 | Release 1.0 | Where |
|---|---|---|---|---|
| Core clock, setup at SS, func | 673.4 ps, slack >= 0 | +11.9 ps, TNS 0 | +11.9 ps | sign-off `slack` |
| Hold, all corners | slack >= 0 | +3.3 ps at FF, +14.1 ps at SS | +3.3 ps at FF, +12.8 ps at SS | sign-off `slack` |
| Scan shift at 200 MHz, both clocks | slack >= 0 | setup +318 ps at SS, hold +3.3 ps at FF | setup +472 ps | sign-off `slack` |
| Uncertainty, port budgets, driver, load, 5% OCV | as specified | met | met | sign-off `sdc`, `constrained` |
| Clock insertion delay | <= 380 ps | 288 ps mean arrival (sign-off); 304.5 ps latest (own check) | 288 ps; 314.8 ps | sign-off `clocks`, `make check-clock` |
| Clock skew | <= 60 ps | 34.0 ps (sign-off); 32.2 ps (own check) | 33.3 ps; 25.2 ps | sign-off `clocks`, `make check-clock` |
| Port registers from the mean arrival | <= 33.7 ps | 15.4 ps | 15.1 ps | sign-off `clocks` |
| Static IR drop per rail | <= 2% | VDD 1.20%, VSS 1.21% | VDD 1.20%, VSS 1.21% | sign-off `ir` |
| SLVT share | <= 32% | 9.5% of the final cells | 9.6% | `make check-targets`, `make check-floorplan` |
| Reuse latency, throughput, full search | 22 cycles; 8; 128 lane-cycles | 19; 8; 16 x 8 = 128 | 19; 8; 128 | testbench workload, sign-off `goals` |
| Outline, pins, pitch, clock pin, layers | as planned | unchanged (sign-off `frozen`: ports, pins, pin order, outline) | 2:1 at 63%, 231 pin pairs, 237.6 um pitch | sign-off `frozen`, `make check-floorplan`, `make check-targets` |
| ECO: start cells moved or resized | 0 | 0 moved, 0 resized, 199 swept | - | sign-off `frozen`, `goals` |
| ECO: cells added, removed | <= 1,100; <= 205 (plan) | 970 added, 199 removed, 1,763 nets rerouted | - | sign-off `frozen`, `goals` |
| Size | about 80,000 placed instances | 71,409 placed cells and 11 RAMs, 72.9% | 70,638, 72.4% | sign-off `placement`, `size` |
| Routing, DRC, LVS | clean | 0 router markers, DRC 0, LVS pass | same | sign-off `routing`, `drc`, `lvs` |
| Timing views against flat timing | within 10 ps | pass, both modes, three corners | pass | `make check-views` |
| Hand-off SDC | loads with the views alone | 7 of 7 checks in each of six files | same | `make check-handoff-sdc` |
| Function | bit-exact with the C model | 12 of 12 runs on RTL, synthesized and final netlists; saturation run | 12 of 12 | sign-off `bench`, `gatesim`, `equiv`, `rtl`; `make frame-stats-saturation` |
| Coverage and mutants | 90%; 26 of 30 and 14 of 20 | lines 100%, branches 99.4%; 30 of 30 and 20 of 20 | same | sign-off `coverage`, `mutants` |

Power on the workload at TT is 65.8 mW (65.6 mW in release 1.0), of which 30.7 mW is the RAMs'
stated power. The ten worst setup paths at SS are those of release 1.0, in the colour conversion,
the reuse refit and the candidate stage; on the hand-off views the worst is 6.3 ps against 6.7 ps
(`make worst-paths`, runs/017_release_1_1.rst).

The placed size is below the 80,000 instances of the plan: fixing the hold buffers at their cause
(scan chains ordered by clock tree leaf, run 010) took them from 9,488 to 2,477.

## Closed and open

Closed: every check of the sign-off command for both configurations, with and without
`--release`, `[frozen]` and the ECO's goals included, and every project check on both layouts:
floorplan, clock, reset in four states, scan shift with each chain on its own clock, views against
flat timing, hand-off SDC, abstract, instance pitch, the targets check and the ten worst paths,
each seen to fail on its kept bad input, and the saturation run of the frame statistics.

Open, not judged or only estimated:

- The RAMs have typical-only timing and power views in the kit, and no layout: paths through them,
  power and IR drop are estimates, and the GDS holds empty cells for them.
- The DRC deck ran on part of the die, as sign-off chooses; ASAP7 has no antenna rules and no LVS
  deck (sign-off traced metal to the cell pins).
- Setup margin is thin: +11.9 ps at SS by sign-off's extraction, +6.3 ps by the flow's SPEF that
  the views hand off.
- Scan capture was not simulated; no test patterns or fault coverage exist.
- The ECO finds changed registers by simulated words and by a list of the registers that the
  patch changes; only the equivalence check of the result proves the selection.
- The frame statistics closing-cycle case is aimed from the ports at one clock ratio and phase
  window; six of the bench's new self-checks were not seen to fail on a bad input (listed in
  runs/017_release_1_1.rst).
- The history-bank RAM model holds its data between reads; one clock ratio between `clk` and
  `apb_pclk` is tested; the testbench's inverted read data adds toggles to the power workload,
  which was not re-measured; one extraction stop (RCX-0577) was seen in earlier builds, none since
  run 012.

## Using it

The test command that CI runs is

    make ci

It builds release 1.0's flow at full size through detailed routing and the ECO stage, checks the
routed reports against `signoff/pending`, proves the routed netlist equal to the RTL, runs
`signoff run --early` on the placed design, the floorplan, clock, reset and scan checks, builds
the views and checks the abstract and the hand-off SDC (functional at SS and FF, shift at SS), and
runs the bad input of each of these, of the instance pitch, of the worst-paths list and of the scan
check by clock domain, and the C model's checks. It then builds the frame statistics ECO through
detailed routing on that database, proves its netlist equal to the patched RTL, runs the scan
check and its domain bad input on it, and holds the `[frozen]` exceptions to the build. Last come
`signoff run --only lock,design,bench,coverage,mutants` for both configurations. The whole
sign-off is `make signoff`, which CI does not run for its length.

| Command | Builds |
|---|---|
| `make flow` | release 1.0: synthesis to the routed, filled database and its pictures |
| `make views` | GDS, LEF abstract, Liberty at SS, TT and FF in both modes, netlist, SPEF, chain listing and the hand-off SDC |
| `make frame-stats` | release 1.1: the patched copy, its synthesis and the ECO stage on release 1.0's database (`FRAME_STATS_TARGETS="views"` for its views) |
| `make signoff` | everything from a clean checkout, both sign-offs and the project's own checks on both layouts |
| `make worst-paths` | the ten worst setup paths at SS by unit, from the hand-off views |
| `make -C tb` | the twelve testbench runs of release 1.0 in Verilator |
| `make -C build/frame_stats/src/tb` | the same runs of the patched testbench, after `make frame-stats-src` |
| `make -C model vectors` | the test vectors from `tests/cases/` through the C model |

The ECO keeps release 1.0's RTL, constraints and scripts as they are: its RTL, model and
testbench changes are patches in `eco/frame_stats/` that make applies to a copy under
`build/frame_stats/src`, and its layout stage is `eco/frame_stats/eco.tcl`.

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
- `doc/releases.rst`: each release, its commit, the run that signed it off and what changed.
- `runs/`: the run table and a record of each run that decided something.
