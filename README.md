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
took a waiting beat late in a frame (`FRAME_SEARCHED` bit 21), with only metal and via masks new. A second
speed grade (release 1.4) runs the same function at 1.6335 GHz in the same outline, with the same
pins, from a layout of its own.

From release 1.4.1 both speed grades, 1.485 GHz and 1.6335 GHz, are new layouts of release 1.3's
function by one flow, with the crossing of the core reset into the APB side repaired.

![Layout of the 1.485 GHz grade, drawn by its spare stage in run 033 (commit bb3b5e4): RAM rows on the north edge, pin bands west and east, scan and APB pins south; spare clusters circled, full in white, channel in yellow, SLVT in magenta](runs/std.png)

**Status: release 1.4.1, commit 9b1a3e4 (run 034).** Releases 1.0 to 1.4 carry three faults in
the APB side's view of the core reset: an access to `STATUS` or a statistics register just after
an APB reset ends with `apb_pslverr`, a short core reset after the core's answer can reload
`status_data` while the APB side samples it, and `rst_n` reaches an `apb_pclk` flop with no bound
in functional mode. The repair is an RTL patch (`crossing/rtl.patch`) applied after release 1.3's
patches, and new constraints. It needs new `apb_pclk` flops, which no spare can give, so both
grades are laid out anew: the 1.485 GHz grade by the 1.6335 GHz grade's flow at 673.4 ps
(`make std`, `build/std`, `signoff/tce_std.toml`) and the 1.6335 GHz grade as before with the
repaired RTL (`make fast`, `build/fast`, `signoff/tce_fast.toml`). Both are drop-ins for releases
1.0 to 1.3: the same outline, pins, supply pins and RAMs. On development builds of bb3b5e4 (run
033) both gave SIGNOFF PASS and passed every project check. `make signoff` now builds release 1.0
and the two grades. From a clean checkout of 9b1a3e4 it gave SIGNOFF PASS for all three with every
project check passing, in 2 hours 26 seconds, the same layouts byte for byte as run 033, and
`signoff run --release` passed on the same build for each (run 034). Releases 1.0 to 1.4 are
listed in `doc/releases.rst` with their commits; the
ECO, spare and stall stages of releases 1.1 to 1.3 stay in `eco/`, outside `make signoff` and CI,
and ran last at commit e734e78 (run 032 at afc555e).

## Targets and results

Both grades in run 033 (development builds of bb3b5e4, `make std-signoff` and `make
fast-signoff`), at SS 0.63 V 100 C unless named. Releases 1.0 to 1.4 are in runs/014_release.rst
to runs/032_release_1_4.rst. The RAMs have typical-only views, so figures on paths through them,
power and IR drop are estimates.

| Target | Limit | 1.485 GHz grade | 1.6335 GHz grade | Where |
|---|---|---|---|---|
| Core clock, setup at SS, func | 673.4 ps and 612.2 ps, slack >= 0 | +12.5 ps, TNS 0 (+5.7 ps on the flow's SPEF) | +11.2 ps (+8.6 ps) | sign-off `slack`, `make check-reports` |
| Hold, all corners | slack >= 0 | +4.4 ps at FF, +22.3 ps at SS | +3.8 ps at FF, +19.2 ps at SS | sign-off `slack` |
| Scan shift at 200 MHz, both clocks | slack >= 0 | setup +443.0 ps at SS, hold +4.4 ps at FF | setup +383.6 ps, hold +3.8 ps | sign-off `slack` |
| Uncertainty, port budgets, driver, load, 5% OCV | as specified, the same absolute budgets | met | met | sign-off `sdc`, `constrained` |
| Paths from `rst_n` and `apb_presetn` | every one bounded, every mode | 0 of 884 endpoints unbounded, mode files and six hand-off files | same | `make check-reset-bounds`, `check-reset-bounds-handoff` |
| Clock insertion delay | <= 380 ps | 293.5 ps mean arrival (sign-off); 317.5 ps latest (own check) | 282.4 ps; 310.0 ps | sign-off `clocks`, `make check-clock` |
| Clock skew | <= 60 ps | 40.8 ps (sign-off); 42.8 ps (own check) | 49.0 ps; 51.4 ps | sign-off `clocks`, `make check-clock` |
| Port registers from the mean arrival | <= 5% of the period | 12.3 ps of 33.7 | 27.6 ps of 30.6 | sign-off `clocks` |
| Static IR drop per rail | <= 2% | 1.42% | 1.50% | sign-off `ir` |
| SLVT share | <= 32% | 9.0% of the final cells | 10.6% | `make check-targets` |
| Reuse latency, throughput, full search | 22 cycles; 8; 128 lane-cycles | 19; 8; 16 x 8 = 128 | same | testbench workload, sign-off `goals` |
| Outline, pins, pitch, clock pin, layers | release 1.0's | the same LEF size, signal and supply pins as release 1.0 | same | sign-off `frozen`, `make check-abstract-drop-in`, `make check-floorplan` |
| Size and utilization | about 80,000 placed instances; <= 75% | 71,573 placed cells and 11 RAMs, 72.5% | 75,236, 74.3% | sign-off `placement`, `make check-floorplan` |
| Spares: every start register within 20 um of a full or channel cluster | 20 um | 18.72 um furthest, 1,484 spares in 156 clusters | 18.36 um, 1,506 in 156 | `make check-spares` |
| Routing, DRC, LVS | clean | 0 router markers, DRC 0, LVS pass | same | sign-off `routing`, `drc`, `lvs` |
| Timing views against flat timing | within 10 ps | every arc of the six views within 3.18 ps | within 4.93 ps | `make check-views` |
| Hand-off SDC | loads with the views alone | 7 of 7 checks in each of six files | same | `make check-handoff-sdc` |
| Function | bit-exact with the C model | the locked bench on RTL, synthesized and final netlists (16 of 16 bench items, 24 of 24 gate-level runs) | same | sign-off `bench`, `gatesim`, `equiv`, `rtl` |
| Reset crossing | `STATUS` and statistics accesses as the interface gives them | 18 of 18 crossing tests pass; all 18 fail on release 1.3's RTL | same RTL | `make crossing-bench`, `crossing-bench-bad` |
| Coverage and mutants | 90%; 26 of 30 and 14 of 20 | lines 100%, branches 99.4%; mutants 96.7%, control 100% | same | sign-off `coverage`, `mutants` |

From run 033's sign-off reports, power on the workload at TT is 65.15 mW for the 1.485 GHz grade
(66.05 mW for release 1.3) and 71.25 mW for the 1.6335 GHz grade (71.33 mW for release 1.4), of
which 7.65 mW and 8.44 mW is the clock tree, 1.56 mW and 1.59 mW leakage, and 30.7 mW and 32.1 mW
the RAMs' stated power. The ten worst setup paths on the hand-off views keep +5.8 ps and +8.6 ps.

The placed size is below the 80,000 instances of the plan: fixing the hold buffers at their cause
(scan chains ordered by clock tree leaf, run 010) took them from 9,488 to 2,477.

## Closed and open

Closed up to release 1.4 (run 032): every check of the sign-off command for its five
configurations, with and without `--release`, `[frozen]` and the goals of the four later releases
included, and every project check on the five layouts: floorplan, clock, reset in four states, scan shift with each chain on its own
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

Closed for release 1.4.1 (runs 033 and 034): the three faults of the reset crossing, each with a test that
fails on release 1.3 and passes on the repair (`make crossing-bench` and its bad input for the
first two, `make check-reset-bounds` and its bad input for the third, in CI), the locked bench on
the repaired RTL at both periods, both grades laid out and signed off (SIGNOFF PASS, recorded) with
every project check passing on both layouts, CI in 18 minutes 12 seconds, and the release run from
a clean checkout with `--release` on all three configurations (run 034).

Closed for the 1.6335 GHz grade (runs 023 to 032): the survey of release 1.3 at 612.2 ps (55.3 ps
to find on the flow's SPEF), a layout that meets setup and hold at every corner in both modes by
sign-off's extraction and the flow's SPEF, with 12.1% SLVT and 74.0% utilization, every check of
the sign-off command on the development build (SIGNOFF PASS, run 028), the locked bench bit-exact
on the grade's RTL and netlists at 612.2 ps and on its RTL at 673.4 ps, the spare stage of release
1.2 with its checks and bad inputs, the abstract held pin for pin to release 1.3's with a bad
input, and every project check on the grade's layout, the views within 3.1 ps of flat timing once
the ECO sized `scan_mode`'s port buffer (run 031). No RTL change was needed.

Open, not judged or only estimated:

- Where an access waited across a core reset too short for the APB side to see, the repaired
  STATUS handshake may let the APB side see the core running again only once that access has
  ended, however it ended, so an access made back to back with it can end with `apb_pslverr`
  although the core already runs (the interface gives the window as a latest bound). Its synchronizers on the other side's levels have no
  reset and are unknown until both resets have acted with both clocks running. The crossing tests
  are directed at `tce_regs` with its two reset synchronizers, at two clock ratios and three
  phases, in simulations without delays; they were not run on netlists, and `make bench-bad` was
  not run on the repaired RTL. A core reset with `clk` stopped, which the `rst_n` view is there to
  show, ended a read at once with `apb_pslverr` in a probe simulation of `tce_regs`, which is
  not among the committed tests.
- The 1.6335 GHz grade's port registers now spread 27.6 ps about the mean arrival, of the 30.6 ps
  allowed, against 14.3 ps in release 1.4; no step aims at that figure.

- The views check compares port arcs with flat timing, which carries the slowest edge at any input
  of a gate into the path. A net that the functional constraints hold constant is repaired by no
  timing step; the ECO sizes the buffers of the two held ports (`scan_mode`, `scan_en`) to a
  100 ps edge at their loads, but nets held inside the design are not looked at.
- The output budgets count from the register nearest the mean clock arrival, which a later stage
  can move: in run 030 the spare stage moved it and `hist_tready` lost 25 ps. The grade's port
  outputs keep 40 ps and more of setup at SS by sign-off (run 032), but no step holds that margin.
- The grade's flow takes each figure on the whole design: the Vt recovery sends cells back one at a
  time against their own paths and can lose up to 1 ps on another path through a changed input
  load; the useful skew moves one named group, and 42 hold checks it breaks are padded; a spare
  flop's clock join reaches 57 um in the grade (26 um in release 1.2). The survey's gains per step
  are shares of reported delays, not timed netlists, and its port slacks depend on the register
  that the budgets count from.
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
- Setup margin is thin: +12.5 ps and +11.2 ps at SS by sign-off's extraction, +5.7 ps and +8.6 ps
  by the flow's SPEF that the views hand off.
- Scan capture was not simulated; no test patterns or fault coverage exist.
- The spare count is 2.2% of the start cells, above the plan's estimate of about 1.5%, because of
  the SLVT grid over three large units. A spare flop's clock join reaches up to
  26 um, which made one gated leaf of search lane 0 4.9 ps later at SS (run 019).
- The bench's bad inputs (`make bench-bad`, 77 minutes over three releases) are run by hand, not
  in CI or by `make signoff`, and were not run on the grades' RTL; the closing-cycle assertion is in the bench alone, not in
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

It routes release 1.0 (8 threads) and the 1.485 GHz grade (6 threads) side by side, each at full
size in its own build folder, and beside them runs `signoff run --only
lock,design,bench,coverage,mutants` for release 1.0 and both grades. Release 1.0's part builds the
flow through detailed routing and the ECO stage, checks the routed reports against
`signoff/pending`, proves the routed netlist equal to the RTL, runs `signoff run --early` on the
placed design, the floorplan, clock, reset and scan checks, builds the views and checks the
abstract and the hand-off SDC (functional at SS and FF, shift at SS), and runs the bad input of
each of these, of the instance pitch, of the worst-paths list, of the scan check by clock domain
and of the reset-bounds check, the C model's checks, the reset crossing tests with their bad input,
and the stall flag's mutant proofs. The grade's part builds its flow through detailed routing and
the ECO, checks its routed reports against `signoff/pending`, runs `signoff run --early` on its
placed design, proves its last netlist equal to its patched RTL, and runs the floorplan and
reset-bounds checks. From a clean clone of bb3b5e4 with an empty HOME, `.ci/run` took 18 minutes
12 seconds beside a sign-off run (run 033), and 13 minutes 35 seconds on bb754e2 alone. The 1.6335 GHz grade's flow and both grades' spare
stages, views and own checks run in `make signoff` only. The ECO, spare and stall stages of
releases 1.1 to 1.3 run in neither, and keep their own targets (`make frame-stats`, `make spares`,
`make stall` and their `-signoff` targets), last run at e734e78. The whole sign-off is `make
signoff`, which CI does not run for its length.

| Command | Builds |
|---|---|
| `make flow` | release 1.0: synthesis to the routed, filled database and its pictures |
| `make views` | GDS, LEF abstract, Liberty at SS, TT and FF in both modes, netlist, SPEF, chain listing and the hand-off SDC |
| `make std` | the 1.485 GHz grade: the patched copy with the crossing repair, its synthesis at 673.4 ps and its flow to the ECO in `build/std` |
| `make std-signoff` | the 1.485 GHz grade alone: flow, spare stage, views, `signoff/tce_std.toml` and the project's checks |
| `make crossing-bench` | the reset crossing tests on the grades' RTL (`crossing-bench-bad`: on release 1.3's, where all must fail) |
| `make check-reset-bounds` | every path from the reset ports bounded, on a grade's mode files (`-handoff`: its six hand-off files; `-bad`: release 1.0's, which must fail) |
| `make frame-stats` | release 1.1 (outside `make signoff`): the patched copy, its synthesis and the ECO stage on release 1.0's database (`FRAME_STATS_TARGETS="views"` for its views) |
| `make spares` | release 1.2: the spare stage on release 1.1's database (`SPARES_TARGETS="views"` for its views and spare listing) |
| `make stall` | release 1.3: the patched copy, its synthesis and the stall stage on release 1.2's database (`STALL_TARGETS="views"` for its views and listings, `"stall-slack"` for the slack of the fix's nets) |
| `make fast` | the 1.6335 GHz grade: the patched copy with the crossing repair, its synthesis at 612.2 ps and its flow to the ECO in `build/fast` |
| `make fast-spares` | the grade's spare stage in `build/fast/spares`, with its checks |
| `make fast-signoff` | the grade alone: flow, spare stage, views, `signoff/tce_fast.toml` and the project's checks |
| `make fast-survey` | release 1.3's final database timed at 612.2 ps, by unit, group and cause |
| `make fast-bench-release-period` | the locked testbench on the grade's RTL at 673.4 ps |
| `make fast-slack-release-period` | the grade's final layout under release 1.3's constraints |
| `make signoff` | everything from a clean checkout: release 1.0 and both grades, their sign-offs and the project's own checks on the three layouts |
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
`eco/stall/`. The repair of the reset crossing is `crossing/rtl.patch`, applied after release
1.3's patches, with its tests in `crossing/tb/`. The 1.6335 GHz grade's sources are in
`grade/fast/`: its constraints, which set the 612.2 ps period with release 1.3's absolute port
budgets, the grade settings, which the flow reads after `flow/settings.tcl`, the grade make rules,
its spare stage and its survey. The 1.485 GHz grade (`grade/std/`) has its own constraints at
673.4 ps and runs the same rules and settings. Each grade applies release 1.3's patches and the
repair to a copy under its build folder's `src`.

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
