Run 033: the reset crossing repaired, both grades laid out again
================================================================

Three faults sat in the APB side's view of the core reset in ``tce_regs``, in every release from
1.0 to 1.4. An APB reset cleared ``u_core_running_sync``, so for two ``apb_pclk`` edges after it
the APB side took the running core for one in reset, and an access to ``STATUS`` or a statistics
register ended with ``apb_pslverr`` (a ``STATUS`` clear was lost). A core reset of a few ``clk``
edges after the core had answered cleared ``status_ack`` and the core's request synchronizer but
not the APB side's request, which the two-flop view on ``rst_n`` never saw. The core answered the
same request again and reloaded ``status_data`` just before the APB side loaded ``read_data``.
And ``rst_n`` into ``u_core_running_sync`` had no bound in functional mode, which no report
showed, since that endpoint also carries a clocked path from the APB reset.

Change (commits fd5a82b, 0de9c20, bb3b5e4)
------------------------------------------

- RTL, ``crossing/rtl.patch`` after release 1.3's patches: the core answers only once it has seen
  ``status_req`` low since its reset (``status_armed``). The APB side takes the core as running
  when ``rst_n`` and ``status_armed``, each through two flops on ``apb_pclk``, are both high. The
  synchronizers of the other side's levels take no reset, and ``status_clear`` has none either.
- Constraints: the first stage that samples ``rst_n`` on ``apb_pclk`` joins the reset first
  stages that one core period bounds in both modes, and ``u_armed_sync`` joins the ``apb_pclk``
  synchronizers. The crossing lists gain ``status_armed``.
- Layout: the repair needs two new ``apb_pclk`` flops, and no spare flop sits on an ``apb_pclk``
  leaf, so it can't be made in metal. Both grades are laid out anew by the grade flow:
  ``grade/std`` at 673.4 ps with release 1.0's limits (``signoff/tce_std.toml``) and
  ``grade/fast`` at 612.2 ps. Their ``[frozen]`` tables and abstract comparison now hold them to
  release 1.0's layout, whose ports, pins and outline releases 1.1 to 1.3 keep.
- Flow: at 673.4 ps the Vt recovery picked ``clock_tap_buffer_east``, a fixed clock tap buffer,
  and the ECO stopped on it. Fixed cells now keep their master.
- A first try bounded every path from the reset ports with a ``set_max_delay -from`` and no
  ``-to``. With the budgets measured from the clock tree, the timer then listed the twelve unread
  APB inputs as unconstrained endpoints, and the reports check failed. Naming the one new first
  stage beside the others bounds the same paths.

Tests
-----

``make crossing-bench`` runs ``crossing/tb/crossing_tb.sv`` (``tce_regs`` and both reset
synchronizers, wired as in ``tce``) at 673.4 ps and 612.2 ps with three ``apb_pclk`` phases each::

    release 1.3's RTL (crossing-bench-bad)              repaired RTL (crossing-bench)
    apb_reset_access  36 of 60 points fail              0 of 60 fail
    core_reset_read   366 to 407 of 1,005 fail          0 of 1,005 fail, 140 to 174 end with pslverr
    core_reset_clear  366 to 407 of 1,005 fail          0 of 1,005 fail
    18 of 18 tests FAIL, exit 1                          18 of 18 PASS, 2 s

``make check-reset-bounds-bad`` on release 1.0's netlist and constraints::

    FAIL tce_func rst_n u_regs.u_core_running_sync.first_stage$_SDFF_PP0_/D (data): no max delay or clocked check for rst_n rise to rise, rst_n fall to fall
    check_reset_bounds: 1 of 793 reached endpoints unbounded in 2 modes

On both grades it passed on the mode files and on all six hand-off files (0 of 884 reached
endpoints unbounded). The locked bench passed on the repaired RTL at both periods (16 of 16 items).

Result (development builds of bb3b5e4, ``make std-signoff`` and ``make fast-signoff``)
------------------------------------------------------------------------------------

Both ended SIGNOFF PASS with ``--record`` (29 passed), and every project check passed, each bad
input failing as it must. From the sign-off logs (``signoff run --record -j 14``)::

    tce_std   PASS  crossings 14 of 14, frozen 4 of 4, equiv 6 of 6, slack 36 of 36, power 4 of 4,
              ir 2 of 2, clocks 16 of 16, goals 5 of 5
    SIGNOFF PASS tce_std: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    tce_fast  PASS  the same groups and counts
    SIGNOFF PASS tce_fast: 29 passed; not applicable: antenna, rebuilt, levels, faults, record The pictures ``std.png`` and ``fast.png`` are the spare stages' own
(``build/*/spares/eco/spares.png``).

===================================  ======================  ======================  ================
Figure                               1.485 GHz grade         1.6335 GHz grade        Release 1.3 /
                                                                                     1.4 (runs 021,
                                                                                     032)
===================================  ======================  ======================  ================
Setup at SS, sign-off                +12.5 ps                +11.2 ps                +11.7 / +10.8
Setup at SS, flow's SPEF (spares)    +5.7 ps                 +8.6 ps                 +6.0 / +6.9
Hold at FF                           +4.4 ps                 +3.8 ps                 +3.1 / +4.6
Power at TT, workload                65.15 mW                71.25 mW                66.05 / 71.33
Clock tree power                     7.65 mW                 8.44 mW                 7.15 / 8.54
Static IR drop                       1.42%                   1.50%                   1.21 / 1.45
Placed cells, utilization            71,573, 72.5%           75,236, 74.3%           72,953 / 74,976
SLVT share                           9.0%                    10.6%                   9.9 / 12.1
Clock insertion, skew (own check)    317.5 ps, 42.8 ps       310.0 ps, 51.4 ps       309.4, 37.0 /
                                                                                     312.0, 31.4
Port registers from the mean         12.3 of 33.7 ps         27.6 of 30.6 ps         15.6 / 14.3
Spares                               1,484 in 156 clusters   1,506 in 156 clusters   1,544 / 1,479
Views against flat timing            within 3.18 ps          within 4.93 ps          - / 3.1
Ten worst paths (hand-off views)     +5.8 ps                 +8.6 ps                 -
===================================  ======================  ======================  ================

The 1.6335 GHz grade's port registers now spread 27.6 ps about the mean arrival, of the 30.6 ps
that the 5% window allows, against 14.3 ps before. The layout is new in every cell, and no step
aims at that figure.

CI (``.ci/run`` from a fresh clone of bb3b5e4, empty HOME): rc 0 in 1,092 s (18 min 12 s), beside
the 1.6335 GHz grade's recorded sign-off. It routes release 1.0 and the 1.485 GHz grade and no
longer builds the ECO, spare and stall stages of releases 1.1 to 1.3.

Not run: the bench's bad inputs (``make bench-bad``) on the repaired RTL, gate-level runs of the
crossing tests, and the crossing tests at other clock ratios than 7.4 and 8.2.
