Run 013: closing run, make signoff with --record and the release bars
=====================================================================

Commit 2c7dc00 (RTL be53e21, frozen), a fresh clone with an empty build folder, kept outside
the checkout::

    make signoff BUILD=build/flow THREADS=8 SIGNOFF_FLAGS=--record

17:02:55 to 17:36:46 UTC on 2026-12-22, 33 min 51 s wall clock: synthesis, every layout stage,
the views, the whole sign-off command and the project's own checks. The figures it wrote to
runs/signoff.csv were committed as deb70ee, which changes nothing that the build reads. On the
same build, from a checkout of deb70ee::

    signoff run signoff/tce.toml -D build=build/flow --out build/flow/signoff_release --release

took 11 minutes and passed. The bad inputs of the own checks, ``make worst-paths`` and ``make
worst-paths-bad`` ran on the same build afterwards, from deb70ee as well. The build folder was
not kept; the excerpts below come from its logs and reports.

Sign-off command
----------------

With ``--record`` (excerpt)::

    N/A   record       21 figures were written to runs/signoff.csv, not compared
    figures: ... synth_cells=62944 die_area_um2=21836 core_area_um2=21164 cell_area_um2=10459
             wire_length_um=3.5137e+05 power_mw=65.609 period_ns=0.6734 setup_slack_ns=0.01189
             hold_slack_ns=0.003283 timed_endpoints=61842 exceptions=17 excepted_endpoints=2209
    SIGNOFF PASS tce: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

With ``--release`` on the same build (excerpt)::

    PASS  record       23 of 23 items passed, 0 s
    SIGNOFF PASS tce: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The five checks not applicable: no view is listed as rebuilt and nothing is frozen in the
configuration, the kit has no antenna rules, the macro has no hardened level below it, and the
project lists no fault of its own.

Figures of the sign-off command, by check:

==================  ===================================================================
Check               Figure
==================  ===================================================================
slack, func         setup +11.9 ps SS, +123.7 ps TT, +173.9 ps FF; hold +12.8 ps SS,
                    +10.2 ps TT, +3.3 ps FF
slack, shift        setup +472.0 ps SS; hold +3.3 ps FF
clocks              mean arrival of ``clk`` 287.8 ps at SS, skew 33.3 ps, port registers
                    15.1 ps from the mean, clock slew 36.3 ps at TT
ir                  VDD 8.40 mV (1.20%), VSS 8.48 mV (1.21%), static, at TT
power               65.6 mW at TT on the workload; RAMs 30.8 mW, clock 7.0 mW,
                    leakage 1.6 mW
placement           70,638 placed cells, 10,459 um2 of cells, utilization 72.4%
routing             351,371 um of wire, 626,202 vias, 0 violations, nothing above M7
drc, lvs            0 judged markers (the deck ran on 47 of 231 windows), LVS pass
coverage, mutants   lines 100%, branches 99.4%; 30 of 30 mutants, 20 of 20 control mutants
==================  ===================================================================

Project checks
--------------

All passed in the ``make signoff`` run: floorplan 27 of 27, clock 3 of 3 (insertion 314.8 ps,
skew 25.2 ps, port registers worst +4.4 ps), reset in RTL, synthesized and final netlists, scan
shift through 16 of 16 chains (14,905 flops), targets 14 of 14, abstract 9 of 9, the hand-off SDC
7 of 7 in each of its six files, and the views at SS, TT and FF in both modes. Views against
flat timing (limit 10 ps)::

    view ss: build/flow/views/tce_ss.lib
      953 port arcs in the view, 1199 port and clock pairs compared, sessions 115 s
      worst hold        +2.11 ps at frame_in[3]/clk
      worst max delay   +8.44 ps at apb_pready/apb_pclk
      worst min delay   -0.79 ps at enc_tdata[131]/clk
      worst setup       -2.88 ps at frame_in[3]/clk
    check_views: func ss pass
    ...
    check_views: shift tt pass

Every bad input failed as it must: check-floorplan-bad, check-clock-bad, check-reset-bad,
check-scan-bad, check-views-bad, check-targets-bad, check-lef-bad (six faults),
check-pitch-bad (abutted, narrow and off-grid pitches), check-handoff-sdc-bad (missing clock and
missing budget) and worst-paths-bad.

Ten worst setup paths at SS
---------------------------

``make worst-paths`` (``scripts/worst_paths.py``) reads the hand-off views alone in a fresh timer
session: the kit's SS cells, ``tce.v``, ``tce.spef`` and ``tce_func_ss.sdc`` with its derates and
uncertainty. It keeps the worst path of each endpoint. Skew is the timer's clock skew of the
path, positive where the launching clock arrives later than the capturing one::

    rank    slack clock     start unit               end unit                 cells  arrival    skew
       1      6.7 clk       u_ingress                u_csc                       22    902.2    45.8
       2      6.8 clk       u_reuse                  u_reuse                     23    930.6    26.3
       3      7.2 clk       u_reuse                  u_reuse                     21    925.9    27.1
       4      7.4 clk       u_ingress                u_csc                       19    899.7    46.2
       5      7.8 clk       u_search.u_cand          u_search.u_cand             24    909.4    34.5
       6      7.9 clk       u_reuse                  u_reuse                     23    919.2    30.3
       7      8.0 clk       u_search.u_cand          u_search.u_cand             24    910.0    34.5
       8      8.0 clk       u_reuse                  u_reuse                     25    923.6    26.1
       9      8.7 clk       u_reuse                  u_reuse                     24    931.9    26.8
      10      9.0 clk       u_search.u_cand          u_search.u_cand             23    908.6    34.8

This list reads the flow's own extraction, which is the SPEF handed off, and its worst slack is
6.7 ps. The sign-off command extracts the layout again and finds +11.9 ps, on the path of rank 5
(``u_search.u_cand.staged_endpoints[81]`` to ``palettes[1374]``); its five worst paths of ``clk``
are the same three units, within 0.8 ps of each other. Three units hold all ten:

- ``u_ingress.blk_start`` to ``u_csc.luma_product``: the block-start flag goes to five units,
  and in the colour conversion it selects the multipliers' operands (``issue_operands`` in
  ``tce_csc.sv``). Its flop drives 9 loads and the repair's buffers 11 and 18; five buffers and
  inverters take 123 ps of the path before the multiplier. The flop sits on a late leaf
  (305.0 ps against 263.6 ps at the capture). Next to try: clone the flag at the placement
  stage, one copy for the colour conversion's operand select, or hang its flop on an earlier
  leaf; in the RTL, a copy of the flag for the colour conversion.
- ``u_reuse.front_endpoints`` to ``u_reuse.palette_first`` and ``palette_second``: the endpoint
  refit and palette interpolation, 21 to 25 cells, almost all SLVT already, a chain of XOR, MAJ
  and AO cells. The launching flops are on late leaves (314.4 ps) and the captures on early
  ones (270.9 ps). Next to try: useful skew, taking the capturing leaf buffers later by 10 to
  20 ps where the paths from the palette registers leave room, which the clock tree stage does not
  do now; then SLVT on the last cells and the capture flops, which are LVT.
- ``u_search.u_cand.staged_endpoints`` to ``u_search.u_cand.palettes``: the same interpolation
  in the candidate stage, 23 to 24 cells, launch at 299.8 ps and capture at 256.7 ps. Next to
  try: the same useful skew, and a split of the interpolation across the staging register, an
  RTL change that would need a failing report to allow it under the freeze.

Any change that takes margin from these paths is judged at placement and global route on the
same list before routing.

Not done in this run
--------------------

The layout picture was made by the flow (``make routed-picture``) and committed as
runs/routed.png; ``placed.png`` is the placement of the same run. Capture in scan mode was not
simulated, and no test patterns were made.
