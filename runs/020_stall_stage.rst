Run 020: the stall flag of release 1.3 on release 1.2's spares
===============================================================

The stall stage (``eco/stall/``) was developed on a copy of run 019's build folder, so releases
1.0 to 1.2 are those of run 019 and only ``build/stall`` was made here::

    make stall STALL_TARGETS="eco views stall-picture stall-slack" THREADS=8
    make stall STALL_TARGETS="<every own check of the stall build and check-masks-bad>" THREADS=8
    signoff run signoff/tce_stall.toml --record --out build/stall/so_record
    signoff run signoff/tce_stall.toml --release --out build/stall/so_release

The layout comes from the stage as committed in 7599762, and the bench from 24530f3. The sign-off
gave SIGNOFF PASS with 29 checks passed (bench, gatesim, coverage and mutants on the patched bench
included), and so did ``--release`` on the same build, with 30 checks passed and the record
compared (report.json release: true, ended 13:01 UTC). Every own check of the stall build passed. The bench of f6f78bb, which adds
cases to that of 24530f3, passed sign-off bench, gatesim (24 of 24), coverage and mutants on the
same build. This is not the release run: ``make
signoff`` from a clean checkout of four configurations did not fit in the session, so release
1.3 has no commit yet (see Open).

What the rounds found
---------------------

The first plan stored the snapshot inverted, so that one AOI22 fed it. Sign-off ``equiv`` then
left the snapshot flop and ``u_regs.status_data[53]`` without partners, and
``read_data[21]`` failed with them. Stored true, with an inverter and an OAI22 on the read
side, the flop pairs and ``equiv`` passes. The two ingress flags pair either way.

A branch net joins its tapped net at the old pin nearest to its new pins. At four such pins the
held wiring of the net itself leaves no access point, and the stage avoids them in the next
round, so routing takes three rounds. In the last round the router reports 30 shorts and minimum
areas, each between a tapped net and its own branch, which are one net once spliced. The stage
refuses any other violation, and a design-rule check of the whole spliced layout reports none.

The plan first let two gates tap the same reset net, each timed with its own branch alone. The two
branches together took 24 ps from that net's 52.9 ps. Each net now takes one branch.

The taps' estimates hold to a few ps on the ingress nets, but the two reset taps lost 11 ps more
than estimated (47.6 to 36.2 ps against an estimate of 49.4 ps, 52.9 to 36.2 ps against 47.5 ps):
on a long net, a lumped load stands in poorly for the wiring. Both keep more than 20 ps.

Figures
-------

Release 1.2 (run 019) against release 1.3 (this run), from ``scripts/release_table.py``:

================================  ======  ======  ======
Figure                            1.2     1.3     Change
================================  ======  ======  ======
Cells added by the stage          -       0
Nets routed by the stage          -       60
Placed cells                      72953   72953   +0
Utilization (%)                   73.7    73.7    +0.0
Setup slack, functional, SS (ps)  11.7    11.7    +0.0
Setup slack, functional, TT (ps)  124.6   123.9   -0.7
Setup slack, functional, FF (ps)  173.9   174.0   +0.1
Hold slack, functional, SS (ps)   14.4    14.3    -0.0
Hold slack, functional, TT (ps)   10.2    10.2    +0.0
Hold slack, functional, FF (ps)   3.1     3.1     +0.0
Setup slack, shift, SS (ps)       318.0   317.8   -0.1
Setup slack, shift, TT (ps)       434.2   434.2   -0.1
Setup slack, shift, FF (ps)       497.6   497.1   -0.5
Hold slack, shift, SS (ps)        14.4    14.3    -0.0
Hold slack, shift, TT (ps)        10.2    10.2    +0.0
Hold slack, shift, FF (ps)        3.1     3.1     +0.0
clk insertion, SS (ps)            288.8   288.8   +0.0
clk insertion, FF (ps)            195.8   195.8   +0.0
Clock skew (ps)                   35.8    35.8    +0.0
Port register skew (ps)           15.6    15.6    -0.0
Power, TT (mW)                    66.05   66.05   +0.00
Leakage, TT (mW)                  1.567   1.567   -0.000
Clock power, TT (mW)              7.15    7.15    +0.00
IR drop (%)                       1.21    1.21    +0.00
Wire length (um)                  371171  371845  +674
SLVT share of cells (%)           9.87    9.87    +0.00
================================  ======  ======  ======

The fix uses 25 spares: three flops, three hold buffers, five inverters (two SLVT), five NAND2
(four SLVT), four NOR2 (three SLVT), three AOI22, one OAI22 and one BUFx2 (SLVT). It routes 60
nets: 25 new, 16 tapped start nets that keep their wiring and gain a branch, and 19 rerouted whole
(the old input of ``read_data[21]``, the two scan links the flops take and 16 spare tie nets).
No cell was added, removed, moved or resized (sign-off ``goals`` and ``frozen``, with
``base_layers``). The spare check finds 25 used spares, each marked in the listing, and the scan
check 15,052 flops on chains (three more) and 109 unused spares. The clock figures are release
1.2's, since the spare flops were already sinks.

Slack of the changed nets and pins (``make stall-slack``, one corner and mode to a session; setup
at SS, hold at FF, in ps), release 1.2 against release 1.3, and scan shift in release 1.3::

    kind     name                                                1.2 SS    1.3 SS    1.2 FF    1.3 FF  shift SS  shift FF
    tapped   _014742_                                            468.85     423.9     18.38     25.84    4750.5     25.84
    tapped   _014743_                                            397.44    369.83     20.63     26.42   4696.43     26.42
    tapped   _014744_                                             392.9    355.84     20.91     30.82   4682.44     30.82
    tapped   _014844_                                            172.14    146.23     20.37      25.6   4472.83      25.6
    tapped   _014896_                                             422.4    380.63     15.31     25.46   4707.23     25.46
    tapped   _016078_                                            308.68    244.35     54.32     69.46   4570.95     69.46
    tapped   _016106_                                            257.33    135.14     76.99    100.32   4461.74    100.32
    tapped   _019429_                                            411.41     373.1     48.27     50.86    4699.7     50.86
    tapped   fs_n_016432                                         153.64    136.86     100.7    105.68   4463.46    105.68
    tapped   fs_n_023634                                        3966.24   3924.01    150.96    113.45    921.82    113.45
    tapped   fs_n_023682                                        4319.73   4287.54    119.21     94.77   4287.54     94.77
    tapped   net10693                                             47.63     36.21     69.82     62.97   1324.47         -
    tapped   net1891                                             257.33    135.14     40.19     47.65   4461.74     47.65
    tapped   net1913                                              52.88     36.21     76.37     80.74   1430.29         -
    tapped   net1918                                             170.16    161.53    104.82     108.5   1432.81         -
    tapped   net333                                               26.76      23.9     12.11     12.69    4350.5     12.69
    whole    fs_n_033044                                        2432.26   2327.52     32.12      66.3   1126.65      66.3
    whole    net17199                                            491.79    451.04     15.98     29.51   4777.64     29.51
    whole    net21202                                            503.47    502.68     16.13     16.25   4829.28     16.25
    pin      spare_c00_05_flop1/D                                     -     226.5         -     50.86    4553.1     50.86
    pin      spare_c00_05_flop1/SI                                    -    502.68         -     16.25   4829.28     16.25
    pin      spare_c05_05_flop2/D                                     -    245.45         -     62.97   1551.53     63.71
    pin      spare_c05_05_flop2/SI                                    -    392.33         -     84.38   4718.93     84.38
    pin      spare_c05_05_flop1/D                                     -    176.91         -     21.74   1521.48     21.74
    pin      spare_c05_05_flop1/SI                                    -    451.04         -     29.51   4777.64     29.51
    pin      u_regs.status_data[45]$_DFFE_PP_/SI                 503.47    464.72     16.13     56.84   4791.32     56.84
    pin      u_stats.running_reused[2]$_DFF_P_/SI                491.79    420.56     15.98     76.77   4747.16     76.77
    pin      u_regs.read_data[21]$_DFFE_PP_/D                   2432.26    498.34     32.12      66.3    498.34      66.3

Every tapped net keeps at least 23.9 ps of setup (``net333``, the port buffer of ``pix_tvalid``,
26.8 ps before). The new flops' D inputs keep 176.9 ps of setup and 21.7 ps of hold, and the scan
links 392 ps and 16.3 ps in shift. The snapshot reaches the APB read register with 498 ps to spare
under its one-period bound. The sign-off's worst setup (+11.7 ps at SS) and hold (+3.1 ps at FF)
paths are release 1.2's. Of the ten worst setup paths of the views (``make worst-paths``) none
moved by more than 0.4 ps.

Masks (``make check-masks``, release 1.3's GDS against release 1.2's, flat XOR layer by layer):
M2 to M7 and V1 to V6 differ, and every base layer, M1, M8 and M9 are the same. M1 has 35 more
shapes, all inside existing M1, so its mask does not change. ``make check-masks-bad`` moves one
scan flop by a site and fails on 15 base layers, as it must.

.. image:: stall.png

The west of the die: the new wiring in yellow and the used spares in red.

Excerpts
--------

::

    PASS  equiv        6 of 6 items passed, 159 s
    PASS  frozen       26 of 26 items passed, 177 s
    PASS  gatesim      24 of 24 items passed, 360 s
    PASS  crossings    14 of 14 items passed, 119 s
    PASS  goals        10 of 10 items passed, 0 s
    SIGNOFF PASS tce_stall: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    check_spares: 1544 spares in 164 clusters (48 full, 16 channel, 100 slvt), ..., 25 used: pass
    check_scan: 15,052 flops on chains, 16 kept off scan by the flow's exclusions, 109 unused spares, 0 off the chains
    check_masks: PASS, only metal and via layers differ

Open
----

* The clean ``make signoff`` of releases 1.0 to 1.3 and ``--release`` on each configuration were
  not run, so release 1.3 is not made. Releases 1.0 to 1.2 are unchanged in their RTL, patches,
  constraints and stage scripts; their make and checks changed (shared Makefile variables, the
  spare and scan checks' reading of a listing with a use column).
* The tap estimates are lumped loads and missed the two reset taps by 11 ps.
* Ten of the used spares are SLVT gates of clusters meant for colour conversion, reuse and
  candidate fixes. 390 SLVT gates remain.
* No mutant of sign-off's draw landed in the stall flag logic. Twelve mutants of it made by hand
  over the twelve runs left two survivors, the ``frame_open`` term of ``late_wait`` and the open
  flag's reset, which the gating in ``tce_stall_flag`` seems to cover; neither is proved
  equivalent.
* The bench infers a stall's cause from the blocks and the egress and history streams, since the
  ports don't show it. The DR-28 sweep runs at one phase window of the two clocks, and an aborted
  frame's flag shows only through the frame after it.
* The release 1.3 bench reads the vectors of release 1.1's copy, so ``make frame-stats-src`` must
  come first, as ``make stall-src`` does not bring it.
* The branch routing relies on shorts between a net and its branch, which the router reports and
  the stage accepts by net name; the whole-die check after splicing is what clears them.
