Run 010: hold buffers fixed at their cause
==========================================

The routed layout of run 009 carried 9,488 hold buffers among its 77,967 placed cells: 7,391 from
the clock tree stage, 2,097 from the route stage and none from the ECO. We sorted them by the pin
that each buffer's chain ends on. 5,323 sat on scan inputs, where a flop's QN runs straight into
the next flop's SI, 3,095 on D pins fed straight from another register (through one inverter at
most), 927 on RAM pins, whose Liberty asks 50 ps of hold, and 143 behind other logic. This run
goes after the first two groups and after the margin that every repair kept. It ran at RTL
be53e21 (frozen) with the flow at 558933a, 4 threads, in ``build/hold``; the flow from synthesis
to the ECO takes about two minutes.

Scan paths
----------

The chains are stitched by location after the first global placement, before any tree exists.
Consecutive flops lay close together but hung on different leaf buffers in 7,614 of the 14,889
places, and often below different clock gates. A shift path between two leaves has no credit for
the common part of the tree below the tap, so at FF it pays the 5% derate on both branches on
top of the skew itself. Before repair 3,836 SI pins were under the 10 ps margin at FF.

The clock tree stage now traces each chain once the tree, its balance pads and the RAM twins are
in, groups the chain's flops by the leaf net that clocks them and stitches them again
(``flow/scan_reorder.tcl``). Each chain keeps its flops, clock domain and ports, so the 16 chains,
the scan pins on the south edge and the ``scan_out`` gates stay as they were. The groups keep the
order that the stitch by location gave them, and within a group the chain takes the nearest flop
next. A shift path on one leaf has about 9 ps of slack at FF without a buffer (clock to QN 26 ps
against 8 ps of uncertainty and an 8 ps hold time). The stage writes the chain list in the same
format to ``clock_tree/scan_chains.txt``, which the scan check now reads.

::

    scan reorder: 14836 flops moved in 16 chains, which change leaf 658 times
    check_scan: 14905 flops in 16 chains, longest 972, shift simulation 10 s
    check_scan: 16 of 16 chains pass

With the stitch stage's list the check fails all 16 chains at position 0, as it must. The scan
wire, counted from flop to flop, fell from 36,369 to 30,061 um.

Register to register
--------------------

The D pins that needed buffers were nearly all in one place. The candidate bank loads each of its
1,920 bits straight from a register of the candidate unit (``bank_palettes <= cand_palettes`` and
``bank_endpoints <= cand_endpoints``), and 2,112 of run 009's 3,095 D-pin buffers sat on these
two registers. Both units hang on their own clock gates at the middle tap. The balance of the leaf
nets puts each gate's tree within half a pad buffer (11 ps) of the latest one, and it had left
the candidate unit the earliest net (293.4 ps at SS) and the bank one of the latest (311.7 ps).

That is well inside the 25 ps of skew that the tree shows at SS, and still it costs a buffer on
nearly every bit, because a hold check at FF stacks up more than the nominal skew. Below the tap
the two branches share nothing, so the late capture and the early launch carry the 5% derate on
about 125 ps each, some 10 ps together. The 8 ps of uncertainty and the flop's 6 ps hold time come
on top. Against that the path has the flop's clock to QN at FF (about 30 ps) and one inverter, so
about 40 ps. A capture clock more than about 14 ps behind the launch at FF misses outright, and
one about 8 ps behind misses a 6 ps margin. One bit before repair, at FF on placement wires:

=====================================  ==============  ==============
Path at FF (ps)                        Run 009 tree    Run 010 tree
=====================================  ==============  ==============
Launch clock, early                    180.9           180.9
Clock to QN and inverter               40.5            39.6
Capture clock, late                    224.3           210.3
Credit for the common path             -10.6           -10.6
Uncertainty and hold time              8.0 + 6.3       8.0 + 6.3
Slack                                  -6.5            +6.5
=====================================  ==============  ==============

The path is ``u_search.u_cand.palettes[232]`` to ``u_search.bank_palettes[232]``. The balance now
knows follower and leader gates (``clock_followers`` in the settings): a follower net takes pads
only while its mean arrival stays at or before its leader's. The bank follows the candidate unit
and got one pad fewer. Before repair, D pins under 10 ps at FF fell from 1,995 to 924.

Most other D-pin buffers have causes of their own. The ingress registers (259 buffers) take the
pixel inputs, whose hold budget of 0 ps counts from the early arrival of the register at the mean,
with no common-path credit for a port, so the derate applies to the whole 200 ps of insertion.
The search results into the egress (``best_indices``, ``best_endpoints``, ``result_tag``, about
60 buffers) cross from the search unit's gate to the egress gate, 31 ps apart at FF with derate.
The bank still needs 521 buffers where the spread within its own tree puts a flop behind its
source.

=====================================  ==============  ==============
D-pin hold buffers, by capturing unit  Run 009         Run 010
=====================================  ==============  ==============
``u_search.bank_palettes``             1,591           259
``u_search.bank_endpoints``            521             262
``u_ingress``                          402             259
Other registers of ``u_search``        188             75
``u_search.g_lane``                    99              64
``u_hist``                             83              84
``u_search.u_cand``                    80              6
``u_egress``                           35              59
Others                                 96              42
=====================================  ==============  ==============

Hold margin
-----------

Every repair kept 10 ps beyond the 8 ps of uncertainty at the clock tree and route stages and 5 ps
at the ECO, and the repair padded more than it was asked for. By default laypnr's hold repair
also pads ends that already meet the margin. At the clock tree stage it put 2,982 buffers where
1,621 met a 5 ps margin and left next to no end between 5 and 10 ps. A hook now turns that off
(``tools/hooks/hold_repair_options.tcl``), so that the margin in the settings is the one the flow
keeps.

To size the margin we timed the final layout of run 009 and of this run the three ways the flow
does (placement wires at the clock tree stage, global routes at the route stage, its own
extraction at the route report and the ECO), with SS and FF in one session and the constraints
read after the wires, and compared each endpoint's hold slack with sign-off's on the same layout.
The table gives flow minus sign-off over the endpoints that sign-off puts within 15 ps of zero at
FF (4,272 and 6,372 of them) and within 30 ps at SS (579 and 131). A positive figure means the
flow reads hold better than sign-off.

=============================  ======  ===========  ========  ========  ========
Flow's timing                  Layout  Median, FF   99%, FF   Most, FF  Most, SS
=============================  ======  ===========  ========  ========  ========
Placement wires                009     +0.6         +6.3      +26.2     +10.1
Placement wires                010     +0.5         +6.6      +20.9     +15.4
Global routes                  009     +0.7         +5.9      +13.7     +10.9
Global routes                  010     -0.1         +12.1     +25.0     +17.6
Extracted wires                009     +0.5         +2.7      +4.8      +4.1
Extracted wires                010     +0.5         +2.7      +4.4      +4.8
=============================  ======  ===========  ========  ========  ========

The shift mode gave the same figures as the functional mode wherever we timed both (extracted and
placement wires on this run), as sign-off's own hold slacks are equal in the two modes. The ECO
is the last repair and works on extracted wires, which read hold at most 4.8 ps better than
sign-off, so it keeps 6 ps, and the 1.2 ps on top is the allowance for the next layout. The
estimates before routing agree with sign-off in the median, and their far ends (a RAM pin on
placement wires, a few SI pins on global routes) are taken up by the next repair, which sees
better wires. So they keep the same 6 ps and no more. The derivation stands beside
``hold_margin`` and ``eco_hold_margin`` in ``flow/settings.tcl``.

One more difference came out of the measurement. The port budgets count from the register
nearest the mean clock arrival, which the constraints pick when they are read, and the route and
ECO stages read them before any wires. They picked another register than sign-off, which reads
its parasitics first, and port paths moved by up to 5.5 ps between the route stage's report and
the ECO's on one layout. Both stages now read the constraints after the wires.

Results
-------

::

    signoff run signoff/tce.toml -D build=build/hold --only slack,clocks,power,placement --out build/hold/so_final
    PASS  placement    4 of 4 items passed, 32 s
    PASS  slack        36 of 36 items passed, 156 s
    PASS  power        4 of 4 items passed, 238 s
    PASS  clocks       16 of 16 items passed, 609 s
    figures: ... cell_area_um2=10459 power_mw=65.609 period_ns=0.6734 setup_slack_ns=0.01189 hold_slack_ns=0.003283

=====================================  ==============  ==============
Figure                                 Run 009         Run 010
=====================================  ==============  ==============
Hold buffers                           9,488           2,477
On scan inputs                         5,323           327
On D pins from a register              3,095           1,110
On RAM pins                            927             931
Behind other logic                     143             109
Added at clock tree / route / ECO      7,391 / 2,097   1,695 / 740
                                       / 0             / 42
Placed cells                           77,967          70,638
Cell area (um2)                        10,962          10,459
Utilization after layout               74.8%           72.4%
Power at TT, workload (mW)             65.9            65.6
Setup, func SS (ps)                    +8.9            +11.9
Hold, func FF (ps)                     +6.3            +3.3
Hold, func SS (ps)                     +19.0           +12.8
Clock insertion, SS (ps)               293             288
Skew, SS (ps)                          25.5            33.3
Worst port register offset (ps)        11.2            15.1
=====================================  ==============  ==============

The sign-off figures of run 009 are those of its recorded run; its layout and this flow's baseline
build (``build/hold2`` at the start of this work) are the same file. Sign-off's shift mode gives
the same hold and a setup of +472 ps at SS. The skew grew because the bank is now the earliest net
(275.4 ps at SS, against 308.7 ps for the latest register); it stays within 60 ps, and the port
registers within 33.7 ps of the mean.

The flow's own figures by stage, setup and hold in ps:

=====================================  ==============  ==============
Stage                                  Run 009         Run 010
=====================================  ==============  ==============
Clock tree (placement wires)           +0.8 / +10.0    -5.3 / +6.2
Route, global routes                   +2.0 / +10.0    +3.8 / +6.3
Route, extracted                       +2.8 / +5.5     +6.6 / -1.9
ECO, extracted                         +2.8 / +5.5     +6.6 / +6.2
=====================================  ==============  ==============

The project's checks on this layout: floorplan 27 of 27, clock 3 of 3 (insertion 314.8 ps, skew
25.2 ps, port registers within 4.4 ps of the mean, by the flow's own count at SS), the routed
reports 8 of 8, scan shift 16 of 16 chains and its cut chain failing as it must, and the routed
netlist proved equal to the RTL with ``scan_en`` held low. Global routing ends with no overflow,
its tightest gcell at 84% of what detailed routing can fill (94% in run 009).

What failed or went unchecked
-----------------------------

* The clock tree stage ends with setup at -5.3 ps on placement wires. Its hold repair put an
  HB1xp67 (64 ps at SS) on the fan-out net of ``enc_tready``, which delays the egress data
  registers. The route stage's setup repair takes it back (+3.8 ps on global routes), and sign-off
  reads +11.9 ps, but the stage no longer leaves setup met on its own.
* In one trial of this work the route stage stopped in extraction (RCX-0577), because detailed
  routing had left a short between a wire at a pin of ``u_queue.g_slice[0]`` and the RAM's VSS
  stripe on M4. The ECO reroutes such nets, but the route stage extracts first. It was seen once
  in eight builds and is not mended.
* The extracted route stage reads hold at -1.9 ps, and the ECO adds 42 buffers. With the same
  margin at every stage, the ECO now has a little hold to mend on every build.
* The comparison with sign-off used scripts of our own in the build folder, which are not
  committed. Global routes were timed in the functional mode only.
* The RAM pins keep their 931 buffers, and the pixel inputs about 260. The first follows from the
  RAMs' 50 ps hold time with its 10% derate; the second from the 0 ps input hold budget counted
  from the early arrival of the reference register.
* This was not a whole sign-off. Routing, DRC, LVS, IR drop, electrical, the views check and the
  rest were not run on this layout, and ``runs/signoff.csv`` still holds run 009's figures, so the
  ``record`` item of the next whole sign-off will fail until it is recorded again.
