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
search. From release 1.2, 1,544 spare cells in 164 clusters let a later fix be made in the metal
and via layers alone. Release 1.3, still to be made, uses 25 of them for a flag that tells
software whether ingress took a waiting beat late in a frame (`FRAME_SEARCHED` bit 21).

![Layout of release 1.2 (drawn from run 018's build, whose final DEF is byte for byte that of run 019): RAM rows on the north edge, pin bands west and east, scan and APB pins south; spare clusters circled, full in white, channel in yellow, SLVT in magenta](runs/spares.png)

**Status: signed off, release 1.2.** Release 1.2 is commit aab34bb: release 1.1 with spare cells
in sites that fill held, for fixes in the metal and via layers alone, placed and routed on release
1.1's final database with every other net's wiring held. `make signoff` from a clean checkout of
aab34bb builds and signs off release 1.0 (`signoff/tce.toml`, `build/flow`), release 1.1
(`signoff/tce_frame_stats.toml`, `build/frame_stats`) and release 1.2 (`signoff/tce_spares.toml`,
`build/spares`) in turn; all three gave SIGNOFF PASS with every project check passing, and so did
`signoff run --release` on that build for each configuration (run 019). Release 1.1 is commit
f7228dc (run 017) and release 1.0 commit 2190076 (run 014). The releases, their commits and runs
are listed in `doc/releases.rst`. `signoff/pending` is empty.

**Release 1.3 in progress.** The stall flag (`eco/stall/`, `signoff/tce_stall.toml`,
`build/stall`) is built from 25 of release 1.2's spares with only metal and via masks new. On the
development build (run 020, stage of 7599762, bench of 24530f3) its sign-off gave SIGNOFF PASS and
every own check of the stall build passed, with release 1.2's worst setup (+11.7 ps) and hold
(+3.1 ps) unchanged and only M2 to M7 and V1 to V6 different from release 1.2's GDS. The clean
`make signoff` of releases 1.0 to 1.3 and `signoff run --release` on each configuration have not
been run, so release 1.3 has no commit yet.

## Targets and results

Release 1.2 (the spare layout, run 019 on aab34bb) beside release 1.1 (run 017 on f7228dc), at SS
0.63 V 100 C unless named. Release 1.0's figures are in runs/017_release_1_1.rst. The RAMs have
typical-only views, so figures on paths through them, power and IR drop are estimates.

| Target | Limit | Release 1.2 | Release 1.1 | Where |
|---|---|---|---|---|
| Core clock, setup at SS, func | 673.4 ps, slack >= 0 | +11.7 ps, TNS 0 | +11.9 ps | sign-off `slack` |
| Hold, all corners | slack >= 0 | +3.1 ps at FF, +14.4 ps at SS | +3.3 ps at FF, +14.1 ps at SS | sign-off `slack` |
| Scan shift at 200 MHz, both clocks | slack >= 0 | setup +318.0 ps at SS, hold +3.1 ps at FF | setup +318.2 ps | sign-off `slack` |
| Uncertainty, port budgets, driver, load, 5% OCV | as specified | met | met | sign-off `sdc`, `constrained` |
| Clock insertion delay | <= 380 ps | 288.8 ps mean arrival (sign-off); 309.4 ps latest (own check) | 288.4 ps; 304.5 ps | sign-off `clocks`, `make check-clock` |
| Clock skew | <= 60 ps | 35.8 ps (sign-off); 37.0 ps (own check) | 34.0 ps; 32.2 ps | sign-off `clocks`, `make check-clock` |
| Port registers from the mean arrival | <= 33.7 ps | 15.6 ps | 15.4 ps | sign-off `clocks` |
| Static IR drop per rail | <= 2% | 1.21% | 1.21% | sign-off `ir` |
| SLVT share | <= 32% | 9.9% of the final cells | 9.5% | `make check-targets` |
| Reuse latency, throughput, full search | 22 cycles; 8; 128 lane-cycles | 19; 8; 16 x 8 = 128 | same | testbench workload, sign-off `goals` |
| Outline, pins, pitch, clock pin, layers | as planned | unchanged (sign-off `frozen`: ports, pins, pin order, outline) | unchanged from 1.0 | sign-off `frozen`, `make check-floorplan`, `make check-targets` |
| Spares: start cells moved, resized, removed | 0 | 0, 0, 0; netlist, clock tree and every layer M1 to M9 held but for the spare nets | - | sign-off `frozen`, `goals` |
| Spares: cells added, nets routed | 1,544; 459 (plan) | 1,544 and 459 | - | sign-off `frozen`, `goals` |
| Spares: every start register within 20 um of a full or channel cluster | 20 um | 19.83 um furthest | - | `make check-spares` |
| Size | about 80,000 placed instances | 72,953 placed cells and 11 RAMs, 73.7% | 71,409, 72.9% | sign-off `placement`, `size` |
| Routing, DRC, LVS | clean | 0 router markers, DRC 0, LVS pass | same | sign-off `routing`, `drc`, `lvs` |
| Timing views against flat timing | within 10 ps | pass, both modes, three corners | pass | `make check-views` |
| Hand-off SDC | loads with the views alone | 7 of 7 checks in each of six files | same | `make check-handoff-sdc` |
| Function | bit-exact with the C model | 12 of 12 runs on RTL, synthesized and final netlists | same, and the saturation run | sign-off `bench`, `gatesim`, `equiv`, `rtl` |
| Coverage and mutants | 90%; 26 of 30 and 14 of 20 | lines 100%, branches 99.4%; 30 of 30 and 20 of 20 | same | sign-off `coverage`, `mutants` |

Power on the workload at TT is 66.05 mW (65.78 mW in release 1.1), of which 30.7 mW is the RAMs'
stated power; the spares add 0.09 mW in the clock tree and 7 uW of leakage. The ten worst setup
paths at SS are those of release 1.1, in the colour conversion, the reuse refit and the candidate
stage, none moved by more than 0.5 ps; on the hand-off views the worst is 6.3 ps in both
(`make worst-paths`, runs/019_release_1_2.rst).

The placed size is below the 80,000 instances of the plan: fixing the hold buffers at their cause
(scan chains ordered by clock tree leaf, run 010) took them from 9,488 to 2,477.

## Closed and open

Closed: every check of the sign-off command for the three configurations, with and without
`--release`, `[frozen]` and the goals of both later releases included, and every project check on
the three layouts: floorplan, clock, reset in four states, scan shift with each chain on its own
clock and every flop on a chain but the unused spares, views against flat timing, hand-off SDC,
abstract, instance pitch, the targets check, the ten worst paths, the spare check, each seen to
fail on its kept bad input, and the saturation run of the frame statistics. The six self-checks of
the frame statistics bench that had not been seen to fail now each have a bad input that fails
them, and release 1.0's own bench catches an APB reset that leaves the `STATUS` handshake waiting.
No decision can be registered in the closing cycle of a frame: the specification gives the
argument, and a bench assertion in every run of `make -C tb` checks it.

Closed for release 1.3 on the development build only (run 020: stage of 7599762, bench of
f6f78bb): the `tce_stall` sign-off, with and without `--release`, with `[frozen]` on base layers
and the goals (no cell added, removed, moved or resized, 60 nets routed), and every project check
on its layout, the new mask check against release 1.2's GDS and its bad input included. `make
bench-bad` passed once for releases 1.0, 1.1 and 1.3 (77 minutes). A metal-only fix with the
spares has now been made and routed.

Open, not judged or only estimated:

- Release 1.3 is not made: the clean `make signoff` of the four configurations and `--release` on
  each have not been run.
- The stall fix's tap estimates are lumped loads. The two reset taps lost 11 ps more than
  estimated and keep 36.2 ps. Ten used spares are SLVT gates meant for colour conversion, reuse and
  candidate fixes. The branch routing accepts shorts between a net and its own branch, which a
  whole-die check after splicing clears (run 020).
- No mutant of sign-off's draw lands in the stall flag logic. Of twelve mutants made by hand, two
  survive, and they look equivalent without proof. The core-reset sweep across the read handshake
  covers one phase window.

- The RAMs have typical-only timing and power views in the kit, and no layout: paths through them,
  power and IR drop are estimates, and the GDS holds empty cells for them.
- The DRC deck ran on part of the die, as sign-off chooses; ASAP7 has no antenna rules and no LVS
  deck (sign-off traced metal to the cell pins).
- Setup margin is thin: +11.7 ps at SS by sign-off's extraction, +6.3 ps by the flow's SPEF that
  the views hand off.
- Scan capture was not simulated; no test patterns or fault coverage exist.
- The spare count is 2.2% of the start cells, above the plan's estimate of about 1.5%, because of
  the SLVT grid over three large units. A spare flop's clock join reaches up to
  26 um, which made one gated leaf of search lane 0 4.9 ps later at SS (run 019).
- The bench's bad inputs (`make bench-bad`, 77 minutes over three releases) are run by hand, not
  in CI or by `make signoff`; the closing-cycle assertion is in the bench alone, not in
  sign-off's runs of it.
- The ECO of release 1.1 finds changed registers by simulated words and by a list of the registers
  that the patch changes; only the equivalence check of the result proves the selection.
- The frame statistics closing-cycle case is aimed from the ports at one clock ratio and phase
  window, and one clock ratio between `clk` and `apb_pclk` is tested.
- The history-bank RAM model holds its data between reads; the testbench's inverted read data adds
  toggles to the power workload, which was not re-measured; one extraction stop (RCX-0577) was seen
  in earlier builds, none since run 012.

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
check and its bad inputs on it, and holds the `[frozen]` exceptions to the build. It then builds
release 1.2's spare stage through detailed routing on the frame statistics layout, runs the spare
check and the scan check with their bad inputs on it, and holds its `[frozen]` exceptions to the
build. It then builds release 1.3's stall stage on the spare layout, compares its GDS with release
1.2's layer by layer with the mask check's bad input, runs the spare and scan checks on it, and
holds its generated sign-off parts to the build. Last come `signoff run --only
lock,design,bench,coverage,mutants` for the four configurations. The whole
sign-off is `make signoff`, which CI does not run for its length.

| Command | Builds |
|---|---|
| `make flow` | release 1.0: synthesis to the routed, filled database and its pictures |
| `make views` | GDS, LEF abstract, Liberty at SS, TT and FF in both modes, netlist, SPEF, chain listing and the hand-off SDC |
| `make frame-stats` | release 1.1: the patched copy, its synthesis and the ECO stage on release 1.0's database (`FRAME_STATS_TARGETS="views"` for its views) |
| `make spares` | release 1.2: the spare stage on release 1.1's database (`SPARES_TARGETS="views"` for its views and spare listing) |
| `make stall` | release 1.3: the patched copy, its synthesis and the stall stage on release 1.2's database (`STALL_TARGETS="views"` for its views and listings, `"stall-slack"` for the slack of the fix's nets) |
| `make signoff` | everything from a clean checkout, the four sign-offs and the project's own checks on the four layouts |
| `make bench-bad` | every bad input of every release's testbench, each of which must fail as it must (not in CI) |
| `make worst-paths` | the ten worst setup paths at SS by unit, from the hand-off views |
| `make -C tb` | the twelve testbench runs of release 1.0 in Verilator |
| `make -C build/frame_stats/src/tb` | the same runs of the patched testbench, after `make frame-stats-src` |
| `make -C model vectors` | the test vectors from `tests/cases/` through the C model |

The ECO keeps release 1.0's RTL, constraints and scripts as they are: its RTL, model and
testbench changes are patches in `eco/frame_stats/` that make applies to a copy under
`build/frame_stats/src`, and its layout stage is `eco/frame_stats/eco.tcl`. The spare stage of
release 1.2 changes no RTL; its plan, placement and routing are in `eco/spares/`, and its build is
`build/spares`. Release 1.3's RTL and testbench changes are patches in `eco/stall/`, applied after
release 1.1's to a copy under `build/stall/src`, and its plan, reconnection and routing are in
`eco/stall/`.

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
