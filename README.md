# Chalcedony-TCE

Chalcedony-TCE is a texture encoder hard macro for the camera and media path of an
application processor. It takes decoded video frames as 4x4 blocks of 4:2:0 YCbCr, converts each
block to RGB8 and encodes it as ETC2 RGB8 or ASTC 4x4 LDR, chosen per frame. Every block is first
tried with last frame's endpoints, refitted to the new pixels, and leaves at once when its error is
at or below the frame's threshold. The others go through a 128-entry search queue to eight pixel
evaluator lanes, which score eight candidate endpoint sets. The macro is one flat ASAP7 level,
`tce`, clocked at 1.485 GHz, with four history RAMs and seven queue RAMs, and four instances sit
in a row at a pitch of 237.6 um in the SoC, one per 4K120 stream.

![Routed layout of runs 008 and 009](runs/routed.png)

**Status: not signed off.** On commit ca8be4f, a clean `make signoff` (run 012) gave every check of
the sign-off command a pass but `record`, which compared against the figures of an earlier run
because that run did not rewrite them. Two project checks failed there and are fixed since (commits
2401bb2 and 126677f): the shift views check at SS and the shift hand-off SDC. The closing run with
`--record` and `signoff run --release` on the current commit have not been recorded yet, so no
release is made. The picture is still that of runs 008 and 009.

## Targets and results

Figures from run 009 (RTL be53e21, frozen; flow fb6f8a5), at SS 0.63 V 100 C unless named; where a
cell says run 010 or 012, from that run (runs/README.rst). The
RAMs have typical-only views, so figures on paths through them, power and IR drop are estimates.

| Target | Limit | Measured | Where |
|---|---|---|---|
| Core clock, setup at SS, func | 673.4 ps, slack >= 0 | +11.9 ps (run 012; +8.9 ps run 009), TNS 0 | sign-off `slack` |
| Hold at FF | slack >= 0 | +3.3 ps (run 012; +6.3 ps run 009) | sign-off `slack` |
| Scan shift at 200 MHz, both clocks | slack >= 0 | setup +468 ps | sign-off `slack` |
| Uncertainty, port budgets, driver, load, 5% OCV | as specified | met | sign-off `sdc`, `constrained` |
| Clock insertion delay | <= 380 ps | 288 ps (run 010; 293 ps run 009) | sign-off `clocks`, `make check-clock` |
| Clock skew | <= 60 ps | 33.3 ps (run 010; 25.5 ps run 009) | sign-off `clocks`, `make check-clock` |
| Port registers from the mean arrival | <= 33.7 ps | 15.1 ps (run 010; 11.2 ps run 009) | sign-off `clocks` |
| Static IR drop per rail | <= 2% | 1.21% | sign-off `ir` |
| SLVT share | <= 32% | 9.2% | `make check-floorplan`, `make check-targets` |
| Reuse latency | <= 22 cycles | 19 | testbench workload, sign-off `goals` |
| Reuse throughput | 8 cycles a block | 8.0 | testbench workload, sign-off `goals` |
| Full search, L = 8 | 128 lane-cycles a block | 16 cycles x 8 = 128 | testbench workload, sign-off `goals` |
| Outline | 2:1 rectangle at 63% | die 208.98 x 104.49 um; netlist 62.7% of the core at freeze, 74.8% after layout | `make check-floorplan` |
| West and east pins | mirrored offsets | 231 of 231 pairs | `make check-floorplan`, `make check-targets` |
| Clock pin | within 2 um of the SW corner | 1.02 um | `make check-floorplan` |
| Layers | signals M1 to M7, power M8 and M9 | met | sign-off `routing`, `make check-floorplan` |
| Size | about 80,000 placed instances | 70,638 placed cells (run 010; 77,967 run 009), 62,944 synthesized | sign-off `placement`, `size` |
| Routing, DRC, LVS | clean | 0 router markers, DRC 0, LVS pass | sign-off `routing`, `drc`, `lvs` |
| Timing views against flat timing | within 10 ps | every arc within 3.3 ps at SS, TT and FF in both modes (runs 011 and 012) | `make check-views` |
| Function | bit-exact with the C model | 12 of 12 runs on RTL and netlists | sign-off `bench`, `gatesim`, `equiv`, `rtl` |
| Coverage and mutants | 90%; 26 of 30 and 14 of 20 | lines 100%, branches 99.4%; 30 of 30, 19 of 20 | sign-off `coverage`, `mutants` |

Power on the workload at TT is 65.6 mW in run 012 (65.9 mW in run 009, of which 30.7 mW is the
RAMs' stated power).

## Open items

`signoff/pending` is empty: no known check fails on the layout of ca8be4f.

- **Closing run and release.** `make signoff SIGNOFF_FLAGS=--record` from a clean checkout and
  `signoff run signoff/tce.toml --release` on the same build are not yet recorded; no `v1.0` tag.
- **Setup margin by unit.** The ten worst paths at SS are not yet listed.
- **Integration notes** (doc/integration.rst) still give the figures of run 009.
- Not run or not judged: the DRC deck ran on 47 of the die's 231 windows, as sign-off chooses;
  the history-bank RAM model still holds its data between reads; one clock ratio is tested; the
  testbench's inverted read data adds toggles to the power workload, which was not re-measured;
  one extraction stop (RCX-0577) was seen in 8 builds.

## Using it

The test command that CI runs is

    make ci

It builds the flow at full size through detailed routing and the ECO stage, checks the routed
reports against `signoff/pending`, proves the routed netlist equal to the RTL, runs
`signoff run --early` on the placed design, the floorplan, clock, reset and scan checks and their
bad inputs, the C model's checks, and `signoff run --only lock,design,bench,coverage,mutants`.

| Command | Builds |
|---|---|
| `make flow` | synthesis to the routed, filled database and its pictures |
| `make views` | GDS, LEF abstract, Liberty at SS, TT and FF, netlist, SPEF and SDC |
| `make signoff` | everything from a clean checkout, the whole sign-off and the project's own checks |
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
