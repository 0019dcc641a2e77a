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
and via layers alone. From release 1.3, 25 of them make a flag that tells software whether ingress
took a waiting beat late in a frame (`FRAME_SEARCHED` bit 21), with only metal and via masks new.

![Layout of release 1.2 (drawn from run 018's build, whose final DEF is byte for byte that of run 019): RAM rows on the north edge, pin bands west and east, scan and APB pins south; spare clusters circled, full in white, channel in yellow, SLVT in magenta](runs/spares.png)

**Status: signed off, release 1.3.** Release 1.3 is commit df76d5c: release 1.2 with the ingress
stall flag built from 25 of its spares on its final database, with no cell added, removed, moved
or resized and every other net's wiring held, so that only the M2 to M7 and V1 to V6 masks are
new. `make signoff` from a clean checkout of df76d5c builds and signs off release 1.0
(`signoff/tce.toml`, `build/flow`), release 1.1 (`signoff/tce_frame_stats.toml`,
`build/frame_stats`), release 1.2 (`signoff/tce_spares.toml`, `build/spares`) and release 1.3
(`signoff/tce_stall.toml`, `build/stall`) in turn; all four gave SIGNOFF PASS with every project
check passing, and so did `signoff run --release` on that build for each configuration (run 021).
Release 1.2 is commit aab34bb (run 019), release 1.1 commit f7228dc (run 017) and release 1.0
commit 2190076 (run 014). The releases, their commits and runs are listed in `doc/releases.rst`.
`signoff/pending` is empty.

## Targets and results

Release 1.3 (the stall flag, run 021 on df76d5c) beside release 1.2 (the spare layout, the same
run), at SS 0.63 V 100 C unless named. Release 1.0's figures are in runs/017_release_1_1.rst and
release 1.1's in runs/019_release_1_2.rst. The RAMs have typical-only views, so figures on paths
through them, power and IR drop are estimates.

| Target | Limit | Release 1.3 | Release 1.2 | Where |
|---|---|---|---|---|
| Core clock, setup at SS, func | 673.4 ps, slack >= 0 | +11.7 ps, TNS 0 | +11.7 ps | sign-off `slack` |
| Hold, all corners | slack >= 0 | +3.1 ps at FF, +14.3 ps at SS | +3.1 ps at FF, +14.4 ps at SS | sign-off `slack` |
| Scan shift at 200 MHz, both clocks | slack >= 0 | setup +317.8 ps at SS, hold +3.1 ps at FF | setup +318.0 ps | sign-off `slack` |
| Uncertainty, port budgets, driver, load, 5% OCV | as specified | met | met | sign-off `sdc`, `constrained` |
| Clock insertion delay | <= 380 ps | 288.8 ps mean arrival (sign-off); 309.4 ps latest (own check) | same | sign-off `clocks`, `make check-clock` |
| Clock skew | <= 60 ps | 35.8 ps (sign-off); 37.0 ps (own check) | same | sign-off `clocks`, `make check-clock` |
| Port registers from the mean arrival | <= 33.7 ps | 15.6 ps | 15.6 ps | sign-off `clocks` |
| Static IR drop per rail | <= 2% | 1.21% | 1.21% | sign-off `ir` |
| SLVT share | <= 32% | 9.9% of the final cells | 9.9% | `make check-targets` |
| Reuse latency, throughput, full search | 22 cycles; 8; 128 lane-cycles | 19; 8; 16 x 8 = 128 | same | testbench workload, sign-off `goals` |
| Outline, pins, pitch, clock pin, layers | as planned | unchanged (sign-off `frozen`: ports, pins, pin order, outline) | unchanged from 1.0 | sign-off `frozen`, `make check-floorplan`, `make check-targets` |
| Metal-only fix: start cells added, moved, resized, removed | 0 | 0, 0, 0, 0; base layers, placement, clock tree and netlist held but for the used spares | - | sign-off `frozen`, `goals` |
| Metal-only fix: nets routed, masks | 60 (plan); metal and via only | 60; M2 to M7 and V1 to V6 new, base layers, M1, M8 and M9 unchanged | - | sign-off `goals`, `make check-masks` |
| Fix's taps: setup kept on a tapped net | 20 ps (plan) | 23.9 ps least (`pix_tvalid`) | - | `make stall-slack` (run 020) |
| Spares: every start register within 20 um of a full or channel cluster | 20 um | 19.83 um furthest; 25 used, 1,191 gates and flops left | 19.83 um; 1,544 and 459 nets | `make check-spares` |
| Size | about 80,000 placed instances | 72,953 placed cells and 11 RAMs, 73.7% | same | sign-off `placement`, `size` |
| Routing, DRC, LVS | clean | 0 router markers, DRC 0, LVS pass | same | sign-off `routing`, `drc`, `lvs` |
| Timing views against flat timing | within 10 ps | pass, both modes, three corners | pass | `make check-views` |
| Hand-off SDC | loads with the views alone | 7 of 7 checks in each of six files | same | `make check-handoff-sdc` |
| Function | bit-exact with the C model | 12 of 12 runs on RTL, synthesized and final netlists, with the stall flag checked frame by frame | 12 of 12 | sign-off `bench`, `gatesim`, `equiv`, `rtl` |
| Coverage and mutants | 90%; 26 of 30 and 14 of 20 | lines 100%, branches 99.4%; 30 of 30 and 20 of 20 | same | sign-off `coverage`, `mutants` |

Power on the workload at TT is 66.05 mW in releases 1.2 and 1.3 (65.78 mW in release 1.1), of
which 30.7 mW is the RAMs' stated power; the spares add 0.09 mW in the clock tree and 7 uW of
leakage. The ten worst setup paths at SS are those of release 1.1, in the colour conversion, the
reuse refit and the candidate stage; the stall flag moved none of them by more than 0.4 ps, and on
the hand-off views the worst is 6.0 ps (6.3 ps in release 1.2; `make worst-paths`,
runs/021_release_1_3.rst). The stall flag's wiring adds 674 um.

The placed size is below the 80,000 instances of the plan: fixing the hold buffers at their cause
(scan chains ordered by clock tree leaf, run 010) took them from 9,488 to 2,477.

## Closed and open

Closed: every check of the sign-off command for the four configurations, with and without
`--release`, `[frozen]` and the goals of the three later releases included, and every project check
on the four layouts: floorplan, clock, reset in four states, scan shift with each chain on its own
clock and every flop on a chain but the unused spares, views against flat timing, hand-off SDC,
abstract, instance pitch, the targets check, the ten worst paths, the spare check and the mask
check, each seen to fail on its kept bad input, and the saturation run of the frame statistics
(run 021). The six self-checks of the frame statistics bench that had not been seen to fail now
each have a bad input that fails them, and release 1.0's own bench catches an APB reset that leaves
the `STATUS` handshake waiting. No decision can be registered in the closing cycle of a frame: the
specification gives the argument, and a bench assertion in every run of `make -C tb` checks it.

Closed for release 1.3: a metal-only fix made from the spares and routed with every other net's
wiring held, the stall flag checked frame by frame in every bench run on RTL and both netlists,
and `make bench-bad` passed once for releases 1.0, 1.1 and 1.3 (77 minutes, run 020). The two hand
mutants of the stall flag that the bench did not catch are proved equivalent by k-induction
(`make stall-mutant-proof`, in CI, run 022), and the integration guide's table of spares left by
function and region is held to the build in CI. The bench's core-reset sweep across a statistics
read now reaches every `clk` interval of every `apb_pclk` slot (run 022).

Open, not judged or only estimated:

- The stall fix's tap estimates are lumped loads. The two reset taps lost 11 ps more than
  estimated and keep 36.2 ps. Ten used spares are SLVT gates meant for colour conversion, reuse and
  candidate fixes. The branch routing accepts shorts between a net and its own branch, which a
  whole-die check after splicing clears (run 020).
- No mutant of sign-off's draw lands in the stall flag logic. The proofs of the two equivalent hand
  mutants cover a cut of the design (reset synchronizer, ingress, egress and the flag, every other
  input free), with a structural check that the flag reaches nothing else. The core-reset sweep across
  the read handshake reaches every clk interval of each apb_pclk slot and five phase relations of
  the clocks, but each interval under one relation only, in simulations without delays (run 022).

- The RAMs have typical-only timing and power views in the kit, and no layout: paths through them,
  power and IR drop are estimates, and the GDS holds empty cells for them.
- The DRC deck ran on part of the die, as sign-off chooses; ASAP7 has no antenna rules and no LVS
  deck (sign-off traced metal to the cell pins).
- Setup margin is thin: +11.7 ps at SS by sign-off's extraction, +6.0 ps by the flow's SPEF that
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
1.2's layer by layer with the mask check's bad input, runs the spare and scan checks on it, holds
its generated sign-off parts and the integration guide's table of spares left to the build, and
proves the stall flag's two equivalent hand mutants, each with its bad input. Last come `signoff run --only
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
| `make stall-mutant-proof` | the k-induction proofs that the stall flag's two surviving hand mutants are equivalent, and a trace for the bad one (SymbiYosys) |
| `make stall-spares-left` | the table of spares left by function and region, compared with the integration guide's |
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
