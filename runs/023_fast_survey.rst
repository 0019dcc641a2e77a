Run 023: timing survey of release 1.3 at the 1.6335 GHz grade's period
=======================================================================

Release 1.3's final database (the stall build of df76d5c) was timed at the grade's 612.2 ps core
period, before any layout change, to find where the grade's margin has to come from. The survey
reads the database with the flow's own extraction (``eco/final.spef``, the SPEF that CI and the
hand-off views read) at SS in the functional mode, under the grade's constraints
(``grade/fast/tce_fast_func.sdc``: 20 ps setup uncertainty, 5% OCV and the release's absolute port
budgets). All figures below come from this survey, with the survey's scripts as committed in 3b02bce, on
release 1.3's build of df76d5c.

What was run
------------

::

    make fast-survey fast-survey-bad THREADS=4 SURVEY_SIGNOFF=build/survey/signoff_slack/report.json
    signoff run signoff/tce_fast.toml -D build=build/stall -D start=build/stall --only slack \
        --out build/survey/signoff_slack

``grade/fast/survey.tcl`` loads the database and SPEF in the layout tool (4 threads) and writes the
worst path of every endpoint, every failing path in full with its clock tree, the paths inside the
dispatch loop, each port's worst path, the paths to and from the RAMs, the next stage of every
failing capture register, the clock arrivals and the cell count by master. The session takes about
4 s. ``grade/fast/survey.py`` reads these reports and writes ``survey.txt`` and ``histogram.tsv``.
It holds the reports to each other (every endpoint below zero must have its full path, with the
same slack within 0.06 ps) and stops with exit code 2 on any line that it does not understand.

Release 1.3's stall snapshot flop (``spare_c00_05_flop1``, net ``stall_snapshot``) carries held
``STATUS`` data to ``apb_pclk``. The grade's constraints do not name it, so
``grade/fast/survey_stall.sdc`` adds the same held-data bound as ``status_data``, one grade core
period (612.2 ps) without clock latency and no hold check. Without it the timer puts a ``clk``
edge 2.2 ps before an ``apb_pclk`` edge and fails that path by 407.2 ps. With it the path has
437.1 ps of slack.

``make fast-survey-bad`` gives the survey three failing paths of search lane 3 whose report is cut
off after the second path's data arrival time, as a run stopped mid-report leaves it. The survey
refuses it, as it must::

    survey: cannot run: failing_paths.rpt line 182: a path starts before the last one's slack
    fast-survey-bad: the cut report is refused, as it must be

Margin
------

=====================================  ==========  ==========  ====================
Extraction                             Worst clk   Endpoints   TNS
                                       slack (ps)  below zero  (ps)
=====================================  ==========  ==========  ====================
Flow's SPEF (survey)                   -55.3       1,666       -42,009
Sign-off's extraction (``slack`` run)  -49.5       1,487       -32,336
=====================================  ==========  ==========  ====================

The margin to find is 55.3 ps on the flow's SPEF. Sign-off's own extraction is 5.8 ps kinder, as
it was at 673.4 ps (+11.7 ps against +6.0 ps in release 1.3). Sign-off's run cannot give the
grade's setup margin for release 1.3's netlist as it stands: its setup WNS at SS is -410.3 ps, on
the path from ``spare_c00_05_flop1/QN`` to ``u_regs.read_data[21]``. Its configuration reads only
the grade's SDC, which has no bound for release 1.3's snapshot flop, so that crossing is timed as
a synchronous ``clk`` to ``apb_pclk`` path. The ``clk`` figures in the table are taken from the
``clk`` path group of the same run (``timing/func/SS/setup.rpt``), and the count and TNS leave the
snapshot path out::

    fail setup/func/SS: -0.41028 ns (at least 0), spare_c00_05_flop1/QN to u_regs.read_data[21]$_DFFE_PP_/D;
        1488 of 30933 endpoints miss, by 32.75 ns in all
    Sign-off's worst slack by path group at SS: apb_pclk -410.3 ps, clk -49.5 ps, path delay 256.6 ps

Slack by unit
-------------

Every ``clk`` endpoint, by its worst path. The scan-in pins of the flops are timed too (chain
neighbour to SI) and are counted apart. The bins are 10 ps wide and named by their lower edge, and
``histogram.tsv`` holds every bin up to the one at +540 ps.

================  ======  =====  ======  =======  ===  ===  ===  ===  ===  ===  ===  ===  ===  ======
Unit              Ends    < 0    Worst   TNS      -60  -50  -40  -30  -20  -10  0    10   20   >= 30
================  ======  =====  ======  =======  ===  ===  ===  ===  ===  ===  ===  ===  ===  ======
u_core_reset      2       0      +501.9  0        0    0    0    0    0    0    0    0    0    2
u_csc             453     234    -54.6   -7,928   12   88   60   34   21   19   10   11   11   187
u_egress          1,409   15     -36.9   -183     0    0    2    0    5    8    41   76   66   1,211
u_frame           16      0      +167.7  0        0    0    0    0    0    0    0    0    0    16
u_hist            1,001   9      -27.5   -63      0    0    0    1    1    7    13   17   30   932
u_ingress         284     132    -37.3   -1,166   0    0    1    8    40   83   72   21   6    53
u_queue           2,280   4      -37.5   -76      0    0    2    0    0    2    0    0    0    2,276
u_regs            209     0      +68.4   0        0    0    0    0    0    0    0    0    0    209
u_reuse           1,761   375    -55.3   -10,358  21   85   66   71   68   64   58   37   18   1,273
u_search          3,127   23     -40.8   -438     0    1    2    9    6    5    3    4    1    3,096
u_search.u_cand   2,441   427    -54.8   -12,361  8    123  106  63   60   67   43   43   26   1,902
u_search.u_lane0  309     63     -41.8   -1,401   0    2    13   25   10   13   10   10   21   205
u_search.u_lane1  309     57     -44.6   -1,107   0    4    12   7    17   17   12   14   20   206
u_search.u_lane2  309     59     -47.2   -1,354   0    4    14   13   21   7    10   16   10   214
u_search.u_lane3  309     39     -45.4   -860     0    6    9    6    6    12   28   22   14   206
u_search.u_lane4  309     62     -45.0   -1,217   0    9    8    5    26   14   8    8    18   213
u_search.u_lane5  309     53     -46.9   -1,183   0    6    15   5    13   14   11   14   20   211
u_search.u_lane6  309     57     -44.0   -1,153   0    3    12   7    25   10   12   17   16   207
u_search.u_lane7  309     54     -49.2   -1,141   0    4    9    10   23   8    9    11   16   219
u_stats           94      2      -2.9    -3       0    0    0    0    0    2    1    10   11   70
Stall flag flops  3       0      +115.7  0        0    0    0    0    0    0    0    0    0    3
Ports             232     1      -17.6   -18      0    0    0    0    1    0    0    0    1    230
Scan in (SI)      14,701  0      +318.5  0        0    0    0    0    0    0    0    0    0    14,701
All               30,485  1,666  -55.3   -42,009  41   335  331  264  343  352  341  331  305  27,842
================  ======  =====  ======  =======  ===  ===  ===  ===  ===  ===  ===  ===  ===  ======

The failing endpoints sit in the colour conversion, the reuse refit, the candidate unit and the
eight lanes, the units that hold release 1.1's ten worst paths. The lanes are alike (39 to 63
endpoints each, worst -41.8 to -49.2 ps).

Failing paths and their causes
------------------------------

The 1,666 failing paths fall into 29 groups by launch unit, capture unit and shape. The main ones:

===============  ===============  =====  ==============  ==========  ============  ======  ====  =========  ===========
Launch           Capture          Ends   Worst           Skew        Depth         Fanout  Wire  LVT        Cause
===============  ===============  =====  ==============  ==========  ============  ======  ====  =========  ===========
u_reuse          u_reuse          241    -55.3           9.1         18.2          5       1%    9%         logic depth
u_search.u_cand  u_search.u_cand  380    -54.8           10.9        18.4          7       0%    8%         logic depth
u_ingress        u_csc            176    -54.6           25.3        17.4          18      1%    48%        fan-out
u_csc            u_csc            57     -49.2           6.3         17.5          6       0%    70%        Vt
u_csc            u_reuse          134    -47.9           19.4        17.2          9       1%    37%        logic depth
Each lane        the same lane    39-63  -41.8 to -49.2  4.3 to 7.4  15.2 to 16.6  5-10    0%    50 to 87%  Vt
Ports            u_ingress        131    -37.3           35.7        8.4           3       1%    92%        Vt
Ports            u_egress         15     -36.9           47.9        6.7           43      3%    86%        skew
u_queue          u_search.u_cand  47     -34.7           34.2        15.3          4       1%    71%        Vt
u_reuse          u_ingress        1      -28.5           30.9        14.0          5       1%    100%       Vt
===============  ===============  =====  ==============  ==========  ============  ======  ====  =========  ===========

Skew is the mean of launch less capture clock arrival after pessimism removal (positive is
adverse), depth the mean number of cells after the launching register, and fanout, wire share and
LVT share are those of the group's worst path. A cause is named when one fix alone would close the
worst path (skew: the adverse skew itself, fan-out: half the launching flop's own buffer tree,
wire: half the net delay, Vt: 17.5% of the LVT cells' delay). Where none would, the cause is logic
depth.

Wire is no cause anywhere. Nets are 0 to 4% of the path delay, so the placement of release 1.3 is
not what limits the grade. The skew is adverse but small, 4 to 25 ps on the deep groups. The two
deepest groups, the reuse refit (palettes of the record into ``palette_first`` and
``palette_second``) and the candidate unit (``staged_endpoints`` to ``palettes``), run about 18
cells and are already about 90% SLVT from synthesis, so neither Vt nor wire can close them. The conversion's input stage is led by ``u_ingress.blk_start``, an
SDFHx4 whose 57.3 ps clock-to-output and two buffers (53 ps more) reach 19 sinks before the
first gate of the multiplier. The lanes, the conversion's own stages and the port paths are 50 to
92% LVT and close on Vt alone. The three clock-gate enables that fail (``u_csc``, the search bank
gate and ``u_queue``, worst -25.0 ps) see 190 to 206 ps of skew because their gates sit at the
taps, above the leaves.

Dispatch loop, ports and RAMs
-----------------------------

The dispatch loop (``u_reuse.dec_valid`` and ``dec_pass``, the queue pointers and count,
``slot_return``, and in ``u_ingress`` the free slots, credits, spacing count and ``ready_q``) has
69 paths inside it, and its worst is -28.5 ps, from ``u_reuse.dec_valid`` to
``u_ingress.ready_q``. The path is 14 LVT cells: the decision flop (an SDFHx1 that takes 93.9 ps
to drive its five loads), the adder of the returned slots and the zero compare, in a ripple of
NOR2 and NAND2 gates. Other loop registers fail from outside the loop: ``u_ingress.slots[7]`` by
-37.3 ps from ``pix_tvalid``, ``u_queue.count`` by -37.5 ps from the search's block count and
``dec_pass`` by -29.7 ps from the reuse error compare. Inside the loop the count keeps +0.9 ps and
the slots +4.0 ps.

=========================  =========  =====  ==========  ===================================
Port group                 Direction  Ports  Worst (ps)  Worst port
=========================  =========  =====  ==========  ===================================
Pixel and history ingress  in         280    -37.3       ``pix_tvalid`` (2 ports below zero)
Pixel and history ingress  out        2      -17.6       ``hist_tready``
Egress                     in         1      -36.9       ``enc_tready``
Egress                     out        214    +21.6       ``enc_tvalid``
Frame sideband             in         16     +167.7      ``frame_in[10]``
Frame sideband             out        16     +101.2      ``frame_out[13]``
APB                        in         35     +2,163.4    ``apb_paddr[3]``
APB                        out        34     +2,516.6    ``apb_pslverr``
Resets                     in         2      +548.7      ``rst_n``
=========================  =========  =====  ==========  ===================================

Every RAM path has room: from ``fakeram_256x64`` +237.5 ps and to it +314.6 ps, from
``fakeregfile_128x64`` +201.0 ps and to it +261.2 ps. These rest on the RAMs' typical views with
10% derates and are estimates. The SLVT share is 9.9% (7,203 of 72,953 cells), against the limit
of 32%.

Plan
----

Each failing endpoint takes the fixes in the order below, each step up to what the path still
lacks. Useful skew moves a capture register later by at most its next stage's worst slack, within
60 ps of the earliest register (272.4 ps) and 380 ps of insertion, and a port register stays
within 30.6 ps of the mean arrival (285.3 ps). Cloning takes half the launching flop's buffer tree
where it reaches 16 sinks or more. SLVT takes 17.5% of the LVT cells' delay (15 to 20%).
Placement takes half the net delay. What is left is for RTL retiming.

========================  ===============  ==========  ======================
After                     Ends below zero  Worst (ps)  Mean gain per end (ps)
========================  ===============  ==========  ======================
Survey                    1,666            -55.3       -
Useful skew               625              -49.2       20.1 (up to 54.1)
Cloning of control flops  561              -49.2       0.4 (up to 43.4)
SLVT                      16               -15.0       4.6 (up to 49.2)
Placement                 14               -13.2       0.0 (up to 2.2)
RTL retiming              0                0           up to 13.2
========================  ===============  ==========  ======================

By group, on the worst path: skew closes the candidate unit (54.0 of 54.8 ps) and most lanes
(29 to 47 ps), and takes 35.3 ps of the reuse refit and 45.9 ps of the conversion's input stage.
The conversion's own stages and its path into the reuse test have no room downstream and take
49.2 and 40.4 ps from SLVT. Cloning ``blk_start`` could give the conversion's input stage up to
56.0 ps by itself, which makes it the fallback there if the skew is not taken. The 14 endpoints
that are left are 10 in the reuse refit (up to 13.2 ps) and 4 from the conversion into the reuse
test (up to 5.3 ps), which need a register moved. The SLVT step changes 6,087 LVT cells on the
failing paths, which takes the share from 9.9% to 18.2%. SLVT alone would give the dispatch loop's worst path up to 98.8 ps, which is the fix the
specification leaves, since the loop is never pipelined.

Open and unchecked
------------------

- The skew gains are upper bounds: each capture register is moved alone against its next stage's
  present slack, registers on one leaf move together in practice, and hold was not timed. Hold at
  FF is +3.1 ps in release 1.3, so every capture register that moves later needs its hold paths
  padded.
- The SLVT, clone and placement gains are shares of the reported delays, not timed netlists.
- Port slacks depend on the register that ``at_mean_arrival`` picks for the budgets. This
  session, at SS alone, took ``u_search.window_pixels[71]``, and sign-off, at three corners,
  ``u_search.stage_endpoints[3][6]``. Sign-off's output setup at SS is +15.3 ps on ``hist_tready``
  where the survey has -17.6 ps. The difference was not traced.
- The two reset synchronizers' first stages are unconstrained in the survey's session, as in the
  release flow's own reports (``unconstrained_endpoints 2``).
- Sign-off's ``slack`` check was run once (181 s) and fails on the unbounded snapshot crossing of
  release 1.3, which the grade's own netlist will not have.
