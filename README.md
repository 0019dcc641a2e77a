# Chalcedony-TCE

Chalcedony-TCE is a texture encoder hard macro for the camera and media path of an
application processor. It takes decoded video frames as 4x4 blocks of 4:2:0 YCbCr, converts each
block to RGB8 and encodes it as ETC2 RGB8 or ASTC 4x4 LDR, chosen per frame. Every block is first
tried with last frame's endpoints, refitted to the new pixels, and leaves at once when its error is
at or below the frame's threshold. The others go through a 128-entry search queue to eight pixel
evaluator lanes, which score eight candidate endpoint sets. The macro is one flat ASAP7 level,
`tce`, clocked at 1.485 GHz, with four history RAMs and seven queue RAMs, and four instances sit
side by side in the SoC, one per 4K120 stream.

![Routed layout of runs 008 and 009](runs/routed.png)

**Status: not signed off.** On the routed layout of run 009, `make signoff` gives SIGNOFF PASS
from the sign-off command, and every project check passes but one: the hold arcs of two APB
address pins in the Liberty views differ from flat extracted timing by more than 10 ps (see Open
items).

## Targets and results

Figures from run 009 (RTL be53e21, frozen; flow fb6f8a5), at SS 0.63 V 100 C unless named. The
RAMs have typical-only views, so figures on paths through them, power and IR drop are estimates.

| Target | Limit | Measured | Where |
|---|---|---|---|
| Core clock, setup at SS, func | 673.4 ps, slack >= 0 | +8.9 ps, TNS 0 | sign-off `slack` |
| Hold at FF | slack >= 0 | +6.3 ps | sign-off `slack` |
| Scan shift at 200 MHz, both clocks | slack >= 0 | setup +468 ps | sign-off `slack` |
| Uncertainty, port budgets, driver, load, 5% OCV | as specified | met | sign-off `sdc`, `constrained` |
| Clock insertion delay | <= 380 ps | 293 ps (sign-off), 315 ps (flow) | sign-off `clocks`, `make check-clock` |
| Clock skew | <= 60 ps | 25.5 ps | sign-off `clocks`, `make check-clock` |
| Port registers from the mean arrival | <= 33.7 ps | 11.2 ps | sign-off `clocks` |
| Static IR drop per rail | <= 2% | 1.21% | sign-off `ir` |
| SLVT share | <= 32% | 9.2% | `make check-floorplan`, `make check-targets` |
| Reuse latency | <= 22 cycles | 19 | testbench workload, sign-off `goals` |
| Reuse throughput | 8 cycles a block | 8.0 | testbench workload, sign-off `goals` |
| Full search, L = 8 | 128 lane-cycles a block | 16 cycles x 8 = 128 | testbench workload, sign-off `goals` |
| Outline | 2:1 rectangle at 63% | die 208.98 x 104.49 um; netlist 62.7% of the core at freeze, 74.8% after layout | `make check-floorplan` |
| West and east pins | mirrored offsets | 231 of 231 pairs | `make check-floorplan`, `make check-targets` |
| Clock pin | within 2 um of the SW corner | 1.02 um | `make check-floorplan` |
| Layers | signals M1 to M7, power M8 and M9 | met | sign-off `routing`, `make check-floorplan` |
| Size | about 80,000 placed instances | 77,967 placed cells, 62,944 synthesized | sign-off `placement`, `size` |
| Routing, DRC, LVS | clean | 0 router markers, DRC 0, LVS pass | sign-off `routing`, `drc`, `lvs` |
| Timing views against flat timing | within 10 ps | latency and outputs within 1 ps; hold of `apb_paddr[5]` 17.4 ps off at SS (open) | `make check-views` |
| Function | bit-exact with the C model | 12 of 12 runs on RTL and netlists | sign-off `bench`, `gatesim`, `equiv`, `rtl` |
| Coverage and mutants | 90%; 26 of 30 and 14 of 20 | lines 100%, branches 99.4%; 30 of 30, 19 of 20 | sign-off `coverage`, `mutants` |

Power on the workload at TT is 65.9 mW, of which 30.7 mW is the RAMs' stated power.

## Open items

They stand in `signoff/pending` with their figures.

- **Timing views.** The hold arcs of `apb_paddr[5]` and `apb_paddr[4]` in the Liberty views are
  more pessimistic than flat extracted timing by 17.4 and 10.3 ps at SS (limit 10 ps), and `apb_paddr[5]` by 12.8 ps at TT and 10.4 ps at FF. All other
  arcs agree within 3.3 ps and the clock latency within 0.1 ps. The cause is not yet found.
- Not run or not judged: the DRC deck ran on 47 of the die's 231 windows, as sign-off chooses;
  one mutant (`tce_sram_2p` read enable stuck at 1) survives because the RAM model holds its output
  between reads, so no port can show it; the APB reset during a settings copy is checked at the
  ports, and a torn copy that the testbench's next apply repairs would not be seen (doc/design_review.rst).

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
